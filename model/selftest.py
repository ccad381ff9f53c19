"""Known-answer and property tests of the model; run as python3 -m model.selftest."""

import random
import sys

from . import counters, crc16, flit, gf256, rs

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


# GF(2^8)

@check
def gf_tables():
    assert gf256.EXP[0] == 1
    assert gf256.EXP[8] == 0x1D
    assert gf256.EXP[255] == 1
    assert sorted(gf256.EXP[:255]) == list(range(1, 256))
    for x in range(1, 256):
        assert gf256.EXP[gf256.LOG[x]] == x


@check
def gf_products():
    generator = random.Random(1)
    for _ in range(2000):
        a = generator.randrange(256)
        b = generator.randrange(256)
        assert gf256.mul(a, b) == gf256.mul_slow(a, b)
        if b:
            assert gf256.mul(gf256.div(a, b), b) == a
    assert gf256.mul(0x80, 0x02) == 0x1D
    assert gf256.mul(0x53, 0xCA) == gf256.mul_slow(0xCA, 0x53)


# CRC-16

@check
def crc_check_value():
    # CRC-16/CCITT-FALSE check value
    assert crc16.crc16(b"123456789") == 0x29B1
    assert crc16.crc16(b"") == 0xFFFF
    assert crc16.crc16(b"A") == 0xB915


@check
def crc_bitwise_agrees():
    generator = random.Random(2)
    for _ in range(200):
        data = bytes(generator.randrange(256) for _ in range(54))
        assert crc16.crc16(data) == crc16.crc16_bitwise(data)


@check
def crc_residue():
    # appending the CRC high byte first leaves a zero register
    generator = random.Random(3)
    data = [generator.randrange(256) for _ in range(54)]
    value = crc16.crc16(data)
    assert crc16.crc16(data + [value >> 8, value & 0xFF]) == 0


# RS(16,14)

@check
def rs_codewords_have_zero_syndromes():
    generator = random.Random(4)
    for _ in range(500):
        data = [generator.randrange(256) for _ in range(14)]
        word = rs.encode(data)
        assert word[:14] == data
        assert rs.syndromes(word) == (0, 0)
        # independent check of the code's defining property
        assert sum_power(word, 0) == 0 and sum_power(word, 1) == 0


def sum_power(word, root):
    total = 0
    for i, c in enumerate(word):
        total ^= gf256.mul_slow(c, gf256.EXP[(root * i) % 255])
    return total


@check
def rs_known_answer():
    # all-zero data encodes to all zero, a lone data one sets both check bytes
    assert rs.encode([0] * 14) == [0] * 16
    word = rs.encode([1] + [0] * 13)
    assert word[14] ^ word[15] == 1
    assert sum_power(word, 1) == 0


@check
def rs_single_errors_are_corrected():
    generator = random.Random(5)
    for position in range(16):
        for magnitude in range(1, 256):
            data = [generator.randrange(256) for _ in range(14)]
            word = rs.encode(data)
            received = list(word)
            received[position] ^= magnitude
            result = rs.decode(received)
            assert result.status == rs.CORRECTED
            assert result.position == position
            assert result.magnitude == magnitude
            assert result.symbols == word


@check
def rs_clean():
    word = rs.encode(list(range(14)))
    result = rs.decode(word)
    assert (result.status, result.position, result.magnitude) == (rs.CLEAN, 0, 0)


@check
def rs_exactly_one_zero_syndrome_is_uncorrectable():
    # two equal errors at positions 0 and 1 give S0 = 0 and S1 != 0
    word = rs.encode([0x11] * 14)
    word[0] ^= 0x42
    word[1] ^= 0x42
    assert rs.decode(word).status == rs.UNCORRECTABLE


def double_error_statistics(trials=20000, seed=6):
    generator = random.Random(seed)
    outcome = {rs.UNCORRECTABLE: 0, rs.CORRECTED: 0, rs.CLEAN: 0}
    for _ in range(trials):
        word = rs.encode([generator.randrange(256) for _ in range(14)])
        first, second = generator.sample(range(16), 2)
        word[first] ^= generator.randrange(1, 256)
        word[second] ^= generator.randrange(1, 256)
        outcome[rs.decode(word).status] += 1
    return outcome


@check
def rs_double_errors_are_never_silent():
    outcome = double_error_statistics(5000)
    # distance 3: two errors never look clean; most land outside the shortened code
    assert outcome[rs.CLEAN] == 0
    assert outcome[rs.UNCORRECTABLE] > 0.85 * 5000


# flit

def random_payload(generator):
    return [generator.randrange(256) for _ in range(flit.PAYLOAD_BYTES)]


@check
def flit_round_trip_every_map():
    generator = random.Random(7)
    for skip0 in range(flit.PHYSICAL_LANES):
        for skip1 in range(skip0 + 1, flit.PHYSICAL_LANES):
            payload = random_payload(generator)
            physical = flit.build(payload, (skip0, skip1))
            result = flit.receive(physical, (skip0, skip1))
            assert result.payload == payload
            assert result.crc_ok and not result.error
            assert all(c.status == rs.CLEAN for c in result.codewords)


@check
def flit_default_map_is_identity():
    assert flit.physical_lanes(flit.DEFAULT_MAP) == list(range(16))
    assert flit.physical_lanes((0, 5)) == [1, 2, 3, 4] + list(range(6, 18))
    assert flit.map_from_bits(flit.map_to_bits((3, 17))) == (3, 17)
    assert flit.map_to_bits((3, 17)) == (17 << 5) | 3
    assert flit.physical_lanes((3, 17))[3:] == list(range(4, 17))


@check
def training_flits():
    marker = flit.training_flit(0x12340)
    assert marker[0] == [0xA5C3] * 18 and marker[1] == [0x2340] * 18
    assert flit.training_flit(0x12341) == [[0] * 18, [0] * 18]


@check
def flit_byte_layout():
    # payload byte k is codeword k // 14, logical lane k % 14
    payload = list(range(54))
    physical = flit.build(payload)
    for k in range(54):
        codeword, lane = divmod(k, 14)
        assert flit.lane_byte((physical[0][lane], physical[1][lane]), codeword) == k
    assert physical[0][0] == 0x0E00
    assert physical[1][0] == 0x2A1C
    crc = crc16.crc16(payload)
    assert flit.lane_byte((physical[0][12], physical[1][12]), 3) == crc >> 8
    assert flit.lane_byte((physical[0][13], physical[1][13]), 3) == crc & 0xFF


@check
def flit_lane_error_names_physical_lane():
    generator = random.Random(8)
    skips = (4, 11)
    lanes = flit.physical_lanes(skips)
    for physical_lane in lanes:
        payload = random_payload(generator)
        physical = flit.build(payload, skips)
        for byte in range(4):
            flit.inject(physical, physical_lane, byte, generator.randrange(1, 256))
        result = flit.receive(physical, skips)
        assert result.payload == payload and result.crc_ok
        for c in result.codewords:
            assert c.status == rs.CORRECTED
            assert c.physical_lane == physical_lane
            assert c.position == lanes.index(physical_lane)


@check
def flit_error_on_skipped_lane_is_invisible():
    generator = random.Random(9)
    payload = random_payload(generator)
    physical = flit.build(payload, (2, 17))
    flit.inject(physical, 2, 0, 0xFF)
    result = flit.receive(physical, (2, 17))
    assert all(c.status == rs.CLEAN for c in result.codewords)


@check
def flit_double_error_flags_payload():
    generator = random.Random(10)
    flagged = 0
    for _ in range(300):
        payload = random_payload(generator)
        physical = flit.build(payload)
        first, second = generator.sample(range(16), 2)
        flit.inject(physical, first, 1, generator.randrange(1, 256))
        flit.inject(physical, second, 1, generator.randrange(1, 256))
        result = flit.receive(physical)
        flagged += result.error
        if not result.error:
            assert result.payload == payload
    # a miscorrection that CRC-16 also misses is about 6% x 2^-16 likely
    assert flagged == 300



# counters, logger, classifier, spare monitor

def run_flits(module, count, errors, skips=flit.DEFAULT_MAP, seed=11, first_number=0, sources=None):
    """Feed `count` flits; errors(n) lists (physical lane, byte, magnitude) for flit n."""
    generator = random.Random(seed)
    sources = sources or {lane: counters.PrbsSource(lane + 1) for lane in range(flit.PHYSICAL_LANES)}
    ends = []
    for n in range(count):
        filler = [[0] * flit.PHYSICAL_LANES for _ in range(2)]
        for lane in skips:
            filler[0][lane] = sources[lane].beat()
            filler[1][lane] = sources[lane].beat()
        physical = flit.build([generator.randrange(256) for _ in range(54)], skips, filler)
        for lane, byte, magnitude in errors(n):
            flit.inject(physical, lane, byte, magnitude)
        result = flit.receive(physical, skips)
        if module.flit(result, skips, first_number + n, physical):
            ends.append(n)
    return ends


@check
def snapshot_layout():
    corrected = [0] * 18
    uncorrectable = [0] * 18
    corrected[17] = 0xAB
    uncorrectable[17] = 0xC
    corrected[0] = 300
    word = counters.snapshot_word(corrected, uncorrectable, 0x123, 0x2ABC, 0x3FFF + 5)
    assert (word >> 204) & 0xFFF == 0xCAB
    assert word & 0xFFF == 0x0FF
    assert (word >> 216) & 0xFFF == 0x123
    assert (word >> 228) & 0x3FFF == 0x2ABC
    assert word >> 242 == 0x3FFF
    lanes, number, codewords, crc_failures = counters.unpack_snapshot(word)
    assert lanes[17] == (0xAB, 0xC) and number == 0x123 and codewords == 0x2ABC


@check
def window_end_loses_nothing():
    config = counters.Config(window_exp=0)
    module = counters.Module(config)
    ends = run_flits(module, 16 * 4 + 5, lambda n: [(3, n % 4, 0x11)])
    assert ends == [15, 31, 47, 63]
    lanes = [counters.unpack_snapshot(module.snapshots[w])[0][3] for w in range(4)]
    assert lanes == [(15, 0), (16, 0), (16, 0), (16, 0)]
    assert module.corrected[3] == 6 and module.window_number == 4
    assert counters.unpack_snapshot(module.snapshots[2])[1] == 2


@check
def lowered_window_ends_on_next_flit():
    module = counters.Module(counters.Config(window_exp=2))
    assert run_flits(module, 40, lambda n: []) == []
    module.config.window_exp = 0
    assert run_flits(module, 17, lambda n: []) == [0, 16]


def data_lane_total(module):
    """Corrected symbols on lanes 0 to 15 over every snapshot written and the live counts."""
    total = sum(module.corrected[:16])
    for w in range(module.window_number):
        lanes = counters.unpack_snapshot(module.snapshots[w])[0]
        total += sum(corrected for corrected, _ in lanes[:16])
    return total


@check
def window_length_change_at_window_end():
    one_a_flit = lambda n: [(n % 16, n % 4, 0x11)]

    # raised on the last flit of a 16-flit window: that window runs on to 32
    module = counters.Module(counters.Config(window_exp=0))
    assert run_flits(module, 15, one_a_flit) == []
    module.config.window_exp = 1
    assert run_flits(module, 40, one_a_flit) == [16]
    assert data_lane_total(module) == 55

    # raised on the first flit of the next window: the window ends at 16 and the next runs to 32
    module = counters.Module(counters.Config(window_exp=0))
    assert run_flits(module, 16, one_a_flit) == [15]
    module.config.window_exp = 1
    assert run_flits(module, 40, one_a_flit) == [31]
    assert data_lane_total(module) == 56

    # lowered on flit 16 of a 32-flit window, which ends there, and on flit 17, which ends at once
    for counted, ends in ((15, [0, 16]), (16, [0, 16])):
        module = counters.Module(counters.Config(window_exp=1))
        assert run_flits(module, counted, one_a_flit) == []
        module.config.window_exp = 0
        assert run_flits(module, 20, one_a_flit) == ends
        assert data_lane_total(module) == counted + 20


@check
def crc_failure_moves_located_symbols_to_uncorrectable():
    module = counters.Module(counters.Config(window_exp=0))
    # codeword 0 corrects lane 2; codeword 1 has two errors and cannot be located
    def errors(n):
        if n != 3:
            return []
        return [(2, 0, 0x40), (5, 1, 0x21), (6, 1, 0x21)]
    run_flits(module, 16, errors)
    lanes, number, codewords, crc_failures = counters.unpack_snapshot(module.snapshots[0])
    assert lanes[2] == (0, 1)
    assert codewords == 1 and crc_failures == 1
    assert lanes[5] == (0, 0) and lanes[6] == (0, 0)


@check
def counts_saturate():
    module = counters.Module(counters.Config(window_exp=3))
    run_flits(module, 70, lambda n: [(9, b, 0x5) for b in range(4)])
    assert module.corrected[9] == 255
    module = counters.Module(counters.Config(window_exp=3))
    run_flits(module, 20, lambda n: [(9, 0, 0x5), (1, 1, 0x7), (2, 1, 0x9)])
    assert module.uncorrectable[9] == 15


@check
def event_log_entries():
    module = counters.Module(counters.Config(window_exp=0))
    run_flits(module, 3, lambda n: [(4, 2, 0x9C)] if n == 1 else [], first_number=0x1FFFE)
    assert module.logger.memory[0] == counters.event_entry(4, 0x9C, 2, 0x1FFFF)
    assert counters.unpack_event(module.logger.memory[0]) == (4, 0x9C, 2, 0x1FFFF)
    assert module.logger.memory[0] == (4 << 27) | (0x9C << 19) | (2 << 17) | 0x1FFFF
    assert module.logger.next_entry == 1 and module.logger.dropped == 0


@check
def event_fifo_overflow():
    module = counters.Module(counters.Config(window_exp=4))
    run_flits(module, 10, lambda n: [(7, b, 0x3) for b in range(4)])
    logger = module.logger
    assert logger.written + len(logger.fifo) + logger.dropped == 40
    # four events in and two written per flit, so from the fourth flit two are dropped each time
    assert logger.written == 19 and len(logger.fifo) == 7 and logger.dropped == 14
    assert logger.read_drops() == 14 and logger.dropped == 0
    assert [counters.unpack_event(e)[2] for e in logger.memory[:8]] == [0, 1, 2, 3, 0, 1, 2, 3]
    assert counters.unpack_event(logger.memory[8])[3] == 2


@check
def event_logging_disabled():
    module = counters.Module(counters.Config(window_exp=0, log_enable=False))
    run_flits(module, 4, lambda n: [(1, 0, 0x3)])
    assert module.logger.written == 0 and module.corrected[1] == 4


@check
def log_memory_read_alternates():
    logger = counters.EventLogger()
    logger.cycle([1, 2, 3])
    served = [logger.cycle(read=True) for _ in range(4)]
    assert served == [False, True, False, True]
    assert logger.written == 2
    logger.cycle()
    assert logger.written == 3 and logger.memory[:3] == [1, 2, 3]


@check
def grades_and_thresholds():
    config = counters.Config(corrected_marginal=16, corrected_failing=64,
                             uncorrectable_marginal=1, uncorrectable_failing=4)
    assert counters.grade(15, 0, config) == counters.GOOD
    assert counters.grade(16, 0, config) == counters.MARGINAL
    assert counters.grade(64, 0, config) == counters.FAILING
    assert counters.grade(0, 1, config) == counters.MARGINAL
    assert counters.grade(0, 4, config) == counters.FAILING
    disabled = counters.Config(corrected_marginal=0, corrected_failing=0,
                               uncorrectable_marginal=0, uncorrectable_failing=0)
    assert counters.grade(255, 15, disabled) == counters.GOOD


@check
def skipped_data_lane_keeps_grade():
    config = counters.Config()
    previous = [counters.GOOD] * 18
    previous[5] = counters.FAILING
    counts = [(0, 0)] * 18
    counts[16] = (70, 0)
    counts[17] = (20, 0)
    grades = counters.classify(previous, counts, (5, 17), config)
    assert grades[5] == counters.FAILING
    assert grades[16] == counters.FAILING
    assert grades[17] == counters.MARGINAL


@check
def candidate_ranking():
    good = [counters.GOOD] * 18
    counts = [(0, 0)] * 18
    assert counters.candidate(good, counts, (16, 17)) == (False, 16, 17)

    grades = list(good)
    grades[5] = counters.FAILING
    grades[9] = counters.FAILING
    grades[11] = counters.FAILING
    counts = list(counts)
    counts[5] = (70, 0)
    counts[9] = (10, 4)
    counts[11] = (200, 0)
    # lane 9 is worst (uncorrectable first); ties among spares go to the higher lane
    assert counters.candidate(grades, counts, (16, 17)) == (True, 9, 11)

    # one failing lane takes the place of the spare with the lower counts
    grades = list(good)
    grades[9] = counters.FAILING
    counts[17] = (3, 0)
    assert counters.candidate(grades, counts, (16, 17)) == (True, 9, 17)
    counts[16] = (0, 1)
    assert counters.candidate(grades, counts, (16, 17)) == (True, 9, 16)
    grades[17] = counters.MARGINAL
    assert counters.candidate(grades, counts, (16, 17)) == (True, 9, 17)
    grades[16] = counters.FAILING
    assert counters.candidate(grades, counts, (16, 17)) == (False, 16, 17)

    # a skipped data lane that failed is never taken back into service
    grades = list(good)
    grades[2] = counters.FAILING
    grades[7] = counters.FAILING
    counts = [(0, 0)] * 18
    counts[7] = (80, 0)
    assert counters.candidate(grades, counts, (2, 17)) == (True, 2, 7)
    assert counters.pack_candidate((True, 2, 7)) == (1 << 10) | (7 << 5) | 2


@check
def prbs15_is_maximal():
    bits = counters.prbs_bits(2 * 32767 + 15)
    assert bits[:32767] == bits[32767:2 * 32767]
    state = [1] * 15
    seen = 0
    history = list(state)
    for n in range(1, 32768):
        history = history[1:] + [history[0] ^ history[1]]
        if history == state:
            seen = n
            break
    assert seen == 32767


@check
def prbs_checker():
    source = counters.PrbsSource(0x1234)
    checker = counters.PrbsChecker()
    beats = [source.beat() for _ in range(40)]
    assert sum(checker.word(b) for b in beats) == 0
    generator = random.Random(12)
    for _ in range(200):
        checker = counters.PrbsChecker()
        target = generator.randrange(2, 38)
        bit = generator.randrange(16)
        errors = 0
        for n, b in enumerate(beats):
            errors += checker.word(b ^ (1 << bit) if n == target else b)
        assert 1 <= errors <= 3


@check
def spare_monitor_counts_idle_spares():
    module = counters.Module(counters.Config(window_exp=0))
    sources = {lane: counters.PrbsSource(lane + 1) for lane in range(18)}
    original = sources[17].beat

    flips = iter([0] * 20 + [0x0101] + [0] * 100)

    def corrupted():
        return original() ^ next(flips)

    sources[17].beat = corrupted
    run_flits(module, 16, lambda n: [], sources=sources)
    lanes = counters.unpack_snapshot(module.snapshots[0])[0]
    # bits 0 and 8 flipped: mismatches at bits 0 and 8, then bits 14 and 15, then bits 6 and 7 of the next beat
    assert lanes[17][0] == 3
    assert lanes[16] == (0, 0)


@check
def module_register_view():
    module = counters.Module(counters.Config(window_exp=0))
    run_flits(module, 17, lambda n: [(3, 0, 0x1)] if n < 16 else [(3, 0, 0x1), (3, 1, 0x2)])
    # the window-end flit 15 starts the new window with its own count
    assert module.read(3, (16, 17)) == 3
    assert module.read(16, (16, 17)) == 1 << 14
    assert module.read(0x022, (16, 17)) == 1
    snapshot = module.snapshots[0]
    assert (snapshot >> 36) & 0xFF == 15
    assert module.read(0x201, (16, 17)) == (snapshot >> 32) & 0xFFFFFFFF
    assert module.read(0x025, (16, 17)) == (17 << 8) | 17


def main():
    passed = 0
    failed = 0
    for function in CHECKS:
        try:
            function()
            passed += 1
        except Exception as error:  # report every failure, keep going
            failed += 1
            print(f"FAIL {function.__name__}: {type(error).__name__} {error}")
    outcome = double_error_statistics()
    trials = sum(outcome.values())
    print("two symbol errors in one codeword, %d trials: %.2f%% uncorrectable, %.2f%% miscorrected"
          % (trials, 100.0 * outcome[rs.UNCORRECTABLE] / trials, 100.0 * outcome[rs.CORRECTED] / trials))
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
