#!/usr/bin/env python3
"""SLVT share of a level's standard cells, against the specification's limit of 32%."""

# Cells are counted from a DEF or a Verilog netlist. Fill, decap and tap cells, which have no logic
# function, are left out. A level that places partitions counts each copy with the partition's own layout,
# given as --partition MASTER=FILE, and is judged both alone and with its partitions.

import argparse
import os
import sys

# no compiled files beside the scripts
sys.dont_write_bytecode = True
import layout_reader  # noqa: E402

LIMIT = 0.32


def count(path):
    """Design name, standard cells, SLVT cells and partition instances by master, of one DEF or netlist."""
    if path.endswith(".v") or path.endswith(".v.gz"):
        design = os.path.basename(path)
        masters = [master for _, master in layout_reader.netlist_masters(path)]
    else:
        layout = layout_reader.Def(path)
        design = layout.design
        masters = [master for _, master, _ in layout.components]
    cells = 0
    slvt = 0
    others = {}
    for master in masters:
        if layout_reader.PHYSICAL_ONLY.match(master) or layout_reader.TAP.match(master):
            continue
        if layout_reader.STANDARD_CELL.search(master):
            cells += 1
            slvt += master.endswith("_SL")
        else:
            others[master] = others.get(master, 0) + 1
    return design, cells, slvt, others


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF or Verilog netlist of the level")
    parser.add_argument("--partition", action="append", default=[], help="MASTER=FILE of a placed partition")
    parser.add_argument("--limit", type=float, default=LIMIT)
    arguments = parser.parse_args()

    design, cells, slvt, others = count(arguments.layout)
    results = [(design + " alone" if arguments.partition else design, cells, slvt)]
    total_cells, total_slvt = cells, slvt
    for item in arguments.partition:
        master, path = item.split("=", 1)
        copies = others.get(master, 0)
        if not copies:
            sys.exit("check_slvt_share: %s places no %s" % (arguments.layout, master))
        _, part_cells, part_slvt, _ = count(path)
        results.append(("%s, one of %d copies" % (master, copies), part_cells, part_slvt))
        total_cells += copies * part_cells
        total_slvt += copies * part_slvt
    if arguments.partition:
        results.append(("%s with its partitions" % design, total_cells, total_slvt))

    failed = False
    for name, cells, slvt in results:
        share = slvt / cells if cells else 1.0
        ok = cells > 0 and share <= arguments.limit
        failed |= not ok
        print("%s SLVT %s: %.1f%% (%d of %d cells), at most %.0f%%" % (
            "PASS" if ok else "FAIL", name, 100 * share, slvt, cells, 100 * arguments.limit))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
