"""Per-lane error counts, window snapshots, event log, lane classifier and spare PRBS check."""

from dataclasses import dataclass

from . import flit, rs

CORRECTED_BITS = 8
UNCORRECTABLE_BITS = 4
LANE_FIELD_BITS = 12
WINDOW_NUMBER_BITS = 12
MODULE_COUNT_BITS = 14
SNAPSHOT_ENTRIES = 64
EVENT_LOG_ENTRIES = 256
EVENT_FIFO_DEPTH = 8
LOG_COUNT_BITS = 16

GOOD = 0
MARGINAL = 1
FAILING = 2

# PRBS-15, x^15 + x^14 + 1
PRBS_TAPS = (15, 14)


def saturate(value, bits):
    return min(value, (1 << bits) - 1)


@dataclass
class Config:
    """Reset values of MODULE_WINDOW and MODULE_THRESHOLD."""
    window_exp: int = 10
    log_enable: bool = True
    corrected_marginal: int = 16
    corrected_failing: int = 64
    uncorrectable_marginal: int = 1
    uncorrectable_failing: int = 4

    def window_length(self):
        return 1 << (self.window_exp + 4)


# increments of one flit

def flit_increments(result):
    """Per-physical-lane corrected and uncorrectable increments, uncorrectable codewords, CRC failure."""
    corrected = [0] * flit.PHYSICAL_LANES
    uncorrectable = [0] * flit.PHYSICAL_LANES
    for codeword in result.codewords:
        if codeword.status != rs.CORRECTED:
            continue
        if result.crc_ok:
            corrected[codeword.physical_lane] += 1
        else:
            uncorrectable[codeword.physical_lane] += 1
    return corrected, uncorrectable, result.uncorrectable, int(not result.crc_ok)


# snapshot word

def snapshot_word(corrected, uncorrectable, window_number, module_uncorrectable, crc_failures):
    word = 0
    for lane in range(flit.PHYSICAL_LANES):
        field_value = saturate(corrected[lane], CORRECTED_BITS)
        field_value |= saturate(uncorrectable[lane], UNCORRECTABLE_BITS) << CORRECTED_BITS
        word |= field_value << (LANE_FIELD_BITS * lane)
    word |= (window_number % (1 << WINDOW_NUMBER_BITS)) << 216
    word |= saturate(module_uncorrectable, MODULE_COUNT_BITS) << 228
    word |= saturate(crc_failures, MODULE_COUNT_BITS) << 242
    return word


def unpack_snapshot(word):
    lanes = []
    for lane in range(flit.PHYSICAL_LANES):
        field_value = (word >> (LANE_FIELD_BITS * lane)) & 0xFFF
        lanes.append((field_value & 0xFF, field_value >> CORRECTED_BITS))
    return lanes, (word >> 216) & 0xFFF, (word >> 228) & 0x3FFF, (word >> 242) & 0x3FFF


# event log

def event_entry(physical_lane, magnitude, codeword, flit_number):
    return (physical_lane << 27) | (magnitude << 19) | (codeword << 17) | (flit_number & 0x1FFFF)


def unpack_event(entry):
    return entry >> 27, (entry >> 19) & 0xFF, (entry >> 17) & 0x3, entry & 0x1FFFF


def flit_events(result, flit_number):
    return [event_entry(c.physical_lane, c.magnitude, j, flit_number)
            for j, c in enumerate(result.codewords) if c.status == rs.CORRECTED]


class EventLogger:
    """Cycle model: the memory write of a cycle frees its FIFO entry before that cycle's events enter."""

    def __init__(self):
        self.fifo = []
        self.memory = [0] * EVENT_LOG_ENTRIES
        self.next_entry = 0
        self.written = 0
        self.dropped = 0
        self.read_lost_last = False

    def cycle(self, events=(), read=False):
        """One core cycle; returns True when a register read of the log memory is served."""
        write = bool(self.fifo)
        if write and read:
            read_served = self.read_lost_last
            self.read_lost_last = not read_served
            write = not read_served
        else:
            read_served = read

        if write:
            self.memory[self.next_entry] = self.fifo.pop(0)
            self.next_entry = (self.next_entry + 1) % EVENT_LOG_ENTRIES
            self.written = saturate(self.written + 1, LOG_COUNT_BITS)

        for entry in events:
            if len(self.fifo) < EVENT_FIFO_DEPTH:
                self.fifo.append(entry)
            else:
                self.dropped = saturate(self.dropped + 1, LOG_COUNT_BITS)
        return read_served

    def read_drops(self):
        value = self.dropped
        self.dropped = 0
        return value


# classifier

def grade(corrected, uncorrectable, config):
    def reached(count, threshold):
        return threshold != 0 and count >= threshold

    if reached(corrected, config.corrected_failing) or reached(uncorrectable, config.uncorrectable_failing):
        return FAILING
    if reached(corrected, config.corrected_marginal) or reached(uncorrectable, config.uncorrectable_marginal):
        return MARGINAL
    return GOOD


def classify(previous, counts, skips, config):
    """Grades at a window end from the snapshot counts [(corrected, uncorrectable)] of each lane."""
    grades = list(previous)
    for lane, (corrected, uncorrectable) in enumerate(counts):
        if lane in skips and lane not in flit.SPARES:
            continue
        grades[lane] = grade(corrected, uncorrectable, config)
    return grades


def candidate(grades, counts, skips):
    """spare_candidate as (valid, skip0, skip1)."""
    in_service = [lane for lane in range(flit.PHYSICAL_LANES) if lane not in skips]
    failing = [lane for lane in in_service if grades[lane] == FAILING]
    failing.sort(key=lambda lane: (-counts[lane][1], -counts[lane][0], lane))

    skip_set = list(skips)
    for lane in failing:
        healthy = [s for s in skip_set if grades[s] == GOOD]
        if not healthy:
            break
        replaced = min(healthy, key=lambda s: (counts[s][1], counts[s][0], -s))
        skip_set[skip_set.index(replaced)] = lane

    result = tuple(sorted(skip_set))
    return result != tuple(sorted(skips)), result[0], result[1]


def pack_grades(grades):
    return sum(g << (2 * lane) for lane, g in enumerate(grades))


def pack_candidate(value):
    valid, skip0, skip1 = value
    return (int(valid) << 10) | (skip1 << 5) | skip0


# spare PRBS

def prbs_bits(count, state=None, taps=PRBS_TAPS):
    """PRBS bit stream in order of transmission; state holds the last taps[0] bits sent."""
    history = list(state) if state is not None else [1] * taps[0]
    out = []
    for _ in range(count):
        bit = history[-taps[0]] ^ history[-taps[1]]
        history.append(bit)
        out.append(bit)
    return out


def words_from_bits(bits):
    """16-bit lane words, bit 0 sent first."""
    return [sum(bits[16 * w + k] << k for k in range(16)) for w in range(len(bits) // 16)]


class PrbsSource:
    """Far-die PRBS on one lane, one 16-bit beat at a time."""

    def __init__(self, seed=1, taps=PRBS_TAPS):
        self.taps = taps
        self.state = [(seed >> k) & 1 for k in range(taps[0])]
        if not any(self.state):
            raise ValueError("PRBS start must be non-zero")

    def beat(self):
        bits = prbs_bits(16, self.state, self.taps)
        self.state = (self.state + bits)[-self.taps[0]:]
        return words_from_bits(bits)[0]


class PrbsChecker:
    """Predicts each bit from the received bits 15 and 14 places earlier; quiet until it holds 15 bits."""

    def __init__(self, taps=PRBS_TAPS):
        self.taps = taps
        self.history = []

    def restart(self):
        self.history = []

    def word(self, value):
        """Number of bytes of this beat that hold a mismatch."""
        wrong = [False] * 16
        for k in range(16):
            bit = (value >> k) & 1
            if len(self.history) >= self.taps[0]:
                wrong[k] = bit != self.history[-self.taps[0]] ^ self.history[-self.taps[1]]
            self.history.append(bit)
        self.history = self.history[-self.taps[0]:]
        return int(any(wrong[:8])) + int(any(wrong[8:]))


# one running module

class Module:
    """Flit-level model of the counters, snapshot memory, logger and classifier of one module."""

    def __init__(self, config=None):
        self.config = config or Config()
        lanes = flit.PHYSICAL_LANES
        self.corrected = [0] * lanes
        self.uncorrectable = [0] * lanes
        self.codewords = 0
        self.crc_failures = 0
        self.window_number = 0
        self.window_flits = 0
        self.snapshots = [0] * SNAPSHOT_ENTRIES
        self.grades = [GOOD] * lanes
        self.candidate = (False, 16, 17)
        self.logger = EventLogger()
        self.checkers = [PrbsChecker() for _ in range(lanes)]

    def stop(self):
        """Module leaves the running state; the PRBS history does not survive it."""
        for checker in self.checkers:
            checker.restart()

    def flit(self, result, skips, flit_number, physical):
        """One running flit (two cycles): decode result, map in force, flit number, received beats."""
        corrected, uncorrectable, codewords, crc_failure = flit_increments(result)
        events = flit_events(result, flit_number) if self.config.log_enable else []

        for lane in range(flit.PHYSICAL_LANES):
            if lane in skips:
                for beat in physical:
                    corrected[lane] += self.checkers[lane].word(beat[lane])
            else:
                self.checkers[lane].restart()

        # Each flit is judged against the length in force for it, so a window raised before its last flit
        # runs on, and one lowered to or below its count ends here.
        self.window_flits += 1
        window_end = self.window_flits >= self.config.window_length()
        if window_end:
            self.end_window(skips)
            self.window_flits = 0
            self.corrected = [0] * flit.PHYSICAL_LANES
            self.uncorrectable = [0] * flit.PHYSICAL_LANES
            self.codewords = 0
            self.crc_failures = 0

        self.corrected = [saturate(a + b, CORRECTED_BITS) for a, b in zip(self.corrected, corrected)]
        self.uncorrectable = [saturate(a + b, UNCORRECTABLE_BITS) for a, b in zip(self.uncorrectable, uncorrectable)]
        self.codewords = saturate(self.codewords + codewords, MODULE_COUNT_BITS)
        self.crc_failures = saturate(self.crc_failures + crc_failure, MODULE_COUNT_BITS)

        self.logger.cycle(events)
        self.logger.cycle()
        return window_end

    def end_window(self, skips):
        word = snapshot_word(self.corrected, self.uncorrectable, self.window_number,
                             self.codewords, self.crc_failures)
        self.snapshots[self.window_number % SNAPSHOT_ENTRIES] = word
        counts = list(zip(self.corrected, self.uncorrectable))
        self.grades = classify(self.grades, counts, skips, self.config)
        self.candidate = candidate(self.grades, counts, skips)
        self.window_number = (self.window_number + 1) % (1 << WINDOW_NUMBER_BITS)

    # module registers, by word address

    def read(self, word, skips):
        if word < flit.PHYSICAL_LANES:
            return (self.corrected[word] | (self.uncorrectable[word] << 8)
                    | (self.grades[word] << 12) | (int(word in skips) << 14))
        if word == 0x022:
            return self.window_number
        if word == 0x023:
            return self.codewords
        if word == 0x024:
            return self.crc_failures
        if word == 0x025:
            return self.logger.next_entry | (self.logger.written << 8)
        if word == 0x026:
            return self.logger.read_drops()
        if word == 0x027:
            return pack_candidate(self.candidate)
        if 0x100 <= word < 0x200:
            return self.logger.memory[word - 0x100]
        if 0x200 <= word < 0x400:
            entry, part = divmod(word - 0x200, 8)
            return (self.snapshots[entry] >> (32 * part)) & 0xFFFFFFFF
        raise KeyError("word 0x%03x is not modelled" % word)
