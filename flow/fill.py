"""Metal and device fill of the final layout, in the top cell on datatype 22."""

import argparse
import json
import multiprocessing
import os
import sys
import time

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff_lef import def_statements, pin_openings, placements, read_cell_pins, read_die, read_technology  # noqa: E402

FILL_DATATYPE = 22
BOUNDARY = (189, 0)

DRAWN = {
    "Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "nSD_block": (7, 21), "pSD": (14, 0),
    "TRANS": (26, 0), "SalBlock": (28, 0), "NWell": (31, 0), "nBuLay": (32, 0), "PWell_block": (46, 21),
    "Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0),
    "TopMetal1": (126, 0), "TopMetal2": (134, 0),
}

# Fill shapes and keep-outs by layer, in um. A shape is cut from the free
# area by a grid of gaps at the tile pitch, so no shape is wider than the
# tile, and narrow parts under the minimum width are dropped. keep_out gives
# the space to drawn shapes, the kit's own figure unless noted.
FILL = {
    "Activ": {
        "tile": 5.0, "gap": 0.42, "min_width": 1.0,
        # NWell and pSD are kept at 1.0 um on both sides, so every Activ fill
        # lies in the bare substrate and needs no implant or well enclosure
        "keep_out": {"Activ": 0.42, "Cont": 1.1, "GatPoly": 1.1, "NWell": 1.0, "nBuLay": 1.0, "pSD": 1.0,
                     "TRANS": 1.0, "PWell_block": 1.5},
        "device": True,
    },
    "GatPoly": {
        "tile": 5.0, "gap": 0.8, "min_width": 0.7,
        "keep_out": {"Activ": 1.1, "GatPoly": 1.1, "Cont": 1.1, "pSD": 1.1, "nSD_block": 1.1, "SalBlock": 1.1,
                     "NWell": 1.1, "nBuLay": 1.1, "TRANS": 1.1, "PWell_block": 1.5},
        "device": True,
    },
}
METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
for metal in METALS:
    FILL[metal] = {"tile": 5.0, "gap": 0.42, "min_width": 1.0, "keep_out": {metal: 0.42, "TRANS": 1.0}}
for metal in ("TopMetal1", "TopMetal2"):
    FILL[metal] = {"tile": 10.0, "gap": 3.0, "min_width": 5.0, "keep_out": {metal: 3.0, "TRANS": 4.9}}

# Fill stays 3 um off each macro, the largest space of any fill to drawn
# shapes, so no shape inside the macro needs to be looked at
MACRO_MARGIN = 3.0

FRONT_END = ("Activ", "GatPoly", "Cont", "nSD_block", "pSD", "TRANS", "SalBlock", "NWell", "nBuLay", "PWell_block")


def microns(value):
    return round(value * 1000)


class Layout:
    """The final layout with its die, cells, macros and pin openings."""

    def __init__(self, gds, def_file, tech_lef, cell_lefs, macro_lefs):
        self.layout = db.Layout()
        self.layout.read(gds)
        self.top = self.layout.top_cell()
        if self.layout.dbu != 0.001:
            sys.exit(f"{gds}: database unit {self.layout.dbu}, not 0.001 um")
        dbu, self.die = read_die(def_file)
        if dbu != 1000:
            sys.exit(f"{def_file}: {dbu} units a micron, not 1000")
        self.drawn_cache = {}

        # Cells and macros from the DEF
        _, _, sizes = read_cell_pins(cell_lefs + macro_lefs)
        macro_masters = set(read_cell_pins(macro_lefs)[2])
        self.cells = db.Region()
        self.macros = db.Region()
        for name, (master, x, y, orientation) in placements(def_file).items():
            if x is None:
                sys.exit(f"component {name} is not placed")
            width, height = (microns(value) for value in sizes[master])
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = db.Box(x, y, x + width, y + height)
            (self.macros if master in macro_masters else self.cells).insert(box)
        self.cells.merge()
        self.macros.merge()
        self.gaps = db.Region(self.die) - self.cells.sized(-microns(3.0)) - self.macros

        # Signal pin openings of the abstract on every layer
        layers, _ = read_technology(tech_lef)
        pins = def_pins(def_file)
        signal = [name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")]
        self.openings = db.Region()
        for layer in {layer for name in signal for layer, _ in pins[name]["shapes"]}:
            openings, _ = pin_openings(pins, signal, layer, self.die, layers[layer], 1000)
            self.openings += openings
        self.openings.merge()

    def drawn(self, name):
        """Drawn shapes of one layer, flat and merged. Front-end layers are
        read only in the gaps between cells and macros and 3 um into the
        cells, since their fill never goes over a cell or near a macro."""
        if name not in self.drawn_cache:
            layer = self.layout.find_layer(*DRAWN[name])
            region = db.Region()
            if layer is not None and name in FRONT_END:
                region = db.Region(db.RecursiveShapeIterator(self.layout, self.top, layer, self.gaps, False))
            elif layer is not None:
                region = db.Region(self.top.begin_shapes_rec(layer))
            region.merge()
            self.drawn_cache[name] = region
        return self.drawn_cache[name]

    def write(self, path):
        """The layout with its prBoundary, without time stamps, so the same
        fill gives the same file."""
        self.top.shapes(self.layout.layer(*BOUNDARY)).insert(self.die)
        options = db.SaveLayoutOptions()
        options.gds2_write_timestamps = False
        self.layout.write(path, options)

    def fill_layer(self, name):
        return self.layout.layer(DRAWN[name][0], FILL_DATATYPE)

    def fill(self, name):
        """Fill of one layer as it stands in the top cell."""
        return db.Region(self.top.shapes(self.fill_layer(name)))


def def_pins(path):
    """Use and shapes in um of every DEF pin, as the abstract reader gives them."""
    pins = {}
    for words in def_statements(path, "PINS"):
        pin = {"use": "SIGNAL", "shapes": []}
        boxes = []
        for index, word in enumerate(words):
            if word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                values = [int(value) for value in words[index + 3:index + 5] + words[index + 7:index + 9]]
                boxes.append((words[index + 1], values))
            elif word in ("PLACED", "FIXED"):
                x, y = int(words[index + 2]), int(words[index + 3])
                if words[index + 5] != "N":
                    sys.exit(f"pin {words[1]} is placed {words[index + 5]}, only N is read")
                for layer, (left, bottom, right, top) in boxes:
                    pin["shapes"].append((layer, ((x + left) / 1000, (y + bottom) / 1000,
                                                  (x + right) / 1000, (y + top) / 1000)))
                boxes = []
        pins[words[1]] = pin
    return pins



# Keep-outs of Metal1 to Metal5 fill from the drawn metal, widest first. Fill
# beside a signal wire adds to its capacitance, so each 400 um tile of the
# die takes the widest keep-out at which every density window that holds it
# still meets its target. 1.0 um is about four times the wire spacing, so a
# fill shape never sits on the next track, and 0.42 um is the kit's MFil.c.
METAL_KEEP_OUTS = (1.0, 0.7, 0.42)
TILE = 400.0
WINDOW = 800.0
# Density targets above the kit's minimum limits, in percent points
WINDOW_MARGIN = 5.0
GLOBAL_MARGIN = 3.0


def microns_box(box):
    return f"({box.left / 1000:.1f},{box.bottom / 1000:.1f};{box.right / 1000:.1f},{box.top / 1000:.1f})"


def keep_out(layout, name, area, space=None):
    """Parts of area where the layer's fill may not go: the drawn shapes
    nearby, grown by their keep-out, the macros, the pin openings, the die
    edge and, for a front-end layer, every cell."""
    rules = FILL[name]
    spaces = dict(rules["keep_out"])
    if space is not None:
        spaces[name] = space
    near = db.Region(area.bbox().enlarged(microns(6.0), microns(6.0)))
    blocked = db.Region()
    for other, distance in spaces.items():
        drawn = layout.drawn(other)
        if not drawn.is_empty():
            blocked += (drawn & near).sized(microns(distance))
    blocked += layout.macros.sized(microns(MACRO_MARGIN))
    blocked += layout.openings
    edge = microns(max(spaces.values()))
    blocked += db.Region(layout.die) - db.Region(layout.die.enlarged(-edge, -edge))
    if rules.get("device"):
        blocked += layout.cells
    return blocked.merged()


def gaps(box, tile, gap):
    """Lines of the gap width at the tile pitch across box, on a grid that
    starts at the die origin, so fill made in parts always lines up."""
    pitch = microns(tile + gap)
    width = microns(gap)
    lines = db.Region()
    for x in range(box.left - box.left % pitch - pitch + microns(tile), box.right, pitch):
        lines.insert(db.Box(x, box.bottom, x + width, box.top))
    for y in range(box.bottom - box.bottom % pitch - pitch + microns(tile), box.top, pitch):
        lines.insert(db.Box(box.left, y, box.right, y + width))
    return lines


def fill_area(layout, name, area, kept=None, space=None):
    """Fill shapes of one layer inside area, clear of kept shapes (fill of
    this layer left in place, or another layer's fill to keep away from).
    A metal-only change repeats this step for the layers and the places
    that it reroutes, with the fill around them as kept."""
    rules = FILL[name]
    free = area - keep_out(layout, name, area, space)
    if kept is not None and not kept.is_empty():
        free -= kept.sized(microns(rules["gap"]))
    half = microns(rules["min_width"]) // 2
    free = free.sized(-half).sized(half)
    pieces = (free - gaps(area.bbox(), rules["tile"], rules["gap"])).sized(-half).sized(half)

    # Only rectangles of at least the minimum width are kept; the cut leaves
    # a few notched pieces whose notch could be under the space rule
    shapes = db.Region()
    for polygon in pieces.each_merged():
        box = polygon.bbox()
        if polygon.area() == box.area() and min(box.width(), box.height()) >= microns(rules["min_width"]):
            shapes.insert(box)

    # The opening parts a piece at a short narrow neck into two that can lie
    # closer than the gap, so both of such a pair are dropped
    close = shapes.space_check(microns(rules["gap"]))
    if not close.is_empty():
        shapes = shapes.not_interacting(close.polygons(1))
    return shapes


def windows(die):
    """Density windows as the kit's deck places them: 800 um at a 400 um
    step from the lower left, one more row and column flush with the top and
    right edges, each clipped to the die."""
    size, step = microns(WINDOW), microns(TILE)
    starts_x = sorted(set(range(die.left, die.right - size + 1, step)) | {max(die.right - size, die.left)})
    starts_y = sorted(set(range(die.bottom, die.top - size + 1, step)) | {max(die.top - size, die.bottom)})
    boxes = [db.Box(x, y, x + size, y + size) & die for x in starts_x for y in starts_y]
    boxes.append(db.Box(starts_x[-1], starts_y[-1] + step, starts_x[-1] + size, starts_y[-1] + step + size) & die)
    return [box for box in boxes if not box.empty() and box.area() > 0]


def split_by_tile(shapes, die, name):
    """Fill shapes by 400 um tile, each shape going with the tile that holds
    the lower left of its grid cell, so two shapes of one cell never part."""
    pitch = microns(FILL[name]["tile"] + FILL[name]["gap"])
    tiles = {}
    for box in shapes.each():
        box = box.bbox()
        corner_x = box.left - (box.left - die.left) % pitch
        corner_y = box.bottom - (box.bottom - die.bottom) % pitch
        key = ((corner_x - die.left) // microns(TILE), (corner_y - die.bottom) // microns(TILE))
        tiles.setdefault(key, db.Region()).insert(box)
    return tiles


def metal_fill(layout, name, targets):
    """Fill of one metal layer with the widest keep-out that each tile allows."""
    die = layout.die
    area = db.Region(die)
    drawn = layout.drawn(name)
    boxes = windows(die)
    drawn_in = [drawn.area(box) for box in boxes]
    runs = {}
    levels = {}
    window_target = targets["window"] + WINDOW_MARGIN / 100
    global_target = targets["global"] + GLOBAL_MARGIN / 100

    def run(level):
        if level not in runs:
            runs[level] = split_by_tile(fill_area(layout, name, area, space=METAL_KEEP_OUTS[level]), die, name)
        return runs[level]

    def tile_fill(key):
        return run(levels.get(key, 0)).get(key, db.Region())

    areas = {}

    def fill_area_in(key, index):
        entry = (key, levels.get(key, 0), index)
        if entry not in areas:
            box = boxes[index] if index is not None else die
            areas[entry] = tile_fill(key).area(box) if tile_box(key, die).overlaps(box) else 0
        return areas[entry]

    keys = sorted({(x, y) for x in range((die.width() - 1) // microns(TILE) + 1)
                   for y in range((die.height() - 1) // microns(TILE) + 1)})
    while True:
        ratios = [(drawn_in[i] + sum(fill_area_in(key, i) for key in keys)) / boxes[i].area()
                  for i in range(len(boxes))]
        total = (drawn.area() + sum(fill_area_in(key, None) for key in keys)) / die.area()
        short = sorted((ratio, i) for i, ratio in enumerate(ratios) if ratio < window_target)
        groups = [[key for key in keys if tile_box(key, die).overlaps(boxes[i])] for _, i in short]
        if total < global_target:
            groups.append(keys)

        # The lowest window whose tiles can still go down to a narrower keep-out
        lower = next((found for found in ([key for key in group if levels.get(key, 0) + 1 < len(METAL_KEEP_OUTS)]
                                          for group in groups) if found), None)
        if not lower:
            break
        # Lower the emptiest tile first
        key = min(lower, key=lambda key: ((drawn.area(tile_box(key, die)) + tile_fill(key).area())
                                          / tile_box(key, die).area(), key))
        levels[key] = levels.get(key, 0) + 1

    shapes = db.Region()
    for key in keys:
        shapes += tile_fill(key)
    used = {space: sum(1 for key in keys if METAL_KEEP_OUTS[levels.get(key, 0)] == space) for space in METAL_KEEP_OUTS}
    note = ", ".join(f"{count} at {space} um" for space, count in used.items() if count)
    return shapes, f"keep-out by tile {note}, worst window {100 * min(ratios):.2f} %"


def tile_box(key, die):
    left = die.left + key[0] * microns(TILE)
    bottom = die.bottom + key[1] * microns(TILE)
    return db.Box(left, bottom, left + microns(TILE), bottom + microns(TILE)) & die


def kit_targets(path):
    """Minimum density of each layer, globally and per window, from the kit."""
    with open(path) as handle:
        rules = json.load(handle)["drc_rules"]
    targets = {"Activ": {"global": rules["AFil_g"], "window": rules["AFil_g2"]},
               "GatPoly": {"global": rules["GFil_g"], "window": 0.0},
               "Metal1": {"global": rules["M1_j"], "window": rules["MFil_h"]},
               "TopMetal1": {"global": rules["TM1_c"], "window": 0.0},
               "TopMetal2": {"global": rules["TM2_c"], "window": 0.0}}
    for metal in METALS[1:]:
        targets[metal] = {"global": rules["Mn_j"], "window": rules["MFil_h"]}
    return {name: {kind: float(value) for kind, value in limits.items()} for name, limits in targets.items()}


def make_fill(job):
    """Fill of one group of layers, in a process of its own."""
    args, names = job
    layout = Layout(args.gds, args.def_file, args.tech_lef, args.cell_lefs, args.macro_lefs)
    targets = kit_targets(args.rules)
    results = []
    made = {}
    for name in names:
        begin = time.time()
        note = ""
        if name in METALS:
            shapes, note = metal_fill(layout, name, targets[name])
        elif name == "GatPoly":
            # GatPoly fill keeps the Activ fill's distance from drawn Activ, so it never forms a gate
            shapes = fill_area(layout, name, db.Region(layout.die),
                               kept=made.get("Activ", db.Region()).sized(microns(1.1 - FILL["GatPoly"]["gap"])))
        else:
            shapes = fill_area(layout, name, db.Region(layout.die))
        made[name] = shapes
        results.append((name, [(box.left, box.bottom, box.right, box.top) for box in (s.bbox() for s in shapes.each())],
                        time.time() - begin, note))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lefs", nargs="+", required=True)
    parser.add_argument("--macro-lefs", nargs="+", required=True)
    parser.add_argument("--rules", required=True, help="the kit's rule values (json)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--fault", choices=("spacing", "macro"),
                        help="one fill shape under the space rule, or one over a macro")
    args = parser.parse_args()

    start = time.time()
    layout = Layout(args.gds, args.def_file, args.tech_lef, args.cell_lefs, args.macro_lefs)
    print(f"fill: {args.gds}, {layout.macros.count()} macros, {layout.openings.count()} pin openings")

    # Metal1 takes longest, so it starts first
    groups = [["Metal1"], ["Activ", "GatPoly"], ["Metal2"], ["Metal3"], ["Metal4"], ["Metal5"],
              ["TopMetal1"], ["TopMetal2"]]
    with multiprocessing.Pool(min(args.threads, len(groups))) as pool:
        finished = pool.map(make_fill, [(args, group) for group in groups], chunksize=1)

    for name, boxes, seconds, note in (result for group in finished for result in group):
        shapes = layout.top.shapes(layout.fill_layer(name))
        for box in boxes:
            shapes.insert(db.Box(*box))
        added = sum((right - left) * (top - bottom) for left, bottom, right, top in boxes)
        print(f"fill: {name:9s} {len(boxes):7d} shapes, {100 * added / layout.die.area():5.2f} % of the die "
              f"in {seconds:.0f} s" + (f", {note}" if note else ""))

    # Fault switches for the fill check
    if args.fault == "spacing":
        shapes = layout.top.shapes(layout.fill_layer("Metal2"))
        box = next(iter(shapes.each())).bbox()
        shapes.insert(db.Box(box.right + microns(0.2), box.bottom, box.right + microns(1.2), box.bottom + microns(1.0)))
        print(f"fill: fault, a Metal2 fill shape 0.2 um beside the one at {microns_box(box)}")
    elif args.fault == "macro":
        box = next(iter(layout.macros.each())).bbox()
        center = box.center()
        layout.top.shapes(layout.fill_layer("Metal3")).insert(db.Box(center.x, center.y, center.x + 2000, center.y + 2000))
        print(f"fill: fault, a Metal3 fill shape over the macro at {microns_box(box)}")

    layout.write(args.out)
    print(f"fill: {args.out} written in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
