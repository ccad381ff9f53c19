# GDS of a finished level: the DEF's layout with the GDS of its cells and blocks merged in.
# klayout -zz -r flow/def2gds.py -rd tech_file=LYT -rd lef_files="A B" -rd def_file=D -rd gds_files="C D" -rd out_file=G
import os

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
# The reader takes relative LEF paths from the DEF's folder, so each is made absolute here.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cells that the DEF reader drew from their LEF outlines take their shapes from the GDS libraries.
# The kit has no layout of the SRAMs, so their cells stay empty and named, for the memory's own GDS.
for path in gds_files.split():
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        target = layout.cell(cell.name)
        if target is None or target.cell_index() == top.cell_index():
            continue
        target.clear()
        target.copy_tree(cell)

layout.write(out_file)
