#!/usr/bin/env python3
"""Short sign-off reports of one level for the hand-off, from report.json and the sign-off output."""

import argparse
import datetime
import hashlib
import json
import os
import re
import sys

CORNERS = ("SS", "TT", "FF")


class Missing(Exception):
    pass


def need(mapping, key, where):
    if not isinstance(mapping, dict) or key not in mapping:
        raise Missing(f"{where}: no '{key}'")
    return mapping[key]


def number(value, where):
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise Missing(f"{where}: '{value}' is not a number")
    return float(value)


def check(report, name):
    result = need(need(report, "checks", "report.json"), name, "checks")
    need(result, "status", f"check {name}")
    return result


def item(result, name, where):
    for entry in need(result, "items", where):
        if entry.get("name") == name:
            return entry
    raise Missing(f"{where}: no item {name}")


# Worst slack, total negative slack and failing end points of one session, from the timer's end point list.
def session_slacks(path, side):
    if not os.path.isfile(path):
        raise Missing(f"{path} is missing")
    worst = None
    by_pin = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst" and fields[1] == side:
                worst = float(fields[2])
            elif fields[0] == "slack" and fields[1] == side:
                slack = float(fields[4])
                pin = fields[5]
                by_pin[pin] = min(slack, by_pin.get(pin, slack))
    if worst is None or not by_pin:
        raise Missing(f"{path}: no {side} slacks")
    failing = [slack for slack in by_pin.values() if slack < 0]
    return worst, sum(failing), len(failing), len(by_pin)


def verdict_lines(report, path, level):
    checks = need(report, "checks", "report.json")
    counts = {}
    for name, result in checks.items():
        counts.setdefault(need(result, "status", f"check {name}"), []).append(name)
    verdict = need(report, "verdict", "report.json")
    if verdict not in ("PASS", "FAIL"):
        raise Missing(f"report.json: verdict '{verdict}'")
    summary = ", ".join(f"{len(names)} {status}" for status, names in sorted(counts.items()))
    lines = [f"{level}: SIGNOFF {verdict} ({len(checks)} checks: {summary})"]
    others = [f"{name} {status}" for status, names in sorted(counts.items()) if status != "pass" for name in names]
    if others:
        lines.append("checks not passed: " + ", ".join(others))
    return lines


def timing_lines(report, signoff_dir):
    figures = need(report, "figures", "report.json")
    modes = sorted({key.split("_")[2] for key in figures if re.match(r"setup_slack_[a-z]+_(SS|TT|FF)_ns$", key)})
    if not modes:
        raise Missing("report.json: no setup slack by mode and corner")
    lines = ["mode   corner  setup WNS ps  TNS ps  failing  hold WNS ps  TNS ps  failing  end points"]
    for mode in modes:
        for corner in CORNERS:
            row = [f"{mode:6s} {corner:6s}"]
            ends = 0
            for side, word in (("max", "setup"), ("min", "hold")):
                figure = number(need(figures, f"{word}_slack_{mode}_{corner}_ns", "figures"), f"{word} {mode} {corner}")
                worst, total, failing, ends = session_slacks(os.path.join(signoff_dir, "timing", mode, corner, "sta.tsv"), side)
                if abs(worst - figure) > 1e-6:
                    raise Missing(f"{mode} {corner} {word}: report.json says {figure} ns, the timer's list {worst} ns")
                row.append(f"{figure * 1000:12.1f}  {total * 1000:6.1f}  {failing:7d}")
            row.append(f"{ends:10d}")
            lines.append("  ".join(row))
    return lines


def power_lines(report):
    figures = need(report, "figures", "report.json")
    lines = []
    for key, label in (("power_mw", "total"), ("internal_power_mw", "internal"), ("switching_power_mw", "switching"),
                       ("leakage_power_mw", "leakage"), ("clock_power_mw", "clock tree"), ("macro_power_mw", "macros")):
        lines.append(f"{label:12s} {number(need(figures, key, 'figures'), key):9.3f} mW")
    total = item(check(report, "power"), "total", "check power")
    lines.append(f"workload: {need(total, 'text', 'power total')}")
    return lines


def drop_lines(report):
    result = check(report, "ir")
    lines = []
    for entry in need(result, "items", "check ir"):
        name = entry.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.+)$", entry.get("text", ""))
        if not match:
            raise Missing(f"check ir: cannot read '{entry.get('text')}'")
        percent, limit, millivolts, where = match.groups()
        lines.append(f"{name[5:]:4s} {float(percent):6.3f} % of the supply ({float(millivolts):.1f} mV, limit {limit} %), "
                     f"worst at {where}, {entry['status']}")
    if len(lines) < 2:
        raise Missing("check ir: fewer than two rails")
    return lines


def physical_lines(report):
    figures = need(report, "figures", "report.json")
    lines = []
    for name in ("drc", "lvs"):
        result = check(report, name)
        lines.append(f"{name.upper()}: {result['status']}")
        for entry in need(result, "items", f"check {name}"):
            lines.append(f"  {entry['name']}: {entry['status']}, {entry['text']}")
        for note in result.get("notes", []):
            lines.append(f"  note: {note}")
    violations = number(need(figures, "drc_violations", "figures"), "drc_violations")
    lines.insert(1, f"  violations: {violations:.0f}")
    return lines


def cell_lines(path, level):
    if not os.path.isfile(path):
        raise Missing(f"{path} is missing (make cell-count)")
    with open(path) as text:
        lines = text.read().rstrip("\n").split("\n")
    if not lines or not lines[0].startswith(f"cell count of {level}"):
        raise Missing(f"{path}: not the cell count of {level}")
    if not any(re.search(r"all instances\s+[\d,]+", line) for line in lines):
        raise Missing(f"{path}: no total of all instances")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", required=True, help="the level's sign-off output folder")
    parser.add_argument("--cells", required=True, help="the level's cell_count.txt")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    path = os.path.join(args.signoff, "report.json")
    try:
        with open(path) as text:
            raw = text.read()
        report = json.loads(raw)
    except (OSError, ValueError) as error:
        print(f"FAIL reports {args.level}: {path}: {error}")
        return 1

    written = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    run = (f"from {os.path.relpath(path)}, written {written:%Y-%m-%d %H:%M} UTC, sign-off {report.get('version', '?')}, "
           f"sha256 {hashlib.sha256(raw.encode()).hexdigest()[:16]}")
    sections = {
        "signoff": ("sign-off verdict", lambda: verdict_lines(report, path, args.level)),
        "timing": ("worst and total negative slack by mode and corner", lambda: timing_lines(report, args.signoff)),
        "power": ("power", lambda: power_lines(report)),
        "drop": ("supply drop by rail", lambda: drop_lines(report)),
        "drc_lvs": ("DRC and LVS", lambda: physical_lines(report)),
        "cells": ("cell counts", lambda: cell_lines(args.cells, args.level)),
    }
    os.makedirs(args.out, exist_ok=True)
    failed = 0
    for name, (title, build) in sections.items():
        try:
            lines = build()
        except (Missing, OSError, ValueError, KeyError, IndexError) as error:
            print(f"FAIL reports {args.level} {name}: {error}")
            failed += 1
            continue
        with open(os.path.join(args.out, f"{args.level}_{name}.txt"), "w") as out:
            out.write(f"{args.level}, {title}\n{run}\n\n" + "\n".join(lines) + "\n")
        print(f"ok reports {args.level} {name}: {lines[1] if name == 'timing' else lines[0]}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
