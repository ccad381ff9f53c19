# Partition and SRAM cells of a merged GDS, with their instance counts over the whole hierarchy
# klayout -zz -r scripts/handoff_gds.py -rd gds=FILE -rd top=CELL -rd expect="NAME=COUNT ..." -rd placeholders="NAME ..." -rd record=FILE
import pya

# The kit ships the SRAMs as abstracts and timing views only, with no layout, so their cells stay empty
# in the merged GDS and chip assembly puts the memory's own layout in. Each must still be placed as
# often as the netlist says.
placeholder_names = set(globals().get("placeholders", "").split())

layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
lines = []
failed = False

if tops != [top]:
    lines.append(f"gds {top}: FAIL top cells {tops}, expected {top}")
    failed = True
else:
    # Placements of every cell below the top, each array counted by its size
    placed = {layout.cell(top).cell_index(): 1}
    for index in layout.each_cell_top_down():
        parent = placed.get(index, 0)
        if not parent:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            placed[child] = placed.get(child, 0) + parent * instance.size()

    for entry in expect.split():
        name, wanted = entry.split("=")
        if not layout.has_cell(name):
            lines.append(f"gds {top}: FAIL {name} is not in the file")
            failed = True
            continue
        cell = layout.cell(name)
        count = placed.get(cell.cell_index(), 0)
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        children = len(list(cell.each_child_cell()))
        box = cell.dbbox()
        # A cell with neither shapes nor cells of its own is a reference that another file must fill in.
        empty = cell.is_ghost_cell() or shapes + children == 0
        if empty and name in placeholder_names:
            content = "empty placeholder, since the kit has no layout of this memory"
        elif empty:
            content = "empty reference"
        else:
            content = f"{shapes} shapes and {children} child cells in {box.width():.3f} x {box.height():.3f} um"
        verdict = "ok" if count == int(wanted) and (name in placeholder_names or not empty) else "FAIL"
        failed = failed or verdict != "ok"
        lines.append(f"gds {top}: {verdict} {name} placed {count} times (expected {wanted}), {content}")

with open(record, "w") as out:
    for line in lines:
        out.write(line + "\n")
        print(line)
if failed:
    raise RuntimeError(f"GDS check of {top} failed")
