"""Flit layout, repair map, error injection and the receive-side decode of one flit."""

from . import crc16, rs

LANES = 16
PHYSICAL_LANES = 18
SPARES = (16, 17)
CODEWORDS = 4
BEATS = 2
PAYLOAD_BYTES = 54
DATA_BYTES = CODEWORDS * rs.DATA_SYMBOLS
CRC_HIGH_BYTE = 54
CRC_LOW_BYTE = 55

DEFAULT_MAP = SPARES


def data_index(codeword, lane):
    """Flit data byte carried by symbol `lane` (0 to 13) of `codeword`."""
    return codeword * rs.DATA_SYMBOLS + lane


def lane_byte(word_pair, byte):
    """Byte 0 to 3 of a lane from its two beat words (bits 7:0 first)."""
    return (word_pair[byte // 2] >> (8 * (byte % 2))) & 0xFF


# repair map

def map_from_bits(bits):
    """repair_map is {skip1, skip0} with skip0 < skip1."""
    return (bits & 0x1F, (bits >> 5) & 0x1F)


def map_to_bits(skips):
    return (skips[1] << 5) | skips[0]


def physical_lanes(skips):
    """Physical lane of each logical lane: logical l takes the l-th lane that is not skipped."""
    used = [p for p in range(PHYSICAL_LANES) if p not in skips]
    return used[:LANES]


# transmit side

def data_bytes(payload):
    if len(payload) != PAYLOAD_BYTES:
        raise ValueError("a flit carries 54 payload bytes")
    crc = crc16.crc16(payload)
    return list(payload) + [crc >> 8, crc & 0xFF]


def codewords_from_data(data):
    words = []
    for j in range(CODEWORDS):
        symbols = [data[data_index(j, i)] for i in range(rs.DATA_SYMBOLS)]
        words.append(rs.encode(symbols))
    return words


def logical_beats(codewords):
    """Two beats of 16 logical lane words; codeword j is byte j of every lane."""
    beats = []
    for b in range(BEATS):
        beat = []
        for lane in range(LANES):
            low = codewords[2 * b][lane]
            high = codewords[2 * b + 1][lane]
            beat.append(low | (high << 8))
        beats.append(beat)
    return beats


def to_physical(beats, skips, filler=None):
    """Steer logical lanes onto the 18 physical lanes; skipped lanes carry filler[beat][lane] or 0."""
    lanes = physical_lanes(skips)
    physical = []
    for b, beat in enumerate(beats):
        words = [0] * PHYSICAL_LANES
        if filler is not None:
            words = list(filler[b])
        for logical, p in enumerate(lanes):
            words[p] = beat[logical]
        physical.append(words)
    return physical


def build(payload, skips=DEFAULT_MAP, filler=None):
    """Physical beats of one flit: 2 lists of 18 16-bit words."""
    data = data_bytes(payload)
    return to_physical(logical_beats(codewords_from_data(data)), skips, filler)


def inject(physical, lane, byte, magnitude):
    """XOR `magnitude` into byte 0 to 3 of a physical lane (codeword `byte`), in place."""
    physical[byte // 2][lane] ^= magnitude << (8 * (byte % 2))
    return physical


def training_flit(number):
    """Training flit on all 18 lanes: a marker when the number is a multiple of 16, else zeros."""
    if number % 16 == 0:
        return [[0xA5C3] * PHYSICAL_LANES, [number & 0xFFFF] * PHYSICAL_LANES]
    return [[0] * PHYSICAL_LANES, [0] * PHYSICAL_LANES]


# packing for the ports

def pack_beat(words):
    """lane_data: physical lane l at bits 16l+15:16l."""
    value = 0
    for lane, word in enumerate(words):
        value |= (word & 0xFFFF) << (16 * lane)
    return value


def unpack_beat(value, lanes=PHYSICAL_LANES):
    return [(value >> (16 * lane)) & 0xFFFF for lane in range(lanes)]


def pack_payload(payload):
    """payload_data: byte k at bits 8k+7:8k."""
    value = 0
    for k, byte in enumerate(payload):
        value |= byte << (8 * k)
    return value


# receive side

class CodewordResult:
    def __init__(self, decoded, physical_lane):
        self.status = decoded.status
        self.position = decoded.position
        self.magnitude = decoded.magnitude
        self.physical_lane = physical_lane
        self.s0 = decoded.s0
        self.s1 = decoded.s1


class FlitResult:
    def __init__(self, payload, codewords, crc_received, crc_computed):
        self.payload = payload
        self.codewords = codewords
        self.crc_received = crc_received
        self.crc_computed = crc_computed
        self.crc_ok = crc_received == crc_computed
        self.uncorrectable = sum(c.status == rs.UNCORRECTABLE for c in codewords)
        self.error = (not self.crc_ok) or self.uncorrectable > 0


def receive(physical, skips=DEFAULT_MAP):
    lanes = physical_lanes(skips)
    pairs = [(physical[0][p], physical[1][p]) for p in lanes]

    results = []
    data = [0] * DATA_BYTES
    for j in range(CODEWORDS):
        received = [lane_byte(pairs[i], j) for i in range(LANES)]
        decoded = rs.decode(received)
        lane = lanes[decoded.position] if decoded.status == rs.CORRECTED else 0
        results.append(CodewordResult(decoded, lane))
        for i in range(rs.DATA_SYMBOLS):
            data[data_index(j, i)] = decoded.symbols[i]

    payload = data[:PAYLOAD_BYTES]
    crc_received = (data[CRC_HIGH_BYTE] << 8) | data[CRC_LOW_BYTE]
    return FlitResult(payload, results, crc_received, crc16.crc16(payload))
