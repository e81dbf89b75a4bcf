"""Fill of a metal-only ECO: the base's fill, with Metal1 to Metal5 filled again where the ECO changed them."""

import argparse
import os
import sys
import time

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from fill import DRAWN, FILL, FILL_DATATYPE, METAL_KEEP_OUTS, METALS, Layout, fill_area, microns  # noqa: E402


def drawn_metal(layout, top, name):
    """Every shape of a metal, in cells and vias too, flat and merged."""
    layer = layout.find_layer(*DRAWN[name])
    region = db.Region() if layer is None else db.Region(top.begin_shapes_rec(layer))
    return region.merged()


def fill_shapes(layout, top, name):
    layer = layout.find_layer(DRAWN[name][0], FILL_DATATYPE)
    return db.Region() if layer is None else db.Region(top.shapes(layer))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="the ECO's GDS, without fill")
    parser.add_argument("--def", dest="def_file", required=True, help="the ECO's DEF")
    parser.add_argument("--base-gds", required=True, help="the base's GDS, without fill")
    parser.add_argument("--base-filled", required=True, help="the base's GDS with its fill")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lefs", nargs="+", required=True)
    parser.add_argument("--macro-lefs", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = time.time()
    layout = Layout(args.gds, args.def_file, args.tech_lef, args.cell_lefs, args.macro_lefs)
    base = db.Layout()
    base.read(args.base_gds)
    filled = db.Layout()
    filled.read(args.base_filled)
    if layout.top.dbbox() != base.top_cell().dbbox():
        sys.exit(f"eco fill: the ECO's extent {layout.top.dbbox()} is not the base's {base.top_cell().dbbox()}")

    # The base layers and the top metals keep the base's fill as it is
    for name in FILL:
        kept = fill_shapes(filled, filled.top_cell(), name)
        if kept.is_empty():
            sys.exit(f"eco fill: {args.base_filled} has no {name} fill")
        if name not in METALS:
            layout.top.shapes(layout.fill_layer(name)).insert(kept)
            print(f"eco fill: {name:9s} {kept.count():7d} shapes of the base kept")
            continue

        # A metal's fill is taken out where the ECO added or removed metal,
        # with the widest fill shape and its space around, and that area is
        # filled again clear of the fill that stays, at the widest keep-out
        # of the base's fill, so the rerouted nets see as little fill as
        # their neighbours at most
        changed = drawn_metal(base, base.top_cell(), name) ^ drawn_metal(layout.layout, layout.top, name)
        margin = microns(FILL[name]["tile"] + max(FILL[name]["keep_out"].values()))
        area = changed.sized(margin) & db.Region(layout.die)
        removed = kept.interacting(area)
        kept -= removed
        added = db.Region()
        if not area.is_empty():
            added = fill_area(layout, name, (area + removed).merged(), kept=kept, space=METAL_KEEP_OUTS[0])
        layout.top.shapes(layout.fill_layer(name)).insert(kept + added)
        print(f"eco fill: {name:9s} {changed.area() / 1e6:10.3f} um2 changed, {removed.count():5d} fill shapes "
              f"taken out, {added.count():5d} added, {kept.count():7d} kept")

    layout.write(args.out)
    print(f"eco fill: {args.out} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
