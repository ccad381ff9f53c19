# Flit-number vote of rtl/flit_counter.sv with one count bit stuck at 0, against the vote without it
# python3 tests/cases/vote_count_enumeration.py [CANDIDATE OTHER]
import itertools
import sys

CANDIDATES = 8


def groupings(count):
    """Every way of giving count candidates their flit numbers, up to renaming the numbers."""
    def extend(index, numbers, highest):
        if index == count:
            yield tuple(numbers)
            return
        for number in range(highest + 2):
            yield from extend(index + 1, numbers + [number], max(highest, number))
    yield from extend(1, [0], 0)


# Each candidate counts the other qualified candidates with its number in a 3-bit count, in candidate
# order. The fault clears bit 1 of the count of candidate `faulty` right after it is compared with
# candidate `other`. The first qualified candidate with the highest count wins; a lone qualified
# candidate wins with a count of 0, and otherwise a count of 0 fails the vote.
def vote(qualified, numbers, faulty=None, other=None):
    counts = []
    for candidate in range(CANDIDATES):
        count = 0
        for compared in range(CANDIDATES):
            if compared != candidate and qualified[compared] and numbers[compared] == numbers[candidate]:
                count = (count + 1) & 7
            if candidate == faulty and compared == other:
                count &= ~2
        counts.append(count)
    best, found, chosen = 0, False, numbers[0]
    for candidate in range(CANDIDATES):
        if qualified[candidate] and (not found or counts[candidate] > best):
            best, found, chosen = counts[candidate], True, numbers[candidate]
    lone = sum(qualified) == 1
    return chosen, found and (best != 0 or lone)


faulty = int(sys.argv[1]) if len(sys.argv) > 1 else 2
other = int(sys.argv[2]) if len(sys.argv) > 2 else 4
cases = 0
differing = []
for numbers in groupings(CANDIDATES):
    for qualified in itertools.product((0, 1), repeat=CANDIDATES):
        cases += 1
        if vote(qualified, numbers) != vote(qualified, numbers, faulty, other):
            differing.append((qualified, numbers))
print(f"candidate {faulty} after candidate {other}: {cases} cases, {len(differing)} differ"
      + (f", first {differing[0]}" if differing else ""))
sys.exit(1 if differing else 0)
