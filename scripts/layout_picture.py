# A picture of a placed or routed level from its DEF, with the cells coloured by the unit they belong
# to, for runs/ and the README.
# klayout -zz -r scripts/layout_picture.py -rd def_file=DEF -rd lefs="LEF ..." -rd out=PNG [-rd width=600]
import pya

# unit colours, by the first part of an instance name
UNITS = [
    ("u_lane_deskew", "#1f77b4"), ("u_repair_mux", "#17becf"), ("u_flit_assembler", "#9edae5"),
    ("g_decoder", "#ff7f0e"), ("u_decode_control", "#ffbb78"), ("u_flit_crc", "#d62728"),
    ("u_spare_monitor", "#8c564b"), ("u_error_counters", "#2ca02c"), ("u_event_logger", "#98df8a"),
    ("u_lane_classifier", "#9467bd"), ("u_module_registers", "#c5b0d5"),
    ("u_phy_boundary", "#1f77b4"), ("u_lane_station", "#17becf"), ("u_payload_station", "#d62728"),
    ("u_fabric_merge", "#ff7f0e"), ("u_control_station", "#9467bd"), ("u_register_port", "#2ca02c"),
    ("u_sparing_sequencer", "#8c564b"), ("u_flit_counter", "#e377c2"), ("u_sideband_port", "#bcbd22"),
    ("u_clock_reset_control", "#7f7f7f"), ("u_marker_detect", "#c49c94"),
]
OTHER = "#c7c7c7"
MACRO = "#404040"

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_reader

design = layout_reader.Def(def_file)
sizes = layout_reader.lef_sizes(layout_reader.KIT_LEFS + [name for name in lefs.split() if name])

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell(design.design)
layers = {}


def layer_for(colour):
    if colour not in layers:
        layers[colour] = picture.layer(len(layers) + 1, 0)
    return layers[colour]


def colour_of(name, is_macro):
    if is_macro:
        return MACRO
    for prefix, colour in UNITS:
        if name.startswith(prefix):
            return colour
    return OTHER


def to_box(box):
    return pya.DBox(*box).to_itype(picture.dbu)


x0, y0, x1, y1 = design.die
outline = [pya.DPoint(x0, y0), pya.DPoint(x1, y0), pya.DPoint(x1, y1), pya.DPoint(x0, y1), pya.DPoint(x0, y0)]
canvas.shapes(layer_for("#000000")).insert(pya.DPath(outline, 0.4).to_itype(picture.dbu))
for name, master, location in design.components:
    if location is None or master not in sizes or layout_reader.PHYSICAL_ONLY.match(master) or layout_reader.TAP.match(master):
        continue
    is_macro = not layout_reader.STANDARD_CELL.search(master)
    canvas.shapes(layer_for(colour_of(name.replace("\\", ""), is_macro))).insert(to_box(layout_reader.placed_box(location, sizes[master])))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(picture, False)
for colour, layer in layers.items():
    info = picture.get_info(layer)
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/%d@1" % (info.layer, info.datatype)
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
size = int(width) if "width" in globals() else 600
box = view.box()
view.save_image(out, size, int(size * box.height() / box.width()))
