"""The hand-off LEF against the GDS and the DEF: every pin's name, layer and
place against the GDS pin shapes and labels, and the outline against the die."""

import argparse
import re
import sys
from collections import defaultdict

import klayout.db as db

failures = 0


def verdict(ok, item, text):
    global failures
    failures += not ok
    print(f"{'PASS' if ok else 'FAIL'} {item}: {text}")


def read_lef(path):
    size = origin = None
    pins = {}
    obstructions = defaultdict(list)
    pin = layer = None
    in_obs = False
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"use": "SIGNAL", "shapes": []}
            elif pin and words[:2] == ["END", pin]:
                pin = None
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                pins[pin]["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
            elif words[0] == "OBS":
                pin = None
                in_obs = True
            elif in_obs and words[0] == "RECT":
                obstructions[layer].append(tuple(float(value) for value in words[1:5]))
            elif in_obs and words[0] == "POLYGON":
                sys.exit(f"{path}: polygons are not read")
    return size, origin or (0.0, 0.0), pins, obstructions


def read_layer_map(path):
    """GDS layer and datatype of each LEF layer's drawn metal, pin shapes and labels, and of the die."""
    drawn = {}
    shapes = {}
    labels = {}
    die = None
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if len(words) != 4:
                continue
            name, purposes, layer, datatype = words
            number = (int(layer), int(datatype))
            if name == "NAME" and purposes.endswith("/PIN"):
                labels[purposes.split("/")[0]] = number
            elif name == "DIEAREA":
                die = number
            elif "PIN" in purposes.split(",") and "NET" not in purposes.split(","):
                shapes[name] = number
            elif "NET" in purposes.split(","):
                drawn[name] = number
    return drawn, shapes, labels, die


def die_area(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                return tuple(int(value) for value in match.groups())
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
                if units != 1000:
                    sys.exit(f"{path}: {units} units a micron, 1000 expected")
    sys.exit(f"{path}: no rectangular DIEAREA")


parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--map", required=True, help="the platform's LEF and DEF to GDS layer map")
parser.add_argument("--fault", choices=["shift", "layer", "outline", "obstruction"],
                    help="move the first signal pin by a track, put it on another layer, widen the outline, "
                         "or drop the largest obstruction")
args = parser.parse_args()

size, origin, pins, obstructions = read_lef(args.lef)
drawn_layers, shape_layers, label_layers, die_layer = read_layer_map(args.map)
if size is None or not pins:
    sys.exit(f"{args.lef}: no SIZE or no pins")
signal = sorted(name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND"))
first = pins[signal[0]]
if args.fault == "shift":
    layer, box = first["shapes"][0]
    first["shapes"][0] = (layer, (box[0], box[1] + 0.42, box[2], box[3] + 0.42))
elif args.fault == "layer":
    layer, box = first["shapes"][0]
    first["shapes"][0] = ("Metal4" if layer != "Metal4" else "Metal3", box)
elif args.fault == "outline":
    size = (size[0] + 0.48, size[1])
elif args.fault == "obstruction":
    largest = max(((layer, box) for layer, boxes in obstructions.items() for box in boxes),
                  key=lambda item: (item[1][2] - item[1][0]) * (item[1][3] - item[1][1]))
    obstructions[largest[0]].remove(largest[1])
if args.fault in ("shift", "layer"):
    print(f"fault {args.fault} on pin {signal[0]}")
elif args.fault:
    print(f"fault {args.fault}")

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
dbu = layout.dbu


def micron_box(box):
    return db.Box(*(round(value / dbu) for value in box))


def to_region(boxes):
    region = db.Region()
    for box in boxes:
        region.insert(micron_box(box))
    return region


# Outline: LEF size at the origin, DEF die area, GDS die boundary
lef_box = db.Box(round(-origin[0] / dbu), round(-origin[1] / dbu),
                 round((size[0] - origin[0]) / dbu), round((size[1] - origin[1]) / dbu))
die = db.Box(*die_area(args.def_file))
verdict(lef_box == die, "outline", f"LEF {size[0]} x {size[1]} um at {origin}, DEF die {die.width() * dbu} x {die.height() * dbu} um")
boundary = db.Region(top.begin_shapes_rec(layout.layer(*die_layer))) if die_layer else db.Region()
verdict(not boundary.is_empty() and boundary.bbox() == lef_box, "outline",
        f"GDS die boundary on {die_layer}: {boundary.bbox()} against the LEF's {lef_box}")
verdict(lef_box + top.bbox() == lef_box, "outline", f"GDS content {top.bbox()} lies inside the LEF outline")

# GDS pin shapes and labels, by LEF layer
gds_shapes = {}
gds_labels = defaultdict(list)
for name, number in shape_layers.items():
    gds_shapes[name] = db.Region(top.shapes(layout.layer(*number)))
for name, number in label_layers.items():
    for shape in top.shapes(layout.layer(*number)).each(db.Shapes.STexts):
        text = shape.text
        gds_labels[text.string].append((name, db.Point(text.x, text.y)))

# Every LEF pin shape is a GDS pin shape with the pin's label on it
found = 0
for name in sorted(pins):
    pin = pins[name]
    labels = gds_labels.get(name, [])
    for layer, box in pin["shapes"]:
        rect = micron_box(box)
        drawn = gds_shapes.get(layer, db.Region()).interacting(db.Region(rect))
        exact = any(polygon.bbox() == rect for polygon in drawn.each())
        labelled = any(label_layer == layer and rect.contains(point) for label_layer, point in labels)
        if exact and labelled:
            found += 1
        else:
            verdict(False, f"pin {name}", f"{layer} {box}: GDS pin shape {'equal' if exact else 'missing'}, "
                    f"label {'on it' if labelled else 'missing'} (labels: {[(l, (p.x * dbu, p.y * dbu)) for l, p in labels]})")
total = sum(len(pin["shapes"]) for pin in pins.values())
verdict(found == total, "pins", f"{found} of {total} LEF pin shapes drawn and labelled alike in the GDS")

# Every GDS label names a LEF pin with a shape under it on its layer
strays = []
for text, places in gds_labels.items():
    for layer, point in places:
        shapes = pins.get(text, {"shapes": []})["shapes"]
        if not any(shape_layer == layer and micron_box(box).contains(point) for shape_layer, box in shapes):
            strays.append(f"{text} on {layer} at ({point.x * dbu}, {point.y * dbu})")
verdict(not strays, "labels", f"{sum(map(len, gds_labels.values()))} GDS labels, {len(strays)} without a LEF pin"
        + (f", such as {strays[0]}" if strays else ""))

# Signal pins on the die edge, supply pins at three TopMetal2 taps per rail and edge
off_edge = [name for name in signal if not all(
    box[0] <= 0 or box[1] <= 0 or box[2] >= size[0] or box[3] >= size[1] for _, box in pins[name]["shapes"])]
verdict(not off_edge, "edges", f"{len(signal) - len(off_edge)} of {len(signal)} signal pins touch the die edge"
        + (f", not {off_edge[0]}" if off_edge else ""))
for name, pin in sorted(pins.items()):
    if pin["use"] not in ("POWER", "GROUND"):
        continue
    layers = {layer for layer, _ in pin["shapes"]}
    north = sum(box[1] > size[1] / 2 for _, box in pin["shapes"])
    south = len(pin["shapes"]) - north
    verdict(layers == {"TopMetal2"} and north == 3 and south == 3, f"supply {name}",
            f"{north} taps north, {south} south on {', '.join(sorted(layers))} (3 and 3 on TopMetal2)")

# Every drawn shape of each routing layer lies under the layer's obstructions,
# or beside one of its pins, which the abstract cuts free by the layer's
# spacing (2 um at most). Each cell counts with its outline on the layer.
for layer, number in drawn_layers.items():
    if layer not in obstructions and not any(shape_layer == layer for pin in pins.values()
                                             for shape_layer, _ in pin["shapes"]):
        continue
    index = layout.layer(*number)
    drawn = db.Region(top.shapes(index))
    for instance in top.each_inst():
        box = instance.bbox(index)
        if not box.empty():
            drawn.insert(box)
    free = to_region(obstructions.get(layer, []))
    free += to_region([box for pin in pins.values() for shape_layer, box in pin["shapes"]
                       if shape_layer == layer]).sized(round(2.0 / dbu))
    uncovered = drawn - free
    verdict(uncovered.is_empty(), f"obstructions {layer}",
            f"{drawn.count()} drawn shapes and cell outlines, {uncovered.count()} outside the obstructions"
            + (f", such as {uncovered.bbox()}" if not uncovered.is_empty() else ""))

print(f"{'FAIL' if failures else 'PASS'} lef-gds: {failures} failures")
sys.exit(1 if failures else 0)
