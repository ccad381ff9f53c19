#!/usr/bin/env python3
"""Plain channels between the partitions of a top level, against the specification's 12 um."""

# Partitions that share a column (their x ranges overlap) face each other across a plain channel, whose
# width is the gap between their boxes. Each box comes from the component's placement and orientation in
# the top's DEF and the partition's LEF size. Partitions side by side across the spine are listed, not judged.

import argparse
import sys

# no compiled files beside the scripts
sys.dont_write_bytecode = True
import layout_reader  # noqa: E402

LIMIT = 12.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="LEF of each partition")
    parser.add_argument("--limit", type=float, default=LIMIT)
    arguments = parser.parse_args()

    sizes = layout_reader.lef_sizes(arguments.lef)
    layout = layout_reader.Def(arguments.def_file)
    boxes = {}
    for name, master, location in layout.components:
        if master in sizes and location:
            boxes[name] = layout_reader.placed_box(location, sizes[master])
    if len(boxes) < 2:
        sys.exit("check_channel: %s places %d partitions" % (arguments.def_file, len(boxes)))

    failed = False
    judged = 0
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            x_overlap = min(a[2], b[2]) - max(a[0], b[0])
            y_overlap = min(a[3], b[3]) - max(a[1], b[1])
            if x_overlap > 0 and y_overlap > 0:
                failed = True
                print("FAIL %s and %s overlap" % (first, second))
            elif x_overlap > 0:
                judged += 1
                gap = -y_overlap
                ok = gap <= arguments.limit
                failed |= not ok
                print("%s channel %s to %s: %.2f um, at most %.0f" % ("PASS" if ok else "FAIL", first, second, gap, arguments.limit))
            elif y_overlap > 0:
                print("     across the spine %s to %s: %.2f um" % (first, second, -x_overlap))
    if not judged:
        failed = True
        print("FAIL no two partitions share a column")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
