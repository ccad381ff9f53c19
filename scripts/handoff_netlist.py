#!/usr/bin/env python3
"""Compares a level's LVS netlist, and sign-off's netlist with supplies, with the instances of its layout."""

import argparse
import re
import sys

# no compiled files beside the scripts
sys.dont_write_bytecode = True
import layout_reader  # noqa: E402


def plain(name):
    return name.lstrip("\\").replace("\\", "")


def supply_ports(path, top):
    with layout_reader.open_text(path) as handle:
        text = handle.read()
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\(([^;]*)\);", text)
    ports = {word.strip() for word in header.group(1).split(",")} if header else set()
    return {name for name in ("VDD", "VSS") if name in ports and re.search(r"inout\s+" + name + ";", text)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="the level's final DEF")
    parser.add_argument("--lvs", required=True, help="the hand-off LVS netlist")
    parser.add_argument("--signoff", required=True, help="sign-off's netlist with supplies")
    args = parser.parse_args()

    layout = {plain(name): master for name, master, _ in layout_reader.Def(args.layout).components}
    physical = {name for name, master in layout.items()
                if layout_reader.PHYSICAL_ONLY.match(master) or layout_reader.TAP.match(master)}
    status = 0
    for label, path in (("LVS netlist", args.lvs), ("sign-off's final.pg.v", args.signoff)):
        netlist = {plain(name): master for name, master in layout_reader.netlist_masters(path)}
        missing = sorted(set(layout) - set(netlist))
        extra = sorted(set(netlist) - set(layout))
        changed = sorted(name for name in set(layout) & set(netlist) if layout[name] != netlist[name])
        kept = len(physical & set(netlist))
        supplies = supply_ports(path, args.top)
        good = not missing and not extra and not changed and supplies == {"VDD", "VSS"}
        verdict = "ok" if good else "FAIL" if label == "LVS netlist" else "note"
        print(f"netlist {args.top}: {verdict} {label} holds {len(netlist)} of the layout's {len(layout)} instances, "
              f"{kept} of its {len(physical)} fill, decap and tap cells, supply ports {' '.join(sorted(supplies)) or 'none'}"
              + (f", first missing {missing[0]}" if missing else "") + (f", {len(extra)} not in the layout" if extra else "")
              + (f", {len(changed)} of another master" if changed else ""))
        if verdict == "FAIL":
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
