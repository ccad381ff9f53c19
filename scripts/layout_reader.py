"""Reads the parts of DEF, LEF and Verilog netlists that the target checks need."""

import gzip
import os
import re

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
KIT_LEFS = [os.path.join(KIT, "lef", name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_64x256.lef", "fakeram7_256x32.lef")]

# cells that only fill rows: left out of cell counts and of utilization
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|DECAP)\w*_ASAP7_75t_\w+$")
TAP = re.compile(r"^TAPCELL\w*_ASAP7_75t_\w+$")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def lef_sizes(paths):
    """Width and height in um of every macro and site in the LEF files."""
    sizes = {}
    for path in paths:
        name = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
                elif name and words[:1] == ["END"] and words[1:2] == [name]:
                    name = None
    return sizes


class Def:
    """Units, die, rows and components of a DEF file."""

    def __init__(self, path):
        self.path = path
        self.design = os.path.basename(path)
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = []
        with open_text(path) as handle:
            text = []
            inside = False
            for line in handle:
                stripped = line.strip()
                if stripped.startswith("DESIGN "):
                    self.design = stripped.split()[1]
                elif stripped.startswith("UNITS DISTANCE MICRONS"):
                    self.units = float(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", stripped)]
                    self.die = [value / self.units for value in numbers[:4]]
                elif stripped.startswith("ROW "):
                    words = stripped.split()
                    count_x, count_y = int(words[7]), int(words[9])
                    step_x, step_y = float(words[11]), float(words[12])
                    self.rows.append((words[2], float(words[3]) / self.units, float(words[4]) / self.units,
                                      count_x, count_y, step_x / self.units, step_y / self.units))
                elif stripped.startswith("COMPONENTS "):
                    inside = True
                elif stripped.startswith("END COMPONENTS"):
                    break
                elif inside:
                    text.append(stripped)
        for statement in " ".join(text).split(";"):
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                continue
            placement = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
            location = None
            if placement:
                location = (float(placement.group(2)) / self.units, float(placement.group(3)) / self.units,
                            placement.group(4))
            self.components.append((words[1], words[2], location))

    def core(self, sizes):
        """Bounding box of the rows, in um, as OpenROAD takes the core area."""
        boxes = []
        for site, x, y, count_x, count_y, step_x, step_y in self.rows:
            width, height = sizes[site]
            boxes.append((x, y, x + max(count_x - 1, 0) * step_x + width, y + max(count_y - 1, 0) * step_y + height))
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))


def netlist_masters(path):
    """Master of every instance in a Verilog netlist, by instance."""
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    masters = []
    with open_text(path) as handle:
        for line in handle:
            found = instance.match(line)
            if found and found.group(1) not in keywords:
                masters.append((found.group(2), found.group(1)))
    return masters


def placed_box(location, size):
    """Box in um of a component placed at its DEF location with its orientation."""
    x, y, orientation = location
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)
