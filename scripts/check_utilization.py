#!/usr/bin/env python3
"""Utilization of a placed partition: cell and macro area over the core, from its DEF."""

# The specification's target is 52%, and the routed partition must not exceed it. A lower figure passes
# here, because the outline is held by its own goal. Fill and decap cells are left out, while tap cells
# and SRAMs count, over the bounding box of the rows as OpenROAD takes the core.

import argparse
import sys

# no compiled files beside the scripts
sys.dont_write_bytecode = True
import layout_reader  # noqa: E402

TARGET = 0.52


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="LEF beyond the kit's cells and SRAMs")
    arguments = parser.parse_args()

    sizes = layout_reader.lef_sizes(layout_reader.KIT_LEFS + arguments.lef)
    layout = layout_reader.Def(arguments.def_file)
    missing = sorted({master for _, master, _ in layout.components if master not in sizes})
    if missing:
        sys.exit("check_utilization: no LEF size for %s" % ", ".join(missing[:5]))

    cell_area = 0.0
    macro_area = 0.0
    for _, master, _ in layout.components:
        if layout_reader.PHYSICAL_ONLY.match(master):
            continue
        width, height = sizes[master]
        if layout_reader.STANDARD_CELL.search(master):
            cell_area += width * height
        else:
            macro_area += width * height
    x0, y0, x1, y1 = layout.core(sizes)
    core_area = (x1 - x0) * (y1 - y0)
    utilization = (cell_area + macro_area) / core_area
    ok = round(100 * utilization, 1) <= 100 * TARGET
    print("%s utilization of %s %.1f%% (cells %.0f um2, macros %.0f um2, core %.2f x %.2f um), at most %.1f%%" % (
        "PASS" if ok else "FAIL", layout.design, 100 * utilization, cell_area, macro_area, x1 - x0, y1 - y0,
        100 * TARGET))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
