#!/usr/bin/env python3
"""Bad inputs for the layout target checks, each a DEF copy that misses one target."""

# slvt: two of every five standard cells become SLVT.
# utilization: the rows of the top quarter of the core are removed, so the same cells sit on a smaller core.
# channel: the far pair (u_module_2 and u_module_3) moves 6 um further north.

import re
import sys


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("slvt", "utilization", "channel"):
        sys.exit("usage: layout_targets_bad.py slvt|utilization|channel DEF COPY")
    mode, source, copy = sys.argv[1:]
    with open(source) as handle:
        lines = handle.readlines()

    units = 1000
    rows = [float(line.split()[4]) for line in lines if line.startswith("ROW ")]
    cut_height = min(rows) + 0.75 * (max(rows) - min(rows)) if rows else 0
    changed = 0
    cell = 0
    output = []
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if mode == "slvt":
            found = re.match(r"^(\s*- \S+ \w+)_ASAP7_75t_(R|L)\b(.*)$", line, re.S)
            if found and not re.search(r"(FILLER|DECAP|TAPCELL)", found.group(1)):
                cell += 1
                if cell % 5 < 2:
                    line = "%s_ASAP7_75t_SL%s" % (found.group(1), found.group(3))
                    changed += 1
        elif mode == "utilization":
            if line.startswith("ROW ") and float(line.split()[4]) > cut_height:
                changed += 1
                continue
        else:
            found = re.match(r"^(\s*- u_module_[23] \S+ \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \).*)$", line, re.S)
            if found:
                line = "%s%s %d%s" % (found.group(1), found.group(2), int(found.group(3)) + 6 * units, found.group(4))
                changed += 1
        output.append(line)
    if not changed:
        sys.exit("layout_targets_bad.py: nothing to change for %s in %s" % (mode, source))
    with open(copy, "w") as handle:
        handle.writelines(output)
    print("%s: %s, %d lines changed" % (copy, mode, changed))


if __name__ == "__main__":
    main()
