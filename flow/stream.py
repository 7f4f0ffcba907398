import os
import sys

import klayout.db as db

def_file, gds_file, technology, lef_list, gds_list = sys.argv[1:6]
lefs = [os.path.abspath(path) for path in lef_list.split()]
cell_layouts = [os.path.abspath(path) for path in gds_list.split()]

# The technology's own LEF list is relative to where the DEF lies, and a
# miss there loses the vias without an error, so the list is given here in
# full.
tech = db.Technology()
tech.load(technology)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_layout_files = cell_layouts

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# The reader keeps the LEF abstract of some macros in place of their layout,
# so every cell layout is read once more over its abstract.
overwrite = db.LoadLayoutOptions()
overwrite.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for path in cell_layouts:
    layout.read(path, overwrite)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# block pins are drawn on the pin datatype only, where the parent's wires
# would not reach them
pin_layers = {68: "met1", 69: "met2", 70: "met3", 71: "met4"}
copied = 0
for number in pin_layers:
    pin = layout.find_layer(number, 16)
    if pin is None:
        continue
    drawing = layout.layer(number, 20)
    shapes = top.shapes(pin)
    copied += shapes.size()
    top.shapes(drawing).insert(shapes)
print(f"pin shapes copied to drawing: {copied}")

# vias of the routing must survive the stream; cells of the kit and the
# SRAMs are left out of the count
vias = {"via": (68, 44), "via2": (69, 44), "via3": (70, 44)}
missing = []
for name, (number, datatype) in vias.items():
    index = layout.find_layer(number, datatype)
    count = 0
    if index is not None:
        shapes = db.RecursiveShapeIterator(layout, top, index)
        shapes.unselect_cells("sky130_*")
        while not shapes.at_end():
            count += 1
            shapes.next()
    print(f"{name} shapes of the routing: {count}")
    if count == 0:
        missing.append(name)

empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]
if empty:
    print("cells without layout: " + " ".join(sorted(empty)[:20]))
if missing or empty:
    sys.exit(f"stream failed: missing {' '.join(missing)} {len(empty)} empty cells")

save = db.SaveLayoutOptions()
save.format = "GDS2"
layout.write(gds_file, save)
