# Picture of the final layout for the README, drawn from its GDS as the final stage draws it
import os
import sys

import klayout.db as db

# KLayout runs this file as a script, so the picture module of flow/ is found by path
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from layout_view import save_picture

layout = db.Layout()
layout.read(gds_file)
top_cell = layout.cell(top)
if top_cell is None:
    raise SystemExit(f"no cell {top} in {gds_file}")

width = int(width)
height = save_picture(layout, top_cell, layer_properties, out_png, width)
print(f"picture: {out_png}, {width} x {height} px of {gds_file}")
