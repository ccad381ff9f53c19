#!/usr/bin/env python3
"""Pin table of a level from its final DEF, with the edge, layer and place of every signal pin."""

# The partition's table lists its spine-edge pins lane by lane from lane 0, then the other buses by
# place. With --top, the lane order is checked in every copy of the partition as the top places it:
# lane 0 must sit nearest the PHY's die edge and each lane further along the edge than the one before.

import argparse
import re
import sys

sys.dont_write_bytecode = True
import layout_reader  # noqa: E402

COLUMNS = ["name", "direction", "edge", "layer", "x_um", "y_um", "bus", "bit"]
LANES = 18
LANE_WIDTH = 16
# Payload byte d carries data symbol d mod 14 of its codeword, which comes from lane d mod 14.
PAYLOAD_LANES = 14

TOP_BUSES = [
    ("phy", r"phy_rx_"), ("fab", r"fab_"), ("sb", r"sb_"), ("reg", r"reg_"),
    ("clock/reset", r"(clk_core|clk_reg_out|rst_)"), ("test", r"(scan_|test_mode)"),
]
PARTITION_BUSES = [
    ("phy", r"lane_(data|ready)"), ("fab", r"payload_"),
    ("command", r"(align_start|align_point|flit_sync|flit_number|repair_map|repair_flit|repair_load)"),
    ("result", r"(align_done|align_fail|repair_applied|spare_candidate|window_end|lane_grade)"),
    ("reg", r"bus_"), ("cfg", r"cfg_"), ("clock/reset", r"(clk_core|rst_n)"), ("test", r"scan_"),
]


def read_pins(path):
    """Units, die box and signal pins of a DEF: name, direction, then the layer and box of each shape."""
    units, die, pins = 1000.0, None, []
    with layout_reader.open_text(path) as handle:
        inside = False
        text = []
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                die = [float(value) for value in re.findall(r"-?\d+", stripped)[:4]]
            elif stripped.startswith("PINS "):
                inside = True
            elif stripped.startswith("END PINS"):
                break
            elif inside:
                text.append(stripped)
    for statement in " ".join(text).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
            continue
        name = words[1].replace("\\", "")
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        shapes = []
        for layer, x0, y0, x1, y1 in re.findall(
                r"\+\s+LAYER\s+(\w+)(?:\s+\+\s+\w+\s+\S+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                statement):
            if placed:
                box = orient((int(x0), int(y0), int(x1), int(y1)), placed.group(3))
                x, y = int(placed.group(1)), int(placed.group(2))
                shapes.append((layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y)))
        pins.append((name, direction.group(1).lower() if direction else "", shapes))
    return units, die, pins


def orient(box, orientation):
    """A pin shape's box turned by the pin's orientation, about the pin's origin."""
    x0, y0, x1, y1 = box
    turns = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0), "W": (0, -1, 1, 0),
             "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0)}
    a, b, c, d = turns[orientation]
    xs = [a * x + b * y for x, y in ((x0, y0), (x1, y1))]
    ys = [c * x + d * y for x, y in ((x0, y0), (x1, y1))]
    return (min(xs), min(ys), max(xs), max(ys))


def edge_of(box, die):
    edges = []
    if box[0] <= die[0]:
        edges.append("west")
    if box[2] >= die[2]:
        edges.append("east")
    if box[1] <= die[1]:
        edges.append("south")
    if box[3] >= die[3]:
        edges.append("north")
    return edges


def bit_of(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else None


def bus_of(name, buses):
    for bus, pattern in buses:
        if re.match(pattern, name):
            return bus
    return None


def lane_of(name):
    bit = bit_of(name)
    if name.startswith("lane_data["):
        return bit // LANE_WIDTH
    if name.startswith("payload_data["):
        return (bit // 8) % PAYLOAD_LANES
    return None


def placed_point(point, location, size):
    """A point of the partition (um) in the top's frame, for the copy's location and orientation."""
    x, y = point
    origin_x, origin_y, orientation = location
    width, height = size
    if orientation not in ("N", "FN", "S", "FS"):
        raise ValueError(f"orientation {orientation} turns the spine edge")
    if orientation in ("FN", "S"):
        x = width - x
    if orientation in ("S", "FS"):
        y = height - y
    return origin_x + x, origin_y + y


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("csv_file")
    parser.add_argument("--partition", action="store_true", help="the level is the partition: lane order and lane column")
    parser.add_argument("--top", help="top DEF whose copies of the partition are checked for lane order")
    parser.add_argument("--lef", help="partition LEF, for its size in the top")
    arguments = parser.parse_args()

    units, die, pins = read_pins(arguments.def_file)
    buses = PARTITION_BUSES if arguments.partition else TOP_BUSES
    failures = []
    rows = []
    for name, direction, shapes in pins:
        if not shapes:
            failures.append(f"{name} has no shape")
            continue
        layer, box = shapes[0]
        edges = edge_of(box, die)
        if len(edges) != 1:
            failures.append(f"{name} is on {' and '.join(edges) if edges else 'no edge'} of the die")
            continue
        bus = bus_of(name, buses)
        if bus is None:
            failures.append(f"{name} belongs to no bus")
            continue
        x = (box[0] + box[2]) / 2 / units
        y = (box[1] + box[3]) / 2 / units
        rows.append({"name": name, "direction": direction, "edge": edges[0], "layer": layer,
                     "x_um": x, "y_um": y, "bus": bus, "bit": bit_of(name), "lane": lane_of(name)})

    columns = COLUMNS
    if arguments.partition:
        columns = COLUMNS + ["lane"]
        spine_edge = max({row["edge"] for row in rows}, key=lambda edge: sum(row["edge"] == edge for row in rows))
        along = "y_um" if spine_edge in ("west", "east") else "x_um"
        off_edge = [row["name"] for row in rows if row["edge"] != spine_edge]
        if off_edge:
            failures.append(f"{len(off_edge)} pins off the {spine_edge} spine edge, first {off_edge[0]}")
        lanes = [row for row in rows if row["lane"] is not None]
        others = [row for row in rows if row["lane"] is None]
        rows = sorted(lanes, key=lambda row: (row["lane"], row[along])) + sorted(others, key=lambda row: row[along])
        if arguments.top:
            failures += lane_order(rows, arguments.top, arguments.lef)
    else:
        rows.sort(key=lambda row: ({"south": 0, "east": 1, "north": 2, "west": 3}[row["edge"]],
                                   row["y_um"] if row["edge"] in ("west", "east") else row["x_um"]))
        failures += phy_lane_order(rows)

    with open(arguments.csv_file, "w") as out:
        script = "scripts/pin_table.py"
        out.write(f"# generated by {script} from {arguments.def_file}\n")
        out.write(",".join(columns) + "\n")
        for row in rows:
            values = []
            for column in columns:
                value = row[column]
                if value is None:
                    value = ""
                elif isinstance(value, float):
                    value = f"{value:.3f}"
                values.append(str(value))
            out.write(",".join(values) + "\n")

    edges = sorted({row["edge"] for row in rows})
    print(f"pin table of {arguments.def_file}: {len(rows)} signal pins on the {', '.join(edges)} edge"
          f"{'s' if len(edges) > 1 else ''}, written to {arguments.csv_file}")
    for failure in failures:
        print(f"FAIL pin table: {failure}")
    return 1 if failures else 0


def phy_lane_order(rows):
    """Each module's PHY stretch: every lane's 16 bits side by side and the lanes in order along the edge."""
    failures = []
    bits = {row["bit"]: row for row in rows if row["name"].startswith("phy_rx_data[")}
    modules = len(bits) // (LANES * LANE_WIDTH)
    for module in range(modules):
        spans = []
        for lane in range(LANES):
            first = (module * LANES + lane) * LANE_WIDTH
            places = [bits[bit]["x_um"] if bits[bit]["edge"] in ("south", "north") else bits[bit]["y_um"]
                      for bit in range(first, first + LANE_WIDTH)]
            spans.append((min(places), max(places)))
        rising = all(low > previous[1] for previous, (low, _) in zip(spans, spans[1:]))
        falling = all(high < previous[0] for previous, (_, high) in zip(spans, spans[1:]))
        edge = bits[module * LANES * LANE_WIDTH]["edge"]
        across = "west to east" if edge in ("south", "north") else "south to north"
        if rising or falling:
            direction = across if rising else " to ".join(reversed(across.split(" to ")))
            print(f"PHY lanes of module {module}: lanes 0 to {LANES - 1} run {direction} on the {edge} edge,"
                  f" lane 0 at {spans[0][0]:.3f} to {spans[0][1]:.3f} um")
        else:
            failures.append(f"PHY lanes of module {module} are not in lane order along the {edge} edge")
    return failures


def lane_order(rows, top_path, lef_path):
    """Lane order of every copy of the partition in the top, from the PHY's die edge."""
    failures = []
    _, top_die, top_pins = read_pins(top_path)
    phy_edges = set()
    for name, _, shapes in top_pins:
        if name.startswith("phy_rx_") and shapes:
            phy_edges.update(edge_of(shapes[0][1], top_die))
    if len(phy_edges) != 1:
        return [f"the PHY pins of {top_path} are on {len(phy_edges)} edges, not one"]
    phy_edge = phy_edges.pop()
    sizes = layout_reader.lef_sizes([lef_path])
    layout = layout_reader.Def(top_path)
    copies = [(name, master, location) for name, master, location in layout.components if master in sizes and location]
    if not copies:
        return [f"no copy of the partition in {top_path}"]
    die = [value / layout.units for value in top_die]
    for name, master, location in copies:
        # distance of each lane's pins from the PHY edge
        spans = {}
        for row in rows:
            if row["lane"] is None:
                continue
            x, y = placed_point((row["x_um"], row["y_um"]), location, sizes[master])
            distance = {"south": y - die[1], "north": die[3] - y, "west": x - die[0], "east": die[2] - x}[phy_edge]
            low, high = spans.get(row["lane"], (distance, distance))
            spans[row["lane"]] = (min(low, distance), max(high, distance))
        order = sorted(spans)
        broken = [lane for lane, after in zip(order, order[1:]) if spans[lane][1] >= spans[after][0]]
        if order != list(range(LANES)):
            failures.append(f"{name}: lanes {order} have pins, not 0 to {LANES - 1}")
        elif broken:
            failures.append(f"{name}: lane {broken[0] + 1} is not beyond lane {broken[0]} from the {phy_edge} edge")
        else:
            print(f"lane order of {name} ({location[2]}): lane 0 at {spans[0][0]:.1f} um from the {phy_edge} edge,"
                  f" lane {LANES - 1} up to {spans[LANES - 1][1]:.1f} um, every lane beyond the one before")
    return failures


if __name__ == "__main__":
    sys.exit(main())
