#!/usr/bin/env python3
"""Hand-off record: the read-back results of every view, judged against sign-off's figures."""

import argparse
import datetime
import glob
import json
import os
import sys

TAGS = {"slow": "SS", "typical": "TT", "fast": "FF"}
TOLERANCE_PS = 1.0


def rows(path):
    with open(path) as table:
        return [line.rstrip("\n").split("\t") for line in table if line.strip()]


def def_signal_pins(path):
    """Signal pins of a DEF, supplies left out."""
    count = 0
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["PINS"]:
                inside = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif inside:
                count += words[:1] == ["-"]
                if "USE" in words[:-1] and words[words.index("USE") + 1] in ("POWER", "GROUND"):
                    count -= 1
    return count


def timing(args, lines):
    failed = 0
    for level in args.levels:
        with open(os.path.join(args.signoff, level, "report.json")) as text:
            figures = json.load(text)["figures"]
        for mode in args.modes:
            for corner in args.corners:
                path = os.path.join(args.readback, f"timing_{level}_{mode}_{corner}.tsv")
                tag = TAGS[corner]
                if not os.path.isfile(path):
                    lines.append(f"FAIL timing {level} {mode} {corner}: no read-back result ({os.path.basename(path)})")
                    failed += 1
                    continue
                _, _, _, _, setup, hold, failing_setup, failing_hold, unannotated = rows(path)[0]
                signed = [figures.get(f"{side}_slack_{mode}_{tag}_ns") for side in ("setup", "hold")]
                if None in signed:
                    lines.append(f"FAIL timing {level} {mode} {corner}: report.json has no slack of {mode} {tag}")
                    failed += 1
                    continue
                differences = [float(read) - value * 1000 for read, value in zip((setup, hold), signed)]
                # The 5% derate of every cell and net travels in the constraints.
                sdc = os.path.join(os.path.dirname(args.readback), "sdc", f"{level}_{mode}_{corner}.sdc")
                with open(sdc) as text:
                    derated = {line.strip() for line in text} >= {"set_timing_derate -early 0.950000",
                                                                  "set_timing_derate -late 1.050000"}
                good = all(abs(difference) <= TOLERANCE_PS for difference in differences) and unannotated == "0" and derated
                failed += not good
                lines.append(
                    f"{'ok  ' if good else 'FAIL'} timing {level:9s} {mode:5s} {corner:7s}: "
                    f"setup {float(setup):8.3f} ps (sign-off {signed[0] * 1000:8.3f}, {differences[0]:+.3f}), "
                    f"hold {float(hold):7.3f} ps (sign-off {signed[1] * 1000:7.3f}, {differences[1]:+.3f}), "
                    f"failing ends {failing_setup}/{failing_hold}, loaded nets without parasitics {unannotated}"
                    + ("" if derated else ", no 5% derate in the constraints"))
    return failed


def liberty(args, lines):
    failed = 0
    for corner in args.corners:
        path = os.path.join(args.readback, f"liberty_{args.top}_{corner}.tsv")
        if not os.path.isfile(path):
            lines.append(f"FAIL liberty {args.top} {corner}: no read-back result")
            failed += 1
            continue
        _, _, _, cells, name, pins, arcs = rows(path)[0]
        good = cells == "1" and name == f"{args.top}_{corner}/{args.top}" and int(arcs) > 0
        failed += not good
        lines.append(f"{'ok  ' if good else 'FAIL'} liberty {args.top} {corner}: {cells} cell ({name}), {pins} pins, {arcs} timing arcs")
    return failed


def abstract(args, lines):
    path = os.path.join(args.readback, f"lef_{args.top}.tsv")
    if not os.path.isfile(path):
        lines.append(f"FAIL lef {args.top}: no read-back result")
        return 1
    table = rows(path)
    terms = int(next(row[3] for row in table if row[2] == "signal_terms"))
    pins = {(row[3], row[4]): int(row[5]) for row in table if row[2] == "pins"}
    supplies = {(row[4], row[5]): int(row[6]) for row in table if row[2] == "supply"}
    blocked = [row[3] for row in table if row[2] == "obstruction"]
    expected = def_signal_pins(args.top_def)
    problems = []
    if terms != expected or sum(pins.values()) < terms:
        problems.append(f"{terms} signal pins against {expected} in the layout")
    if any(edge == "inside" for edge, _ in pins):
        problems.append("pins inside the outline")
    if {name for name, _ in supplies} != {"VDD", "VSS"}:
        problems.append(f"supply pins {sorted(supplies)}")
    if not blocked:
        problems.append("no obstructions")
    size = next(row for row in table if row[2] == "size")
    lines.append(f"{'FAIL' if problems else 'ok  '} lef {args.top}: {size[3]} x {size[4]} um, {terms} signal pins "
                 f"(layout {expected})" + (", " + ", ".join(problems) if problems else ""))
    for (edge, layer), count in sorted(pins.items()):
        lines.append(f"     lef {args.top}: {count} pins on the {edge} edge in {layer}")
    for (name, layer), count in sorted(supplies.items()):
        lines.append(f"     lef {args.top}: {name} pin with {count} shapes in {layer}")
    lines.append(f"     lef {args.top}: obstructions in {' '.join(blocked)}")
    return 1 if problems else 0


def copied(args, lines):
    failed = 0
    for pattern in ("gds_*.txt", "netlist_*.txt"):
        paths = sorted(glob.glob(os.path.join(args.readback, pattern)))
        if len(paths) < len(args.levels):
            lines.append(f"FAIL {pattern[:-6]}: {len(paths)} of {len(args.levels)} levels have a result")
            failed += 1
        for path in paths:
            for line in open(path).read().splitlines():
                head, _, rest = line.partition(": ")
                verdict, _, text = rest.partition(" ")
                failed += verdict not in ("ok", "note")
                lines.append(f"{verdict if verdict != 'ok' else 'ok':4s} {head}: {text}")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--readback", required=True, help="folder of the read-back results")
    parser.add_argument("--signoff", required=True, help="folder of the sign-off runs by level")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    for level in args.levels:
        path = os.path.join(args.signoff, level, "report.json")
        if os.path.isfile(path):
            written = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
            lines.append(f"     sign-off run of {level}: {path}, written {written:%Y-%m-%d %H:%M} UTC")
    failed = 0
    for part in (timing, liberty, abstract, copied):
        try:
            failed += part(args, lines)
        except (OSError, ValueError, KeyError, IndexError, StopIteration) as error:
            lines.append(f"FAIL {part.__name__}: {error}")
            failed += 1
    lines.append(f"HANDOFF READBACK: {'FAIL' if failed else 'PASS'} ({failed} failed)")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
