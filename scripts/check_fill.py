"""Place, size and spacing of every fill shape of a filled GDS."""

import argparse
import json
import multiprocessing
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from fill import DRAWN, FILL_DATATYPE, BOUNDARY, Layout  # noqa: E402

FILL_LAYERS = ("Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
DEVICE_LAYERS = ("Activ", "GatPoly")


def kit_rules(json_path, extra_path):
    """Rule values: the main deck's from the kit's json, the extra rules'
    from the table of the kit's extra rule document."""
    try:
        with open(json_path) as handle:
            values = {key: float(value) for key, value in json.load(handle)["drc_rules"].items()
                      if re.fullmatch(r"-?[0-9.]+", str(value))}
        with open(extra_path) as handle:
            for line in handle:
                cells = [cell.strip() for cell in line.split("|")]
                if len(cells) > 3 and re.fullmatch(r"[A-Za-z0-9]+Fil\.[a-z0-9]+", cells[1]):
                    values[cells[1]] = float(cells[3])
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"FAIL check-fill: cannot read the kit's rules: {error}")
    return values


def rules_of(name, kit):
    """Width, space and keep-out rules of one fill layer, as (rule, value)."""

    def value(key):
        if key not in kit:
            sys.exit(f"FAIL check-fill: the kit gives no {key}")
        return kit[key]

    if name == "Activ":
        return {"min_width": ("AFil.a1", value("AFil.a1")), "max_width": ("AFil.a", value("AFil.a")),
                "space": ("AFil.b", value("AFil.b")),
                "apart": [("AFil.c1", "Activ", value("AFil_c1")), ("AFil.c", "Cont", value("AFil_c")),
                          ("AFil.c", "GatPoly", value("AFil_c")), ("AFil.d", "NWell", value("AFil_d")),
                          ("AFil.d", "nBuLay", value("AFil_d")), ("AFil.e", "TRANS", value("AFil_e")),
                          ("AFil.i", "PWell_block", value("AFil_i"))]}
    if name == "GatPoly":
        space = value("GFil_d")
        return {"min_width": ("GFil.b", value("GFil.b")), "max_width": ("GFil.a", value("GFil.a")),
                "space": ("GFil.c", value("GFil.c")),
                "apart": [("GFil.d", layer, space) for layer in ("Activ", "GatPoly", "Cont", "pSD", "nSD_block",
                                                                 "SalBlock")]
                + [("GFil.e", "NWell", value("GFil_e")), ("GFil.e", "nBuLay", value("GFil_e")),
                   ("GFil.f", "TRANS", value("GFil.f"))]}
    if name.startswith("Metal"):
        rule = "M" + name[5:] + "Fil"
        return {"min_width": (f"{rule}.a1", value(f"{rule}.a1")), "max_box": (f"{rule}.a2", value("MFil_a2")),
                "space": (f"{rule}.b", value(f"{rule}.b")),
                "apart": [(f"{rule}.c", name, value("MFil_c")), (f"{rule}.d", "TRANS", value(f"{rule}.d"))]}
    rule = "TM" + name[-1] + "Fil"
    return {"min_width": (f"{rule}.a", value(f"{rule}.a")), "max_box": (f"{rule}.a1", value(f"{rule}_a1")),
            "space": (f"{rule}.b", value(f"{rule}.b")),
            "apart": [(f"{rule}.c", name, value(f"{rule}_c")), (f"{rule}.d", "TRANS", value(f"{rule}.d"))]}


def microns(value):
    return round(value * 1000)


def where(region):
    box = next(iter(region.each())).bbox()
    return f"at ({box.left / 1000:.2f},{box.bottom / 1000:.2f}) and elsewhere" if region.count() > 1 else \
        f"at ({box.left / 1000:.2f},{box.bottom / 1000:.2f})"


def check_layer(job):
    """Faults of one layer's fill, as (rule, count, place)."""
    args, name, rules = job
    layout = Layout(args.gds, args.def_file, args.tech_lef, args.cell_lefs, args.macro_lefs)
    faults = []

    def fault(rule, found):
        if not found.is_empty():
            faults.append((rule, found.count(), where(found)))

    # Only the top cell holds fill
    index = layout.layout.find_layer(DRAWN[name][0], FILL_DATATYPE)
    if index is None:
        return name, 0, [("no fill", 1, "")]
    for cell in layout.layout.each_cell():
        if cell.cell_index() != layout.top.cell_index() and not cell.shapes(index).is_empty():
            faults.append(("fill in a cell", cell.shapes(index).size(), cell.name))
    fill = db.Region(layout.top.shapes(index))
    shapes = fill.count()
    merged = fill.merged()

    # Place
    fault("outside the die", fill - db.Region(layout.die))
    fault("over a macro", fill & layout.macros)
    fault("in a pin opening", fill & layout.openings)
    if name in DEVICE_LAYERS:
        fault("over a cell", fill & layout.cells)

    # Size and space among fill
    rule, width = rules["min_width"]
    fault(rule, merged.width_check(microns(width)).polygons())
    if "max_width" in rules:
        rule, width = rules["max_width"]
        fault(rule, merged.sized(-microns(width) // 2))
    else:
        rule, width = rules["max_box"]
        fault(rule, merged.with_bbox_max(microns(width) + 1, None))
    rule, space = rules["space"]
    fault(rule, merged.space_check(microns(space)).polygons())

    # Space to drawn shapes near the fill
    reach = max(space for _, _, space in rules["apart"])
    near = merged.sized(microns(reach) + 10)
    for rule, other, space in rules["apart"]:
        number = layout.layout.find_layer(*DRAWN[other])
        if number is None:
            continue
        drawn = db.Region(db.RecursiveShapeIterator(layout.layout, layout.top, number, near, False))
        if drawn.is_empty():
            continue
        drawn.merge()
        fault(rule, merged & drawn)
        fault(rule, merged.separation_check(drawn, microns(space)).polygons())
    return name, shapes, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lefs", nargs="+", required=True)
    parser.add_argument("--macro-lefs", nargs="+", required=True)
    parser.add_argument("--rules", required=True, help="the kit's rule values (json)")
    parser.add_argument("--extra-rules", required=True, help="the kit's table of extra rules")
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        sys.exit(f"FAIL check-fill: no file {args.gds}")
    kit = kit_rules(args.rules, args.extra_rules)
    layout = Layout(args.gds, args.def_file, args.tech_lef, args.cell_lefs, args.macro_lefs)
    faults = []

    # One prBoundary, the die
    boundary = db.Region(layout.top.shapes(layout.layout.layer(*BOUNDARY)))
    if boundary.count() != 1 or boundary.bbox() != layout.die or boundary.area() != layout.die.area():
        faults.append(("prBoundary", boundary.count(), "is not one rectangle equal to the die"))

    # Rules are looked up before the layers are shared out, so a missing
    # value stops the check here and not inside a worker
    jobs = [(args, name, rules_of(name, kit)) for name in FILL_LAYERS]
    with multiprocessing.Pool(args.threads) as pool:
        results = pool.map(check_layer, jobs, chunksize=1)
    total = 0
    for name, shapes, found in results:
        total += shapes
        print(f"check-fill: {name:9s} {shapes:7d} shapes, {len(found)} faults")
        for rule, count, place in found:
            print(f"check-fill: {name} {rule}: {count} {place}")
        faults += [(f"{name} {rule}", count, place) for rule, count, place in found]

    if faults:
        sys.exit(f"FAIL check-fill: {len(faults)} faults in {args.gds}: "
                 + ", ".join(f"{rule} ({count})" for rule, count, _ in faults))
    print(f"PASS check-fill: {total} fill shapes on {len(FILL_LAYERS)} layers within the kit's rules, "
          f"clear of macros, pin openings and, for Activ and GatPoly, cells")


if __name__ == "__main__":
    main()
