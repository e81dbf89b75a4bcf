"""Density of each counted layer of a GDS against the kit's limits."""

import argparse
import csv
import json
import multiprocessing
import os
import sys

import klayout.db as db

# Drawn, extra and fill datatypes that count, and the slits that don't
COUNTED = {
    "Activ": (1, (0, 20, 22), None),
    "GatPoly": (5, (0, 22), None),
    "Metal1": (8, (0, 22), 24),
    "Metal2": (10, (0, 22), 24),
    "Metal3": (30, (0, 22), 24),
    "Metal4": (50, (0, 22), 24),
    "Metal5": (67, (0, 22), 24),
    "TopMetal1": (126, (0, 22), 24),
    "TopMetal2": (134, (0, 22), 24),
}
FILL_DATATYPE = 22
BOUNDARY = (189, 0)


def kit_limits(path):
    """Global and window limits of each layer as fractions, and the window size."""
    try:
        with open(path) as handle:
            rules = json.load(handle)["drc_rules"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"FAIL density: cannot read the kit's rules {path}: {error}")

    def value(key):
        if key not in rules:
            sys.exit(f"FAIL density: no {key} in {path}")
        try:
            return float(rules[key])
        except ValueError:
            sys.exit(f"FAIL density: {key} = {rules[key]!r} in {path} is not a number")

    activ_window = (value("AFil_g2"), value("AFil_g3"))
    metal_window = (value("MFil_h"), value("MFil_k"))
    limits = {
        "Activ": {"global": (value("AFil_g"), value("AFil_g1")), "window": activ_window,
                  "rules": "AFil.g/g1, AFil.g2/g3", "size": value("AFil_g_w")},
        "GatPoly": {"global": (value("GFil_g"), None), "window": None, "rules": "GFil.g"},
        "Metal1": {"global": (value("M1_j"), value("M1_k")), "window": metal_window,
                   "rules": "M1.j/k, M1Fil.h/k", "size": value("MFil_h_w")},
        "TopMetal1": {"global": (value("TM1_c"), value("TM1_d")), "window": None, "rules": "TM1.c/d"},
        "TopMetal2": {"global": (value("TM2_c"), value("TM2_d")), "window": None, "rules": "TM2.c/d"},
    }
    for number in range(2, 6):
        limits[f"Metal{number}"] = {"global": (value("Mn_j"), value("Mn_k")), "window": metal_window,
                                    "rules": f"M{number}.j/k, M{number}Fil.h/k", "size": value("MFil_h_w")}
    return limits


def windows(area, size):
    """Windows of the given size at half that step from the lower left of
    area, clipped to it, placed as the kit's deck places them: a grid of
    whole windows, then a row flush with the top edge, a column flush with
    the right edge and two at the top right corner wherever the grid falls
    short of those edges."""
    step = size // 2
    box = area.bbox()
    count_x = max(1 + (box.width() - size) // step, 1)
    count_y = max(1 + (box.height() - size) // step, 1)
    grid_x = [box.left + i * step for i in range(count_x)]
    grid_y = [box.bottom + i * step for i in range(count_y)]
    right = box.left + max(box.width() - size, 0)
    top = box.bottom + max(box.height() - size, 0)
    starts = [(x, y) for x in grid_x for y in grid_y]
    if box.height() > size + (count_y - 1) * step:
        starts += [(box.left + i * step, top) for i in range(max(2, count_x))]
    if box.width() > size + (count_x - 1) * step:
        starts += [(right, box.bottom + i * step) for i in range(max(2, count_y))]
    if box.width() > size and box.height() > size:
        starts += [(right, top), (right, top + step)]
    found = {}
    for x, y in starts:
        clipped = area & db.Region(db.Box(x, y, x + size, y + size))
        if clipped.area() > 0:
            found.setdefault(clipped.bbox(), clipped)
    return list(found.values())


def within(ratio, limits):
    low, high = limits
    return ratio >= low and (high is None or ratio <= high)


def span(limits):
    low, high = limits
    return f"{100 * low:.0f}-{100 * high:.0f}" if high is not None else f">= {100 * low:.0f}"


def read_layout(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL density: no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"FAIL density: cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL density: {path} has {len(tops)} top cells")
    return layout, tops[0]


def layer_region(layout, top, number, datatype, box=None):
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region()
    if box is None:
        return db.Region(top.begin_shapes_rec(index))
    return db.Region(db.RecursiveShapeIterator(layout, top, index, box, False)) & db.Region(box)


def layer_areas(job):
    """Drawn and total area of one layer in each piece of the measured area."""
    path, name, pieces, drop_fill = job
    layout, top = read_layout(path)
    number, datatypes, slit = COUNTED[name]
    areas = []
    shapes = 0
    for box in pieces:
        box = db.Box(*box)
        drawn = db.Region()
        fill = db.Region()
        for datatype in datatypes:
            if datatype != FILL_DATATYPE:
                drawn += layer_region(layout, top, number, datatype, box)
            elif not drop_fill:
                fill = layer_region(layout, top, number, datatype, box)
        total = (drawn + fill).merged()
        if slit is not None:
            total -= layer_region(layout, top, number, slit, box)
        shapes += drawn.count() + fill.count()
        areas.append((drawn.merged().area(), total.area()))
    return name, areas, shapes


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--rules", required=True, help="the kit's rule values (json)")
parser.add_argument("--out", required=True, help="stem of the .txt and .csv tables")
parser.add_argument("--title", default="")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--report-only", action="store_true", help="print the table without judging it")
parser.add_argument("--fault", help="leave out the fill of this layer")
args = parser.parse_args()

limits = kit_limits(args.rules)
layout, top = read_layout(args.gds)
if args.fault and args.fault not in COUNTED:
    sys.exit(f"FAIL density: no counted layer {args.fault}")

# The area measured: the prBoundary, or else the layout's extent. It must be
# a rectangle, and is cut at every window edge, so each window and the whole
# are sums of pieces.
area = layer_region(layout, top, *BOUNDARY).merged()
source = "prBoundary 189/0"
if area.is_empty():
    area = db.Region(top.bbox())
    source = "layout extent"
if area.count() != 1 or area.area() != area.bbox().area():
    sys.exit(f"FAIL density: the {source} of {args.gds} is not one rectangle")
die = area.bbox()
die_area = die.area()
sizes = {round(limits[name]["size"] / layout.dbu) for name in limits if limits[name]["window"]}
frames = [window.bbox() for size in sorted(sizes) for window in windows(area, size)]
edges_x = sorted({die.left, die.right} | {box.left for box in frames} | {box.right for box in frames})
edges_y = sorted({die.bottom, die.top} | {box.bottom for box in frames} | {box.top for box in frames})
pieces = [(left, bottom, right, top_edge) for left, right in zip(edges_x, edges_x[1:])
          for bottom, top_edge in zip(edges_y, edges_y[1:])]

with multiprocessing.get_context("fork").Pool(args.threads) as pool:
    measured = pool.map(layer_areas, [(args.gds, name, pieces, name == args.fault) for name in COUNTED], chunksize=1)

rows = []
failed = []
for name, areas, shapes in measured:
    if shapes == 0:
        sys.exit(f"FAIL density: no shapes on {name} ({COUNTED[name][0]}) in {args.gds}")
    drawn = sum(drawn for drawn, _ in areas)
    total = sum(total for _, total in areas)
    row = {"layer": name, "drawn_pct": 100 * drawn / die_area,
           "global_pct": 100 * total / die_area, "global_limit": span(limits[name]["global"])}
    verdict = within(total / die_area, limits[name]["global"])
    row["window_min_pct"] = row["window_max_pct"] = row["window_limit"] = row["worst_window"] = ""
    if limits[name]["window"]:
        ratios = []
        for window in windows(area, round(limits[name]["size"] / layout.dbu)):
            box = window.bbox()
            inside = sum(areas[i][1] for i, piece in enumerate(pieces) if box.contains(db.Box(*piece).center()))
            ratios.append((inside / box.area(), box))
        low = min(ratios, key=lambda item: item[0])
        high = max(ratios, key=lambda item: item[0])
        row["window_min_pct"] = 100 * low[0]
        row["window_max_pct"] = 100 * high[0]
        row["window_limit"] = span(limits[name]["window"])
        worst = low if not within(low[0], limits[name]["window"]) or within(high[0], limits[name]["window"]) else high
        row["worst_window"] = "({:.0f},{:.0f})".format(worst[1].left * layout.dbu, worst[1].bottom * layout.dbu)
        verdict = verdict and within(low[0], limits[name]["window"]) and within(high[0], limits[name]["window"])
    row["rules"] = limits[name]["rules"]
    row["verdict"] = "ok" if verdict else "MISSED"
    if not verdict:
        failed.append(name)
    rows.append(row)

lines = [f"Density of {args.gds}{' ' + args.title if args.title else ''} over the {source}, "
         f"{die_area * layout.dbu ** 2:,.0f} um2, "
         f"{len(frames)} windows",
         f"{'layer':10s} {'drawn %':>8s} {'global %':>9s} {'limit':>7s} {'window min %':>13s} {'max %':>7s} "
         f"{'limit':>7s} {'worst window':>14s}  {'verdict':7s} rules"]
for row in rows:
    windowed = row["window_limit"] != ""
    lines.append(f"{row['layer']:10s} {row['drawn_pct']:8.2f} {row['global_pct']:9.2f} {row['global_limit']:>7s} "
                 + (f"{row['window_min_pct']:13.2f} {row['window_max_pct']:7.2f} {row['window_limit']:>7s} "
                    f"{row['worst_window']:>14s}" if windowed else f"{'':13s} {'':7s} {'':7s} {'':14s}")
                 + f"  {row['verdict']:7s} {row['rules']}")
os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out + ".txt", "w") as handle:
    handle.write("\n".join(lines) + "\n")
with open(args.out + ".csv", "w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
    writer.writeheader()
    for row in rows:
        writer.writerow({key: f"{value:.2f}" if isinstance(value, float) else value for key, value in row.items()})
print("\n".join(lines))

if args.report_only:
    print(f"density: {len(failed)} layers outside the kit's limits, not judged")
elif failed:
    sys.exit(f"FAIL density: {' '.join(failed)} outside the kit's limits")
else:
    print(f"PASS density: all {len(rows)} layers within the kit's limits")
