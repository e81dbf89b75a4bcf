"""The hand-off LEF against the GDS and the DEF: every pin's name, layer and
place against the GDS pin shapes and labels, the outline against the die, the
cover of the signal layers against the drawn metal and the pins' access, and
the antenna figures of each pin against its routed net."""

import argparse
import heapq
import os
import re
import sys
from collections import defaultdict

import klayout.db as db

failures = 0
GRID_LAYERS = ("TopMetal1", "TopMetal2")
FILL_DATATYPE = 22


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
                pins[pin] = {"use": "SIGNAL", "shapes": [], "gate": {}, "diff": {}, "unlayered": 0}
            elif pin and words[:2] == ["END", pin]:
                pin = None
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                kind = "gate" if words[0] == "ANTENNAGATEAREA" else "diff"
                if words[2:3] == ["LAYER"]:
                    pins[pin][kind][words[3]] = float(words[1])
                else:
                    pins[pin]["unlayered"] += 1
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


def read_stack(path):
    """Routing and cut layers from Metal1 up, with wire widths and spacing
    tables, and the shapes of every via in um."""
    order = []
    widths = {}
    tables = {}
    vias = {}
    current = via = None
    with open(path) as lef:
        for line in lef:
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            key = words[0].upper()
            if key == "LAYER" and len(words) == 2 and via is None:
                current = words[1]
            elif key == "TYPE" and current and words[1] in ("ROUTING", "CUT"):
                order.append(current)
            elif key == "WIDTH" and current and current not in widths and len(words) == 2:
                widths[current] = float(words[1])
            elif key == "PARALLELRUNLENGTH" and current:
                tables[current] = {"runs": [float(value) for value in words[1:]], "rows": []}
            elif key == "WIDTH" and current in tables and len(words) > 2:
                tables[current]["rows"].append([float(value) for value in words[2:]])
            elif key == "SPACING" and current and current not in tables and len(words) == 2:
                tables[current] = {"runs": [0.0], "rows": [[float(words[1])]]}
            elif key == "END" and len(words) == 2 and words[1] in (current, via):
                current = via = None
            elif key == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
                current = None
            elif via and key == "LAYER":
                via_layer = words[1]
            elif via and key == "RECT":
                vias[via].append((via_layer, tuple(float(value) for value in words[1:5])))
    while order and order[0] != "Metal1":
        order.pop(0)
    return order, widths, tables, vias


def read_cell_terminals(paths):
    """Each cell's size, and for every pin with a gate or diffusion area its
    largest such areas and its shapes."""
    sizes = {}
    terminals = {}
    for path in paths:
        macro = pin = layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split("#", 1)[0].replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif words[0] == "SIZE" and macro and pin is None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    terminals[(macro, pin)] = {"gate": 0.0, "diff": 0.0, "shapes": []}
                elif words[0] == "END" and words[1:] == [pin]:
                    pin = None
                elif pin and words[0] == "LAYER":
                    layer = words[1]
                elif pin and words[0] == "RECT":
                    terminals[(macro, pin)]["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
                elif pin and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                    kind = "gate" if words[0] == "ANTENNAGATEAREA" else "diff"
                    entry = terminals[(macro, pin)]
                    entry[kind] = max(entry[kind], float(words[1]))
    return sizes, {key: entry for key, entry in terminals.items() if entry["gate"] or entry["diff"]}


def access_spacing(table, depth):
    """Spacing that a wire needs from a cover wider than every row of the
    layer's spacing table, along which it runs for the pin's depth plus that
    spacing."""
    widest = table["rows"][-1]
    spacing = widest[0]
    while True:
        column = max(index for index, run in enumerate(table["runs"]) if index == 0 or depth + spacing > run)
        if widest[column] <= spacing:
            return spacing
        spacing = widest[column]


def place_box(box, orientation, x, y, width, height):
    """A cell's box in um placed at (x, y) um with a DEF orientation."""
    left, bottom, right, top = box
    if orientation == "N":
        return (x + left, y + bottom, x + right, y + top)
    if orientation == "S":
        return (x + width - right, y + height - top, x + width - left, y + height - bottom)
    if orientation == "FN":
        return (x + width - right, y + bottom, x + width - left, y + top)
    if orientation == "FS":
        return (x + left, y + height - top, x + right, y + height - bottom)
    sys.exit(f"orientation {orientation} is not read")


def port_nets(path):
    """Placements of the components, wire widths of the non-default rules in
    um, and the routing of every net that has a port, as word lists."""
    components = {}
    rules = defaultdict(dict)
    nets = []
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith(("COMPONENTS ", "NETS ", "NONDEFAULTRULES ")):
                    section = line.split()[0]
                continue
            if line.startswith("END " + section):
                section = None
                continue
            statement.extend(line.split())
            if statement[-1:] != [";"]:
                continue
            if section == "COMPONENTS":
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(statement))
                if match:
                    components[statement[1]] = (statement[2], int(match[1]) / 1000, int(match[2]) / 1000, match[3])
            elif section == "NONDEFAULTRULES":
                for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", " ".join(statement)):
                    rules[statement[1]][layer] = int(width) / 1000
            elif "PIN" in statement[:statement.index("+") if "+" in statement else len(statement)]:
                nets.append(statement)
            statement = []
    return components, rules, nets


def net_graph(words, order, widths, vias, rule_widths):
    """The routed shapes of a net as nodes (stack index, box in um)."""
    nodes = []
    links = []
    layer = None
    point = None
    index = next((index for index, word in enumerate(words) if word in ("ROUTED", "FIXED", "COVER")), len(words))
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer = words[index + 1]
            point = None
            index += 2
        elif word == "(":
            x = point[0] if words[index + 1] == "*" else int(words[index + 1]) / 1000
            y = point[1] if words[index + 2] == "*" else int(words[index + 2]) / 1000
            close = words.index(")", index)
            half = rule_widths.get(layer, widths[layer]) / 2
            extension = int(words[index + 3]) / 1000 if close == index + 4 else half
            if point is None:
                point = (x, y)
            else:
                grow_x = extension if point[1] == y else half
                grow_y = extension if point[0] == x else half
                nodes.append((order.index(layer), (min(point[0], x) - grow_x, min(point[1], y) - grow_y,
                                                    max(point[0], x) + grow_x, max(point[1], y) + grow_y)))
                point = (x, y)
            index = close + 1
        elif word == "RECT":
            values = [int(value) / 1000 for value in words[index + 2:index + 6]]
            nodes.append((order.index(layer), (point[0] + values[0], point[1] + values[1],
                                                point[0] + values[2], point[1] + values[3])))
            index += 7
        elif word in vias:
            first = len(nodes)
            for via_layer, box in vias[word]:
                nodes.append((order.index(via_layer), (point[0] + box[0], point[1] + box[1],
                                                        point[0] + box[2], point[1] + box[3])))
            links.extend((first, other) for other in range(first + 1, len(nodes)))
            layer = next(via_layer for via_layer, _ in vias[word]
                         if via_layer != layer and order.index(via_layer) % 2 == 0)
            index += 1
        elif word in ("+", ";"):
            break
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif word in ("TAPER", "VIRTUAL"):
            index += 1
        else:
            sys.exit(f"unread word {word} in the routing of a net")
    return nodes, links


def overlap(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def joining_levels(nodes, links, start):
    """For every node, the lowest top layer through which it joins the start
    nodes, as a stack index (a bottleneck shortest path)."""
    neighbours = defaultdict(set)
    for first, second in links:
        neighbours[first].add(second)
        neighbours[second].add(first)
    by_level = defaultdict(list)
    for number, (level, _) in enumerate(nodes):
        by_level[level].append(number)
    for level, members in by_level.items():
        for position, first in enumerate(members):
            for second in members[position + 1:]:
                if overlap(nodes[first][1], nodes[second][1]):
                    neighbours[first].add(second)
                    neighbours[second].add(first)
        # A cut joins the metal below and above it
        if level % 2 == 1:
            for cut in members:
                for metal in by_level.get(level - 1, []) + by_level.get(level + 1, []):
                    if overlap(nodes[cut][1], nodes[metal][1]):
                        neighbours[cut].add(metal)
                        neighbours[metal].add(cut)
    best = {}
    queue = [(nodes[number][0], number) for number in start]
    while queue:
        level, number = heapq.heappop(queue)
        if number in best:
            continue
        best[number] = level
        for other in neighbours[number]:
            if other not in best:
                heapq.heappush(queue, (max(level, nodes[other][0]), other))
    return best


parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--map", required=True, help="the platform's LEF and DEF to GDS layer map")
parser.add_argument("--tech-lef", default=os.environ.get("TECH_LEF"), help="default $TECH_LEF")
parser.add_argument("--cell-lefs", nargs="+", default=" ".join(
    os.environ.get(name, "") for name in ("SC_LEF", "ADDITIONAL_LEFS")).split(),
                    help="LEFs of the cells and macros, default $SC_LEF $ADDITIONAL_LEFS")
parser.add_argument("--fault", choices=["shift", "layer", "outline", "obstruction", "uncover", "cover-pin",
                                        "antenna-area", "antenna-layer"],
                    help="move the first signal pin by a track, put it on another layer, widen the outline, "
                         "drop the largest obstruction, open the Metal3 cover over the wire nearest the middle, "
                         "cover the first signal pin, raise the first input's lowest gate area by 10%%, "
                         "or move that figure a metal layer up")
args = parser.parse_args()
if not args.tech_lef or not args.cell_lefs:
    sys.exit("the technology LEF and the cell LEFs are needed (--tech-lef, --cell-lefs)")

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
    print(f"fault obstruction: {largest[0]} {' '.join(f'{value:g}' for value in largest[1])} dropped")
elif args.fault == "cover-pin":
    obstructions[first["shapes"][0][0]].append(first["shapes"][0][1])
if args.fault in ("shift", "layer", "cover-pin"):
    print(f"fault {args.fault} on pin {signal[0]}")
elif args.fault == "outline":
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

def drawn_region(layer):
    """Drawn metal and fill of a layer, each cell with its outline on the layer."""
    index = layout.layer(*drawn_layers[layer])
    drawn = db.Region(top.shapes(index))
    drawn += db.Region(top.shapes(layout.layer(drawn_layers[layer][0], FILL_DATATYPE)))
    for instance in top.each_inst():
        box = instance.bbox(index)
        if not box.empty():
            drawn.insert(box)
    return drawn


def access_box(box, table):
    """A pin's shape and its strip to the edge that it touches, widened by the
    access spacing, inside the outline. None for a pin off the edge."""
    rect = micron_box(box)
    if rect.left <= lef_box.left:
        rect.left, depth = lef_box.left, rect.right - lef_box.left
    elif rect.right >= lef_box.right:
        rect.right, depth = lef_box.right, lef_box.right - rect.left
    elif rect.bottom <= lef_box.bottom:
        rect.bottom, depth = lef_box.bottom, rect.top - lef_box.bottom
    elif rect.top >= lef_box.top:
        rect.top, depth = lef_box.top, lef_box.top - rect.bottom
    else:
        return None, 0
    spacing = round(access_spacing(table, depth * dbu) / dbu)
    return rect.enlarged(spacing, spacing) & lef_box, spacing


# The signal layers are covered whole but for the access of their signal
# pins: the pin and its strip to the edge, widened by the spacing that a wire
# of the chip needs from the cover at that run (the last row of the layer's
# spacing table, since the cover is wider than every row).
stack, wire_widths, spacing_tables, via_shapes = read_stack(args.tech_lef)
cover_layers = [layer for layer in stack[::2] if layer not in GRID_LAYERS]
covers = {layer: to_region(obstructions.get(layer, [])) for layer in cover_layers}
accesses = defaultdict(list)
access_spacings = set()
for name in signal:
    for layer, box in pins[name]["shapes"]:
        if layer in cover_layers:
            access, spacing = access_box(box, spacing_tables[layer])
            accesses[layer].append((name, micron_box(box), access))
            if access:
                access_spacings.add(spacing * dbu)

if args.fault == "uncover":
    layer = cover_layers[len(cover_layers) // 2]
    middle = db.Box(lef_box.center(), lef_box.center()).enlarged(round(10 / dbu), round(10 / dbu))
    wires = db.Region(top.shapes(layout.layer(*drawn_layers[layer])))
    wires.merged_semantics = False
    wires = wires.interacting(db.Region(middle))
    if wires.is_empty():
        sys.exit(f"fault uncover: no {layer} wire within 10 um of the middle")
    opened = min((polygon.bbox() for polygon in wires.each()), key=lambda box: (box.left, box.bottom))
    covers[layer] -= db.Region(opened)
    print(f"fault uncover: {layer} opened over the wire at {opened}")

# Every drawn shape lies under the cover or a pin of its layer. The block's own
# wire leaves each pin through the spacing of its access, so metal that touches
# the pin may lie there, and nothing else.
for layer in cover_layers:
    drawn = drawn_region(layer)
    pin_region = to_region([box for pin in pins.values() for shape_layer, box in pin["shapes"]
                            if shape_layer == layer])
    open_region = db.Region([access for _, _, access in accesses[layer] if access])
    near = drawn & open_region
    own = db.Region()
    for _, rect, access in accesses[layer]:
        if access:
            own += (near & db.Region(access)).merged().interacting(db.Region(rect))
    uncovered = drawn - covers[layer] - pin_region - own
    verdict(uncovered.is_empty(), f"cover {layer}",
            f"{drawn.count()} drawn shapes and cell outlines, {uncovered.count()} outside the cover and the pins, "
            f"{(own - pin_region).area() * dbu * dbu:.3f} um2 of the pins' own wires in their access"
            + (f", such as {uncovered.bbox()}" if not uncovered.is_empty() else ""))
    beyond = db.Region(lef_box) - covers[layer] - open_region
    verdict(beyond.is_empty(), f"openings {layer}", f"{beyond.area() * dbu * dbu:.3f} um2 open beyond the access "
            f"of {len(accesses[layer])} pins" + (f", such as {beyond.bbox()}" if not beyond.is_empty() else ""))

# Every signal pin is reached from its edge without crossing the cover
blocked = [name for layer, entries in accesses.items() for name, _, access in entries
           if access is None or not (covers[layer] & db.Region(access)).is_empty()]
shapes = sum(len(entries) for entries in accesses.values())
verdict(not blocked, "pin access", f"{shapes - len(blocked)} of {shapes} signal pin shapes open from their edge, "
        f"{' '.join(f'{value:g}' for value in sorted(access_spacings))} um around"
        + (f", not {blocked[0]}" if blocked else ""))

# The grid layers are covered whole but for the supply taps, which the
# abstract cuts free by the layer's spacing (2 um at most): every drawn shape
# lies under the cover or within that spacing of a tap, and nothing further
# from a tap is left open.
for layer in drawn_layers:
    if layer in cover_layers or layer not in obstructions and not any(
            shape_layer == layer for pin in pins.values() for shape_layer, _ in pin["shapes"]):
        continue
    drawn = drawn_region(layer)
    cover = to_region(obstructions.get(layer, []))
    taps = to_region([box for pin in pins.values() for shape_layer, box in pin["shapes"] if shape_layer == layer])
    uncovered = drawn - cover - taps.sized(round(2.0 / dbu))
    verdict(uncovered.is_empty(), f"obstructions {layer}",
            f"{drawn.count()} drawn shapes, fill and cell outlines, {uncovered.count()} outside the obstructions"
            + (f", such as {uncovered.bbox()}" if not uncovered.is_empty() else ""))
    beyond = db.Region(lef_box) - cover - taps.sized(round(2.0 / dbu))
    verdict(beyond.is_empty(), f"openings {layer}", f"{beyond.area() * dbu * dbu:.3f} um2 open beyond "
            f"{taps.count()} supply taps" + (f", such as {beyond.bbox()}" if not beyond.is_empty() else ""))

# Antenna figures of every signal pin, recomputed from its routed net
cell_sizes, cell_terminals = read_cell_terminals(args.cell_lefs)
components, rules, nets = port_nets(args.def_file)
first_input = next((name for name in signal if pins[name]["gate"]), None)
if args.fault in ("antenna-area", "antenna-layer") and first_input is None:
    sys.exit(f"fault {args.fault}: no pin has a gate area by layer")
if args.fault == "antenna-area":
    layer = min(pins[first_input]["gate"], key=stack.index)
    pins[first_input]["gate"][layer] *= 1.1
    print(f"fault {args.fault} on pin {first_input}, {layer}")
elif args.fault == "antenna-layer":
    layer = min(pins[first_input]["gate"], key=stack.index)
    pins[first_input]["gate"][stack[stack.index(layer) + 2]] = pins[first_input]["gate"].pop(layer)
    print(f"fault {args.fault} on pin {first_input}, {layer} to {stack[stack.index(layer) + 2]}")

expected = {}
unjoined = []
for words in nets:
    head = words[:words.index("+")] if "+" in words else words
    ends = [(head[index + 1], head[index + 2]) for index, word in enumerate(head) if word == "("]
    rule = words[words.index("NONDEFAULTRULE") + 1] if "NONDEFAULTRULE" in words else None
    nodes, links = net_graph(words, stack, wire_widths, via_shapes, rules.get(rule, {}))
    ports = {}
    for owner, name in ends:
        if owner == "PIN":
            if name not in pins:
                sys.exit(f"port {name} of the DEF is not a pin of the LEF")
            ports[name] = list(range(len(nodes), len(nodes) + len(pins[name]["shapes"])))
            nodes.extend((stack.index(layer), box) for layer, box in pins[name]["shapes"])
    terminals = []
    for owner, name in ends:
        master, x, y, orientation = components.get(owner, (None,) * 4)
        if owner == "PIN" or (master, name) not in cell_terminals:
            continue
        entry = cell_terminals[(master, name)]
        width, height = cell_sizes[master]
        numbers = list(range(len(nodes), len(nodes) + len(entry["shapes"])))
        nodes.extend((stack.index(layer), place_box(box, orientation, x, y, width, height))
                     for layer, box in entry["shapes"])
        terminals.append((f"{owner}/{name}", entry, numbers))
    for port, start in ports.items():
        best = joining_levels(nodes, links, start)
        pin_level = nodes[start[0]][0]
        listed = sorted({level for number, (level, _) in enumerate(nodes)
                         if best.get(number) == level and level >= pin_level})
        joined = []
        for name, entry, numbers in terminals:
            reached = [best[number] for number in numbers if number in best]
            if reached:
                joined.append((max(min(reached), pin_level), entry))
            else:
                unjoined.append(f"{name} of {port}")
        expected[port] = {kind: {stack[level]: total for level in listed if (total := sum(
            entry[kind] for joined_level, entry in joined if joined_level <= level)) > 0} for kind in ("gate", "diff")}

# Each figure is written to four decimals
verdict(not unjoined, "antenna nets", f"{len(unjoined)} cell pins of port nets not joined to their port"
        + (f", such as {unjoined[0]}" if unjoined else ""))
unlayered = [name for name in signal if pins[name]["unlayered"]]
verdict(not unlayered, "antenna layers", f"{len(unlayered)} pins with a gate or diffusion area without a layer"
        + (f", such as {unlayered[0]}" if unlayered else ""))
missing = [name for name in signal if name not in expected]
verdict(not missing, "antenna nets", f"{len(signal) - len(missing)} of {len(signal)} signal pins have a routed net"
        + (f", not {missing[0]}" if missing else ""))
for kind, statement in (("gate", "ANTENNAGATEAREA"), ("diff", "ANTENNADIFFAREA")):
    wrong = []
    for name in signal:
        stated = pins[name][kind]
        wanted = expected.get(name, {}).get(kind, {})
        if stated.keys() != wanted.keys() or any(
                abs(stated[layer] - wanted[layer]) > max(1e-4, 1e-3 * wanted[layer]) for layer in wanted):
            wrong.append(name)
            if len(wrong) <= 5:
                print(f"  {name} {statement}: LEF "
                      + (", ".join(f"{layer} {value:.4f}" for layer, value in stated.items()) or "none")
                      + ", layout " + (", ".join(f"{layer} {value:.4f}" for layer, value in wanted.items()) or "none"))
    figures = sum(len(pins[name][kind]) for name in signal)
    verdict(not wrong, f"antenna {kind}", f"{figures} {statement} figures on {sum(bool(pins[name][kind]) for name in signal)} "
            f"pins, {len(wrong)} pins unlike the routed layout" + (f", such as {wrong[0]}" if wrong else ""))

print(f"{'FAIL' if failures else 'PASS'} lef-gds: {failures} failures")
sys.exit(1 if failures else 0)
