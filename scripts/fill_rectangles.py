"""Metal fill of a GDS as rectangles, one line each: layer x1 y1 x2 y2 (um)."""

import argparse
import sys

import klayout.db as db

# GDS layer numbers of the routing metals, fill on datatype 22
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
FILL_DATATYPE = 22

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", default="vdb_top")
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"fill-rectangles: no cell {args.top} in {args.gds}")
dbu = layout.dbu

# Fill anywhere below the top cell counts, and polygons other than boxes are
# cut into boxes, so the database gets every fill shape as rectangles
counts = {}
with open(args.out, "w") as out:
    for name, number in METALS.items():
        index = layout.find_layer(number, FILL_DATATYPE)
        counts[name] = 0
        if index is None:
            continue
        for item in top.begin_shapes_rec(index).each():
            polygon = item.shape().polygon
            if polygon is None:
                continue
            polygon = polygon.transformed(item.trans())
            if not polygon.is_rectilinear():
                sys.exit(f"fill-rectangles: a {name} fill shape at {polygon.bbox()} is not Manhattan")
            pieces = [polygon.bbox()] if polygon.is_box() else \
                [piece.bbox() for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids)]
            for box in pieces:
                out.write(f"{name} {box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f}\n")
                counts[name] += 1

print("fill-rectangles: " + ", ".join(f"{name} {count}" for name, count in counts.items()))
