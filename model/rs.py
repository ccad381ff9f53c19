"""RS(16,14) over GF(2^8), shortened from RS(255,253), roots alpha^0 and alpha^1."""

from . import gf256

DATA_SYMBOLS = 14
SYMBOLS = 16

CLEAN = "clean"
CORRECTED = "corrected"
UNCORRECTABLE = "uncorrectable"

# encoding used in the vector files
STATUS_CODE = {CLEAN: 0, CORRECTED: 1, UNCORRECTABLE: 2}

# p15 * (alpha^14 + alpha^15) = S1(data) + S0(data) * alpha^14
_CHECK_DIVISOR = gf256.alpha(14) ^ gf256.alpha(15)


def syndromes(symbols):
    s0 = 0
    s1 = 0
    for i, c in enumerate(symbols):
        s0 ^= c
        s1 ^= gf256.mul(c, gf256.alpha(i))
    return s0, s1


def encode(data):
    if len(data) != DATA_SYMBOLS:
        raise ValueError("RS(16,14) takes 14 data bytes")
    s0, s1 = syndromes(data)
    p15 = gf256.div(s1 ^ gf256.mul(s0, gf256.alpha(14)), _CHECK_DIVISOR)
    p14 = s0 ^ p15
    return list(data) + [p14, p15]


class Decoded:
    """Result of one codeword decode; position and magnitude are 0 unless corrected."""

    def __init__(self, symbols, status, position, magnitude, s0, s1):
        self.symbols = symbols
        self.status = status
        self.position = position
        self.magnitude = magnitude
        self.s0 = s0
        self.s1 = s1

    def __iter__(self):
        return iter((self.symbols, self.status, self.position, self.magnitude))


def decode(received):
    if len(received) != SYMBOLS:
        raise ValueError("RS(16,14) takes 16 symbols")
    symbols = list(received)
    s0, s1 = syndromes(symbols)

    if s0 == 0 and s1 == 0:
        return Decoded(symbols, CLEAN, 0, 0, s0, s1)

    if s0 == 0 or s1 == 0:
        return Decoded(symbols, UNCORRECTABLE, 0, 0, s0, s1)

    position = (gf256.LOG[s1] - gf256.LOG[s0]) % gf256.ORDER
    if position >= SYMBOLS:
        return Decoded(symbols, UNCORRECTABLE, 0, 0, s0, s1)

    symbols[position] ^= s0
    return Decoded(symbols, CORRECTED, position, s0, s0, s1)
