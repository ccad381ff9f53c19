#!/usr/bin/env python3
"""Cells of a level after synthesis and in its layout, by the stage that placed them."""

# Every instance of the layout goes to exactly one category, by its name and master. A synthesized
# instance keeps its name through the layout (the scan swap and resizing change only its master), and each
# stage names the cells that it adds with a prefix of its own. An instance that fits no category stops the
# count, so a new stage or tool version can't hide cells in a remainder.

import argparse
import re
import sys

# no compiled files beside the scripts
sys.dont_write_bytecode = True
import layout_reader  # noqa: E402

SRAM = re.compile(r"^fakeram7_\w+$")
TIE = re.compile(r"^TIE(HI|LO)x\w+_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDFH\w+_ASAP7_75t_\w+$")

KEPT = "synthesized cells"
SCAN = "scan-out buffers"
TAPS = "tap and end cells"
PORTS = "port buffers"
REPAIR = "design and timing repair"
CLOCK = "clock tree"
HOLD = "hold repair"
SRAMS = "SRAMs"
PARTITIONS = "partitions"
FILL = "fill and decap"
CATEGORIES = [KEPT, SCAN, TAPS, PORTS, REPAIR, CLOCK, HOLD, SRAMS, PARTITIONS, FILL]
LOGIC = [KEPT, SCAN, PORTS, REPAIR, CLOCK, HOLD]

# Cells that the layout adds, by name: (category, name, master kind)
ADDED = [
    (SCAN, re.compile(r"^scan_out_buffer_\d+$"), "logic"),
    (TAPS, re.compile(r"^(TAP_TAPCELL_ROW|PHY_EDGE_ROW)_\w+$"), "tap"),
    (PORTS, re.compile(r"^(input|output)\d+$"), "logic"),
    (REPAIR, re.compile(r"^(load_slew|max_length|rebuffer|remap)\d+$"), "logic"),
    (CLOCK, re.compile(r"^clkbuf_\w+$"), "logic"),
    (CLOCK, re.compile(r"^\S+_delay\d+$"), "logic"),
    (HOLD, re.compile(r"^hold\d+$"), "logic"),
    (FILL, re.compile(r"^FILLER_\w+$"), "fill"),
]


def kind(master, partitions):
    if layout_reader.PHYSICAL_ONLY.match(master):
        return "fill"
    if layout_reader.TAP.match(master):
        return "tap"
    if layout_reader.STANDARD_CELL.search(master):
        return "logic"
    if SRAM.match(master):
        return "sram"
    if master in partitions:
        return "partition"
    return "unknown"


def count(netlist, layout_file, partitions=()):
    """Synthesized cells and SRAMs, the layout's cells by category, and the instances that fit none."""
    synthesized = {name.lstrip("\\"): master for name, master in layout_reader.netlist_masters(netlist)}
    synth_kinds = {}
    errors = []
    for name, master in synthesized.items():
        synth_kinds[name] = kind(master, partitions)
        if synth_kinds[name] not in ("logic", "sram", "partition"):
            errors.append((netlist, "%s %s: not a logic cell, SRAM or partition" % (name, master)))

    layout = layout_reader.Def(layout_file)
    categories = dict.fromkeys(CATEGORIES, 0)
    scan_flops = 0
    copies = {}
    kept = set()
    for raw_name, master, _ in layout.components:
        name = raw_name.replace("\\", "")
        cell_kind = kind(master, partitions)
        category = None

        # synthesized instances, with the kind that synthesis gave them
        if name in synthesized:
            if cell_kind == synth_kinds[name]:
                category = {"logic": KEPT, "sram": SRAMS, "partition": PARTITIONS}.get(cell_kind)
                kept.add(name)
                if SCAN_FLOP.match(master) and not SCAN_FLOP.match(synthesized[name]):
                    scan_flops += 1
                if cell_kind == "partition":
                    copies[master] = copies.get(master, 0) + 1

        # Placement repair gives each load of a shared tie cell its own, named after the load.
        elif TIE.match(master):
            base = re.match(r"^(.*)_\d+$", name)
            if base and base.group(1) in synthesized:
                category = REPAIR

        else:
            for candidate, pattern, wanted in ADDED:
                if pattern.match(name) and cell_kind == wanted:
                    category = candidate
                    break

        if category is None:
            errors.append((layout_file, "%s %s: no category" % (name, master)))
        else:
            categories[category] += 1

    total = len(layout.components)
    if not errors and sum(categories.values()) != total:
        errors.append((layout_file, "categories hold %d of %d instances" % (sum(categories.values()), total)))
    removed = [name for name in synthesized if name not in kept and synth_kinds[name] == "logic"]
    return {
        "design": layout.design,
        "synthesized": sum(1 for value in synth_kinds.values() if value == "logic"),
        "synthesized_srams": sum(1 for value in synth_kinds.values() if value == "sram"),
        "removed": len(removed),
        "scan_flops": scan_flops,
        "categories": categories,
        "copies": copies,
        "total": total,
        "errors": errors,
    }


def totals(categories):
    logic = sum(categories[name] for name in LOGIC)
    placed = logic + categories[TAPS] + categories[SRAMS] + categories[PARTITIONS]
    return logic, placed, placed + categories[FILL]


def whole(top, part, copies):
    """The top's own counts plus each copy of the partition's, the partition instances left out."""
    combined = {key: top[key] + copies * part[key] for key in ("synthesized", "synthesized_srams", "removed",
                                                               "scan_flops", "total")}
    combined["categories"] = {name: top["categories"][name] + copies * part["categories"][name]
                              for name in CATEGORIES}
    combined["categories"][PARTITIONS] -= copies
    combined["total"] -= copies
    return combined


def table(columns):
    """Rows of figures, one column per (heading, counts)."""
    width = 16
    lines = []

    def row(label, values, indent=2):
        cells = "".join(format(value, ",").rjust(width) for value in values)
        lines.append(" " * indent + label.ljust(48 - indent) + cells)

    lines.append(" " * 48 + "".join(heading.rjust(width) for heading, _ in columns))
    lines.append("after synthesis")
    row("logic cells", [counts["synthesized"] for _, counts in columns])
    row("SRAMs", [counts["synthesized_srams"] for _, counts in columns])
    lines.append("in the layout, by category")
    row(KEPT + " kept", [counts["categories"][KEPT] for _, counts in columns])
    row("flops swapped for scan flops", [counts["scan_flops"] for _, counts in columns], indent=4)
    row("removed by scan stitching and repair", [counts["removed"] for _, counts in columns], indent=4)
    for name in CATEGORIES[1:]:
        values = [counts["categories"][name] for _, counts in columns]
        if name == PARTITIONS and not any(values):
            continue
        row(name, values)
    lines.append("totals")
    sums = [totals(counts["categories"]) for _, counts in columns]
    row("logic cells (no physical-only cells)", [value[0] for value in sums])
    row("with taps and macros, without fill and decap", [value[1] for value in sums])
    row("all instances", [value[2] for value in sums])
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized Verilog netlist of the level")
    parser.add_argument("layout", help="final DEF of the level")
    parser.add_argument("--partition", nargs=3, action="append", default=[], metavar=("MASTER", "NETLIST", "DEF"),
                        help="a partition that the level places, with its own netlist and layout")
    parser.add_argument("--max-hold-cells", type=int, help="ceiling on the hold repair cells of the level, whole die")
    arguments = parser.parse_args()

    masters = {master for master, _, _ in arguments.partition}
    top = count(arguments.netlist, arguments.layout, masters)
    columns = [(top["design"] + " own" if arguments.partition else top["design"], top)]
    errors = list(top["errors"])
    level = top

    copies_of = {}
    for master, netlist, layout_file in arguments.partition:
        part = count(netlist, layout_file)
        errors += part["errors"]
        copies = top["copies"].get(master, 0)
        if not copies:
            errors.append((arguments.layout, "places no %s" % master))
        copies_of[master] = copies
        columns.append(("%s each" % master, part))
        level = whole(level, part, copies)
    if arguments.partition:
        columns.append(("whole die", level))

    if errors:
        for path, message in errors[:20]:
            print("FAIL cell count %s: %s" % (path, message))
        if len(errors) > 20:
            print("FAIL cell count: %d more" % (len(errors) - 20))
        return 1

    title = "cell count of %s" % columns[0][1]["design"]
    if copies_of:
        title += ", with %s" % ", ".join("%d copies of %s" % (copies, master) for master, copies in copies_of.items())
    print(title)
    print("\n".join(table(columns)))
    if arguments.max_hold_cells is not None:
        hold = level["categories"][HOLD]
        ok = hold <= arguments.max_hold_cells
        print("%s hold repair cells of %s: %s, at most %s" % (
            "PASS" if ok else "FAIL", columns[-1][0], format(hold, ","), format(arguments.max_hold_cells, ",")))
        return 0 if ok else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
