"""GF(2^8) arithmetic over the primitive polynomial 0x11D."""

POLYNOMIAL = 0x11D
ORDER = 255

EXP = [0] * 512
LOG = [0] * 256

value = 1
for power in range(ORDER):
    EXP[power] = value
    LOG[value] = power
    value <<= 1
    if value & 0x100:
        value ^= POLYNOMIAL
for power in range(ORDER, 512):
    EXP[power] = EXP[power - ORDER]
del value, power


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^8)")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % ORDER]


def power(a, n):
    if a == 0:
        return 0 if n else 1
    return EXP[(LOG[a] * n) % ORDER]


def alpha(n):
    return EXP[n % ORDER]


def mul_slow(a, b):
    """Shift-and-add product, independent of the tables."""
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & 0x100:
            a ^= POLYNOMIAL
    return product
