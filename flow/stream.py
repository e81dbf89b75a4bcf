# GDS of the final DEF with the kit's cell and SRAM layouts, and a picture of it
import os
import sys

import klayout.db as db

# KLayout runs this file as a script, so the picture module beside it is found by path
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_view import save_picture

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = map_file
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = False
lefdef.dbu = 0.001

# Cells whose LEF names a FOREIGN layout take it from the kit's GDS, so the
# abstracts never reach the stream
libraries = []
for path in gds_files.split():
    library = db.Layout()
    library.read(path)
    libraries.append(library)
lefdef.macro_layouts = libraries

layout = db.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    raise SystemExit(f"no cell {top} in {def_file}")

# Every placed master needs its drawn layout
empty = sorted({layout.cell(child.cell_index).name for child in top_cell.each_inst()
                if layout.cell(child.cell_index).is_empty()})
if empty:
    raise SystemExit(f"{len(empty)} masters have no layout, such as {empty[0]}")

for cell in layout.top_cells():
    if cell.cell_index() != top_cell.cell_index():
        cell.prune_cell()
layout.write(out_gds)
print(f"stream: {out_gds}, {len(list(top_cell.each_inst()))} instances, {layout.cells()} cells")

# Picture
save_picture(layout, top_cell, layer_properties, out_png, 1600)
print(f"picture: {out_png}")
