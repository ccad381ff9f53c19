"""CRC-16 with polynomial 0x1021, initial value 0xFFFF, no reflection, no final xor."""

POLYNOMIAL = 0x1021
INITIAL = 0xFFFF


def update(crc, byte):
    crc ^= byte << 8
    for _ in range(8):
        if crc & 0x8000:
            crc = ((crc << 1) ^ POLYNOMIAL) & 0xFFFF
        else:
            crc = (crc << 1) & 0xFFFF
    return crc


def crc16(data, crc=INITIAL):
    for byte in data:
        crc = update(crc, byte)
    return crc


def crc16_bitwise(data):
    """Bit-serial form of the same CRC, kept apart from update() for cross-checking."""
    bits = []
    for byte in data:
        bits.extend((byte >> (7 - k)) & 1 for k in range(8))
    register = [1] * 16  # register[0] is the x^15 term
    taps = [(POLYNOMIAL >> (15 - k)) & 1 for k in range(16)]
    for bit in bits:
        feedback = register[0] ^ bit
        register = register[1:] + [0]
        if feedback:
            register = [r ^ t for r, t in zip(register, taps)]
    value = 0
    for bit in register:
        value = (value << 1) | bit
    return value
