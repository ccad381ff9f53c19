#!/usr/bin/env python3
"""Tables of the spine bus plan: flat slack of every hop, the partition's port budgets, station positions and
layer shares. Fails when either side of a partition budget is negative in any mode or corner."""

# A hop's wiring is every net on a path from its start to its end in the routed top: the nets that a
# forward walk from the start and a backward walk from the end both reach. The walks pass through
# combinational cells and stop at registers, partitions, macros and ports.

import argparse
import collections
import fnmatch
import re
import sys

sys.dont_write_bytecode = True
import layout_reader  # noqa: E402

BUSES = {
    "phy_lanes": "PHY lanes", "payload": "payload", "commands": "commands", "results": "results",
    "register_bus": "register bus", "configuration": "configuration", "sideband": "sideband",
    "reset": "reset", "scan": "scan", "inside": "inside the partition",
}

COMMAND_PINS = ["align_start", "align_point", "flit_sync", "flit_number*", "repair_map*", "repair_flit*", "repair_load"]
RESULT_PINS = ["align_done", "align_fail*", "repair_applied", "spare_candidate*", "window_end"]

# bus, hop as the flat timing names it, start and end: registers by name, top ports or partition pins
HOPS = [
    ("phy_lanes", "PHY pins to boundary register", ("ports", ["phy_rx_*"]), ("registers", ["u_phy_boundary.*"])),
    ("phy_lanes", "boundary register to lane station", ("registers", ["u_phy_boundary.*"]),
     ("registers", ["u_lane_station_*"])),
    ("phy_lanes", "lane station to partition input registers", ("registers", ["u_lane_station_*"]),
     ("partition", ["lane_data*", "lane_ready"])),
    ("payload", "partition to payload station", ("partition", ["payload_*"]), ("registers", ["u_payload_station_*"])),
    ("payload", "payload station to fabric output register", ("registers", ["u_payload_station_*"]),
     ("registers", ["u_fabric_merge.*"])),
    ("payload", "fabric output register to pins", ("registers", ["u_fabric_merge.*"]), ("ports", ["fab_*"])),
    ("commands", "flit counter and sequencer to partition", ("registers", ["u_flit_counter.*", "u_sparing_sequencer.*"]),
     ("partition", COMMAND_PINS)),
    ("results", "partition to control station", ("partition", RESULT_PINS), ("registers", ["u_control_station_*"])),
    ("results", "control station to sequencer and register port", ("registers", ["u_control_station_*"]),
     ("registers", ["u_sparing_sequencer.*", "u_register_port.*"])),
    ("register_bus", "register bridge to partition", None, ("partition", ["bus_valid", "bus_addr*", "bus_epoch"])),
    ("register_bus", "partition to register bridge", ("partition", ["bus_ready", "bus_rvalid", "bus_rdata*", "bus_error", "bus_repoch"]), None),
    ("configuration", "configuration registers to partition", None, ("partition", ["cfg_*"])),
    ("reset", "reset pipeline to partition", None, ("partition", ["rst_n"])),
    ("scan", "scan inputs to partition", None, ("partition", ["scan_in*", "scan_en"])),
    ("scan", "partition to scan outputs", ("partition", ["scan_out*"]), None),
    ("sideband", "pins to sideband port", ("ports", ["sb_rx_valid", "sb_rx_data*", "sb_tx_ready"]),
     ("registers", ["u_sideband_port.*"])),
    ("sideband", "sideband port to pins", None, ("ports", ["sb_rx_ready", "sb_tx_valid", "sb_tx_data*"])),
    ("sideband", "sideband port to sequencer", ("registers", ["u_sideband_port.*"]), ("registers", ["u_sparing_sequencer.*"])),
    ("sideband", "sequencer to sideband port", ("registers", ["u_sparing_sequencer.*"]), ("registers", ["u_sideband_port.*"])),
]

GROUPS = [
    ("lane_inputs", "``lane_data``, ``lane_ready`` in"),
    ("payload_outputs", "``payload_*`` out"),
    ("control_inputs", "``align_*``, ``flit_*``, ``repair_*``, ``bus_*`` in, ``rst_n``"),
    ("configuration_inputs", "``cfg_*``"),
    ("control_outputs", "status and register bus out"),
    ("scan", "``scan_in``, ``scan_out``, ``scan_en``"),
]

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)")
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def copy_label(instance):
    found = re.match(r"u_module_(\d+)$", instance or "")
    return f"module {found.group(1)}" if found else instance


# Flat timing reports
def read_reports(folder, modes, corners):
    """{(mode, corner): rows} of every session's tsv, each row split into its six fields."""
    reports = {}
    for mode in modes:
        for corner in corners:
            path = f"{folder}/flat_{mode}_{corner}.tsv"
            with open(path) as handle:
                reports[(mode, corner)] = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    return reports


def hop_slacks(rows):
    """{(bus, hop, side): (slack, copy)}: the worst of the copies, copy None for a hop of the spine alone."""
    worst = {}
    for kind, name, side, slack, *_ in rows:
        if kind not in BUSES or slack == "-":
            continue
        found = re.match(r"(.*), (u_module_\d+)$", name)
        hop, instance = (found.group(1), found.group(2)) if found else (name, None)
        key = (kind, hop, side)
        if key not in worst or float(slack) < worst[key][0]:
            worst[key] = (float(slack), instance)
    return worst


def budget_slacks(rows):
    """{(group, side, part): (slack, copy)} and {group: budget} of the max side."""
    worst, budgets = {}, collections.defaultdict(set)
    for kind, name, side, slack, pin, budget in rows:
        if not kind.startswith("budget_") or slack == "-":
            continue
        group, instance = name.split(", ")
        key = (group, side, kind[len("budget_"):])
        if key not in worst or float(slack) < worst[key][0]:
            worst[key] = (float(slack), instance)
        if side == "max":
            budgets[group].add(float(budget))
    return worst, budgets


def budget_check(reports, modes, corners):
    """{(group, side, part): (slack, copy, mode, corner)}, the worst of every mode and corner."""
    worst = {}
    for mode in modes:
        for corner in corners:
            slacks, _ = budget_slacks(reports[(mode, corner)])
            for key, (slack, instance) in slacks.items():
                if key not in worst or slack < worst[key][0]:
                    worst[key] = (slack, instance, mode, corner)
    return worst


def check_figure(entry):
    if entry is None:
        return "-"
    slack, instance, mode, corner = entry
    return f"{slack:.1f} ({copy_label(instance)}, {mode}, {corner})"


def budget_failures(worst):
    failures = []
    for group, label in GROUPS:
        for side in ("max", "min"):
            for part in ("spine", "partition"):
                entry = worst.get((group, side, part))
                if entry is None:
                    failures.append(f"{group}: no {'setup' if side == 'max' else 'hold'} figure of the {part} side")
                elif entry[0] < 0:
                    failures.append(f"{group}: {'setup' if side == 'max' else 'hold'} on the {part} side is {entry[0]:.1f} ps"
                                    f" ({copy_label(entry[1])}, {entry[2]} mode, {entry[3]} corner)")
    return failures


def figure(entry):
    if entry is None:
        return "-"
    slack, instance = entry
    return f"{slack:.1f}" + (f" ({copy_label(instance)})" if instance else "")


# Routed top
def read_lef_pins(paths):
    """{master: {pin: direction}} of the LEF files."""
    pins = collections.defaultdict(dict)
    for path in paths:
        master = pin = None
        with layout_reader.open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    pins[master][pin] = words[1].rstrip(";").lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return pins


def read_lef_pin_boxes(paths, master_name):
    """{pin: (x0, y0, x1, y1)} of one macro's pins, and its size, in um."""
    boxes, size = {}, None
    for path in paths:
        master = pin = None
        with layout_reader.open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif master == master_name and words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                elif master == master_name and words[0] == "PIN":
                    pin = words[1]
                elif master == master_name and pin and words[0] == "RECT" and pin not in boxes:
                    boxes[pin] = tuple(float(value) for value in words[1:5])
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return boxes, size


def station_rows(netlist, def_path, lef_paths):
    """Per station and copy: registers, their bounding box, and their distance to the partition pin each one
    drives or reads, through the combinational cells between them."""
    layout = layout_reader.Def(def_path)
    places = {name.replace("\\", ""): location for name, _, location in layout.components}
    cell_sizes = layout_reader.lef_sizes(lef_paths)
    boxes, size = read_lef_pin_boxes(lef_paths, netlist.partition_master)
    if not boxes or size is None:
        sys.exit(f"FAIL bus tables: no pin shapes of {netlist.partition_master} in the LEF files")

    def pin_center(instance, pin):
        x0, y0, x1, y1 = boxes[pin]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        origin_x, origin_y, orientation = places[instance]
        if orientation in ("FN", "S"):
            x = size[0] - x
        if orientation in ("FS", "S"):
            y = size[1] - y
        return origin_x + x, origin_y + y

    partition_pins = collections.defaultdict(list)
    for (instance, pin), net in netlist.pin_net.items():
        if instance != "PIN" and netlist.masters[instance] == netlist.partition_master:
            partition_pins[net].append((instance, pin))

    groups = collections.defaultdict(list)
    for instance, master in netlist.masters.items():
        found = re.match(r"(u_(lane|payload|control)_station_\d+)\.", instance)
        if not found or not re.match(r"^(SDF|DFF)", master):
            continue
        ends = []
        for pin in netlist.cell_pins[instance]:
            net = netlist.pin_net[(instance, pin)]
            if netlist.direction(instance, pin) == "output":
                reached = netlist.walk({net}, True)
            elif pin == "D":
                reached = netlist.walk({net}, False)
            else:
                continue
            ends += [end for reached_net in reached for end in partition_pins.get(reached_net, [])]
        if not ends:
            sys.exit(f"FAIL bus tables: station register {instance} reaches no partition pin")
        x, y, _ = places[instance]
        width, height = cell_sizes[master]
        x, y = x + width / 2, y + height / 2
        pin_x, pin_y = pin_center(*ends[0])
        groups[found.group(1)].append((x, y, abs(x - pin_x) + abs(y - pin_y), abs(y - pin_y), ends[0][0]))
    return groups


def read_nets(path):
    """Masters by instance, and every net's connections and length by layer (um)."""
    masters = {}
    nets = {}
    units = 1000.0
    section = None
    statement = []
    with layout_reader.open_text(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            elif stripped.startswith("COMPONENTS "):
                section = "components"
            elif stripped.startswith("NETS "):
                section = "nets"
            elif stripped.startswith("END "):
                section = None
            elif section:
                statement.append(stripped)
                if stripped.endswith(";"):
                    text = " ".join(statement)
                    statement = []
                    if section == "components":
                        words = text.split()
                        masters[words[1].replace("\\", "")] = words[2]
                    else:
                        name, connections, lengths, use = parse_net(text, units)
                        nets[name] = (connections, lengths, use)
    return masters, nets


def parse_net(text, units):
    head, _, rest = text.partition(" + ")
    words = head.split()
    name = words[1].replace("\\", "")
    connections = [(instance.replace("\\", ""), pin.replace("\\", ""))
                   for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words[2:]))]
    use = re.search(r"\+\s+USE\s+(\w+)", text)
    lengths = collections.Counter()
    routing = re.sub(r"RECT\s*\([^)]*\)", " ", text)
    for layer, points in re.findall(r"(?:ROUTED|NEW)\s+(\w+)((?:\s*\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\))+)", routing):
        previous = None
        for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+-?\d+)?\s*\)", points):
            if previous is None:
                point = (int(x), int(y))
            else:
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                lengths[layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / units
            previous = point
    return name, connections, lengths, use.group(1) if use else "SIGNAL"


class Netlist:
    """Drivers and loads of the routed top's signal nets."""

    def __init__(self, def_path, lef_paths, partition_master):
        self.partition_master = partition_master
        self.masters, self.nets = read_nets(def_path)
        self.lef_pins = read_lef_pins(lef_paths)
        self.pin_net = {}
        self.cell_pins = collections.defaultdict(list)
        for net, (connections, _, use) in self.nets.items():
            if use != "SIGNAL":
                continue
            for instance, pin in connections:
                self.pin_net[(instance, pin)] = net
                self.cell_pins[instance].append(pin)

    def direction(self, instance, pin):
        if instance == "PIN":
            return None
        return self.lef_pins[self.masters[instance]].get(pin)

    def stops_at(self, instance):
        """Registers, partitions, macros and ports end a walk."""
        if instance == "PIN":
            return True
        master = self.masters[instance]
        return bool(SEQUENTIAL.match(master)) or not layout_reader.STANDARD_CELL.search(master)

    def walk(self, nets, forward):
        """Every net reached from the given ones through combinational cells, the given ones included."""
        reached = set(nets)
        pending = list(nets)
        while pending:
            net = pending.pop()
            for instance, pin in self.nets[net][0]:
                if self.stops_at(instance):
                    continue
                wanted = "input" if forward else "output"
                if self.direction(instance, pin) != wanted:
                    continue
                for other in self.cell_pins[instance]:
                    if self.direction(instance, other) == ("output" if forward else "input"):
                        following = self.pin_net.get((instance, other))
                        if following and following not in reached:
                            reached.add(following)
                            pending.append(following)
        return reached

    def ends(self, spec, role):
        """Nets at a hop's start (role output) or end (role input)."""
        kind, patterns = spec
        found = set()
        for (instance, pin), net in self.pin_net.items():
            if kind == "ports":
                if instance == "PIN" and any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns):
                    found.add(net)
            elif kind == "partition":
                if instance != "PIN" and self.masters[instance] == self.partition_master \
                        and any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns):
                    found.add(net)
            elif instance != "PIN" and SEQUENTIAL.match(self.masters[instance]) \
                    and self.direction(instance, pin) == role \
                    and (role == "output" or pin not in ("CLK", "SE", "SI")) \
                    and any(fnmatch.fnmatchcase(instance, pattern) for pattern in patterns):
                found.add(net)
        return found

    def hop_nets(self, start, end):
        forward = self.walk(self.ends(start, "output"), True) if start else None
        backward = self.walk(self.ends(end, "input"), False) if end else None
        if forward is None:
            return backward
        if backward is None:
            return forward
        return forward & backward


def list_table(title, headers, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [headers] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="folder of the flat timing reports")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--top", help="routed DEF of the top, for the tables")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the partition")
    parser.add_argument("--partition", default="rx_module")
    parser.add_argument("--out", help="tables to write; without it only the budget check runs")
    arguments = parser.parse_args()
    modes = arguments.modes.split()
    corners = arguments.corners.split()
    if set(corners) != {"slow", "fast"}:
        sys.exit("FAIL bus tables: both the slow and the fast corner's reports are needed")

    reports = read_reports(arguments.reports, modes, corners)
    worst = budget_check(reports, modes, corners)
    failures = budget_failures(worst)
    if not arguments.out:
        for failure in failures:
            print(f"FAIL budget {failure}")
        print(f"BUDGET CHECK: {'FAIL' if failures else 'PASS'} ({len(GROUPS)} groups, {len(modes)} modes, {len(corners)} corners)")
        return 1 if failures else 0
    if not arguments.top:
        sys.exit("FAIL bus tables: the tables need the routed top (--top)")
    sources = ", ".join(f"flat_{mode}_{corner}.tsv" for mode in modes for corner in corners)
    lines = [f".. generated by scripts/bus_tables.py from {arguments.reports}/ ({sources}) and {arguments.top}", ""]

    # hop slacks
    mode_names = {"func": "functional mode", "shift": "shift mode"}
    for mode in modes:
        slacks = {corner: hop_slacks(reports[(mode, corner)]) for corner in corners}
        rows, last = [], None
        for bus, hop, *_ in HOPS + [("inside", "inside the partition", None, None)]:
            if not any((bus, hop, side) in slacks[corner] for corner in corners for side in ("max", "min")):
                sys.exit(f"FAIL bus tables: no figure of {bus}, {hop} in the {mode} reports")
            rows.append([BUSES[bus] if bus != last else "", hop]
                        + [figure(slacks[corner].get((bus, hop, side))) for side in ("max", "min") for corner in ("slow", "fast")])
            last = bus
        lines += list_table(f"Flat slack of every hop, {mode_names.get(mode, mode)}, worst of the four copies (ps)",
                            ["bus", "hop", "setup, slow", "setup, fast", "hold, slow", "hold, fast"], rows,
                            [12, 28, 15, 15, 15, 15])

    # partition budgets
    for mode in modes:
        setup, budgets = budget_slacks(reports[(mode, "slow")])
        hold, _ = budget_slacks(reports[(mode, "fast")])
        rows = []
        for group, label in GROUPS:
            if group not in budgets:
                sys.exit(f"FAIL bus tables: no budget figures of {group} in the {mode} reports")
            rows.append([label, " / ".join(f"{value:.1f}" for value in sorted(budgets[group])),
                         figure(setup.get((group, "max", "spine"))), figure(setup.get((group, "max", "partition"))),
                         figure(hold.get((group, "min", "spine"))), figure(hold.get((group, "min", "partition")))])
        lines += list_table(f"Partition port budgets against flat timing, {mode_names.get(mode, mode)}, worst of the"
                            f" four copies (ps)",
                            ["ports", "budget", "setup, spine side (slow)", "setup, partition side (slow)",
                             "hold, spine side (fast)", "hold, partition side (fast)"], rows,
                            [24, 10, 16, 16, 16, 16])

    # every mode and corner
    rows = [[label] + [check_figure(worst.get((group, side, part))) for side in ("max", "min") for part in ("spine", "partition")]
            for group, label in GROUPS]
    lines += list_table("Partition port budgets against flat timing, worst of both modes and both corners (ps)",
                        ["ports", "setup, spine side", "setup, partition side", "hold, spine side", "hold, partition side"],
                        rows, [24, 19, 19, 19, 19])

    # station positions
    netlist = Netlist(arguments.top, layout_reader.KIT_LEFS + arguments.lef, arguments.partition)
    groups = station_rows(netlist, arguments.top, layout_reader.KIT_LEFS + arguments.lef)
    rows = []
    for station in sorted(groups, key=lambda name: (int(name.rsplit("_", 1)[1]), name)):
        registers = groups[station]
        xs = [register[0] for register in registers]
        ys = [register[1] for register in registers]
        distances = sorted(register[2] for register in registers)
        copies = {register[4] for register in registers}
        if len(copies) != 1:
            sys.exit(f"FAIL bus tables: {station} reaches the pins of {len(copies)} partitions")
        rows.append([f"``{station}``", copy_label(copies.pop()), str(len(registers)),
                     f"{min(xs):.1f} to {max(xs):.1f}", f"{min(ys):.1f} to {max(ys):.1f}",
                     f"{distances[len(distances) // 2]:.1f}", f"{distances[-1]:.1f}",
                     f"{max(register[3] for register in registers):.1f}"])
    lines += list_table("Station registers in the routed top: position, and distance to the partition pin each one"
                        " drives or reads (um)",
                        ["station", "copy", "registers", "x", "y", "median distance", "largest distance",
                         "largest height off its pin"], rows, [22, 10, 9, 13, 13, 11, 11, 11])

    # layer shares
    rows, last = [], None
    for bus, hop, start, end in HOPS:
        nets = netlist.hop_nets(start, end)
        if not nets:
            sys.exit(f"FAIL bus tables: no net found for {bus}, {hop}")
        lengths = collections.Counter()
        for net in nets:
            lengths.update(netlist.nets[net][1])
        total = sum(lengths.values())
        if total <= 0:
            sys.exit(f"FAIL bus tables: the nets of {bus}, {hop} have no routing")
        rows.append([BUSES[bus] if bus != last else "", hop, str(len(nets)), f"{total / 1000:.2f}"]
                    + [f"{100 * lengths[layer] / total:.0f}" for layer in LAYERS])
        other = sum(length for layer, length in lengths.items() if layer not in LAYERS)
        if other > 0.005 * total:
            print(f"note: {bus}, {hop} has {100 * other / total:.1f}% of its length on other layers")
        last = bus
    lines += list_table("Routing layers of every hop in the routed top, share of its wire length (%)",
                        ["bus", "hop", "nets", "length (mm)"] + LAYERS, rows, [12, 28, 8, 9] + [6] * len(LAYERS))

    with open(arguments.out, "w") as out:
        out.write("\n".join(lines).rstrip("\n") + "\n")
    print(f"bus tables written to {arguments.out}")
    for failure in failures:
        print(f"FAIL budget {failure}")
    print(f"BUDGET CHECK: {'FAIL' if failures else 'PASS'} ({len(GROUPS)} groups, {len(modes)} modes, {len(corners)} corners)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
