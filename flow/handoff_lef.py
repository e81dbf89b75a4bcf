"""LEF abstract of the hand-off: the router's abstract with every routing layer
covered whole but for each pin's access (the supply taps on the grid layers),
and antenna figures of every signal pin from the final DEF."""

import argparse
import re
import sys
from collections import defaultdict

import klayout.db as db

GRID_LAYERS = ("TopMetal1", "TopMetal2")


def lef_statements(path):
    """The LEF's lines, each split into words, with comments dropped."""
    with open(path) as lef:
        for line in lef:
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if words:
                yield words


def read_technology(path):
    """Routing layers with width, spacing and spacing table, cut layers, and
    vias by name."""
    layers = {}
    vias = {}
    block = None
    layer = None
    for words in lef_statements(path):
        key = words[0].upper()
        if block is None and key in ("PROPERTYDEFINITIONS", "UNITS"):
            block = ("other", words[0])
        elif block is None and key in ("VIARULE", "SITE", "NONDEFAULTRULE", "MACRO"):
            block = ("other", words[1])
        elif block is None and key == "LAYER" and len(words) >= 2:
            block = ("layer", words[1])
            layers[words[1]] = {"type": None, "width": None, "spacing": None, "runs": [], "table": []}
        elif block is None and key == "VIA" and len(words) >= 2:
            block = ("via", words[1])
            vias[words[1]] = []
        elif block and key == "END" and len(words) >= 2 and words[1] == block[1]:
            block = None
        elif block and block[0] == "layer":
            entry = layers[block[1]]
            if key == "TYPE":
                entry["type"] = words[1].upper()
            elif key == "WIDTH" and entry["width"] is None and len(words) == 3:
                entry["width"] = float(words[1])
            elif key == "SPACING" and entry["spacing"] is None:
                entry["spacing"] = float(words[1])
            elif key == "PARALLELRUNLENGTH":
                entry["runs"] = [float(value) for value in words[1:] if value != ";"]
            elif key == "WIDTH" and entry["runs"] and len(words) > 3:
                entry["table"].append([float(value) for value in words[2:] if value != ";"])
        elif block and block[0] == "via":
            if key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                vias[block[1]].append((layer, tuple(float(value) for value in words[1:5])))
    return layers, vias


def read_cell_pins(paths):
    """Gate and diffusion area in um2 and shapes of every cell pin that has an
    area, and the size of each cell."""
    areas = {}
    shapes = defaultdict(list)
    sizes = {}
    for path in paths:
        macro = pin = layer = None
        for words in lef_statements(path):
            key = words[0].upper()
            if key == "MACRO":
                macro = words[1]
            elif key == "SIZE" and macro and not pin:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif key == "PIN" and macro:
                pin = words[1]
            elif key == "END" and pin and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and key == "LAYER":
                layer = words[1]
            elif pin and key == "RECT":
                shapes[(macro, pin)].append((layer, tuple(float(value) for value in words[1:5])))
            elif pin and key in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                kind = "gate" if key == "ANTENNAGATEAREA" else "diff"
                entry = areas.setdefault((macro, pin), {"gate": 0.0, "diff": 0.0})
                entry[kind] = max(entry[kind], float(words[1]))
    return areas, {key: shapes[key] for key in areas}, sizes


def placements(path):
    """Master, origin and orientation of every placed component."""
    placed = {}
    for words in def_statements(path, "COMPONENTS"):
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                placed[words[1]] = (words[2], int(words[index + 2]), int(words[index + 3]), words[index + 5])
                break
        else:
            placed[words[1]] = (words[2], None, None, None)
    return placed


ORIENTATIONS = {"N": db.Trans.R0, "S": db.Trans.R180, "FN": db.Trans.M90, "FS": db.Trans.M0}


def terminal_shapes(component, pin, placed, cell_shapes, sizes, dbu):
    """Shapes by layer of one instance pin, in DEF units."""
    master, x, y, orientation = placed[component]
    if orientation not in ORIENTATIONS:
        sys.exit(f"component {component} is {orientation or 'not placed'}")
    width, height = (round(value * dbu) for value in sizes[master])
    turned = ORIENTATIONS[orientation]
    corner = turned * db.Box(0, 0, width, height)
    place = db.Trans(x - corner.left, y - corner.bottom) * turned
    shapes = defaultdict(db.Region)
    for layer, box in cell_shapes[(master, pin)]:
        shapes[layer].insert(place * db.Box(*(round(value * dbu) for value in box)))
    return shapes


def def_statements(path, section, required=True):
    """The statements of one DEF section, each as a list of words."""
    inside = False
    words = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith(section + " ")
                continue
            if line.startswith("END " + section):
                return
            words.extend(line.split())
            if words and words[-1] == ";":
                yield words
                words = []
    if required:
        sys.exit(f"{path}: no {section} section")


def routed_shapes(words, layers, vias, widths, dbu):
    """Metal and cut rectangles by layer of one routed net."""
    metal = defaultdict(list)
    index = 0
    while index < len(words):
        if words[index] not in ("ROUTED", "NEW", "FIXED", "COVER"):
            index += 1
            continue
        layer = words[index + 1]
        index += 2
        point = None
        while index < len(words) and words[index] not in ("NEW", "+", ";"):
            word = words[index]
            if word == "TAPER":
                index += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif word == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
                metal[layer].append(db.Box(point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
                index += 7
            elif word == "(":
                values = words[index + 1:words.index(")", index)]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                width = widths.get(layer) or round(layers[layer]["width"] * dbu)
                extension = int(values[2]) if len(values) > 2 else width // 2
                if point is not None:
                    if point[0] != x and point[1] != y:
                        sys.exit(f"diagonal wire on {layer} at ({x} {y})")
                    left, right = sorted((point[0], x))
                    bottom, top = sorted((point[1], y))
                    grow_x = extension if point[1] == y else width // 2
                    grow_y = extension if point[0] == x else width // 2
                    metal[layer].append(db.Box(left - grow_x, bottom - grow_y, right + grow_x, top + grow_y))
                point = (x, y)
                index += len(values) + 2
            elif word in vias:
                via_layers = []
                for via_layer, rect in vias[word]:
                    metal[via_layer].append(db.Box(*(round(value * dbu) for value in rect)).moved(point[0], point[1]))
                    if layers[via_layer]["type"] != "CUT" and via_layer not in via_layers:
                        via_layers.append(via_layer)
                layer = via_layers[1] if via_layers[0] == layer else via_layers[0]
                index += 1
            else:
                sys.exit(f"unknown word {word} in the routing of a net")
        if index < len(words) and words[index] == "+":
            break
    return metal


def partial_areas(shapes, pin_boxes, pin_layer, stack, terminals, dbu):
    """Metal and cut area joined to the pin when each layer above it is made,
    and the gate and diffusion area of the cell pins then joined to it.

    At the step of a metal layer only that layer and the ones below it exist,
    and a cut is made on the metal below it, so each figure counts what the
    pin reaches through those layers alone.
    """
    merged = {}
    for layer, boxes in shapes.items():
        region = db.Region()
        for box in boxes:
            region.insert(box)
        merged[layer] = region.merged()
    start = stack.index(pin_layer)
    pin_region = db.Region()
    for box in pin_boxes:
        pin_region.insert(box)
    seed = merged[pin_layer].interacting(pin_region)
    areas = {}
    gates = {}
    diffs = {}
    joined = set()
    for top in range(start, len(stack), 2):
        allowed = stack[:top + 1]
        reach = {layer: db.Region() for layer in allowed}
        reach[pin_layer] = seed
        size = -1
        while size != sum(region.count() for region in reach.values()):
            size = sum(region.count() for region in reach.values())
            for index in range(1, len(allowed) - 1, 2):
                below, cut, above = allowed[index - 1:index + 2]
                if cut not in merged:
                    continue
                reach[cut] = merged[cut].interacting(reach[below]) + merged[cut].interacting(reach[above])
                for metal in (below, above):
                    if metal in merged:
                        reach[metal] = merged[metal].interacting(reach[cut]) + reach[metal]
                        reach[metal] = reach[metal].merged()

        # Cell pins touched on any layer made so far
        for number, terminal in enumerate(terminals):
            if number not in joined and any(
                    layer in reach and not region.interacting(reach[layer]).is_empty()
                    for layer, region in terminal["shapes"].items()):
                joined.add(number)
        gate = sum(terminals[number]["gate"] for number in joined)
        diff = sum(terminals[number]["diff"] for number in joined)

        layer = stack[top]
        if not reach[layer].is_empty():
            areas[layer] = reach[layer].area() / dbu ** 2
            gates[layer] = gate
            diffs[layer] = diff
        if top + 1 < len(stack) and stack[top + 1] in merged:
            cuts = merged[stack[top + 1]].interacting(reach[layer])
            if not cuts.is_empty():
                areas[stack[top + 1]] = cuts.area() / dbu ** 2
                gates[stack[top + 1]] = gate
                diffs[stack[top + 1]] = diff
    missed = [terminal["name"] for number, terminal in enumerate(terminals) if number not in joined]
    return areas, gates, diffs, missed


def read_lef_macro(path):
    """Lines of the abstract, its pins with their shapes, and its obstructions."""
    with open(path) as lef:
        lines = lef.readlines()
    pins = {}
    obstructions = defaultdict(list)
    pin = layer = None
    in_obs = False
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"use": "SIGNAL", "direction": None, "shapes": [], "figures": []}
        elif pin and words[0] == "END" and words[1:] == [pin]:
            pin = None
        elif words[0] == "OBS":
            in_obs = True
        elif in_obs and words[0] == "END":
            in_obs = False
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(value) for value in words[1:5])
            if pin:
                pins[pin]["shapes"].append((layer, box))
            elif in_obs:
                obstructions[layer].append(box)
        elif words[0] == "POLYGON":
            sys.exit(f"{path}: polygons are not read")
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin and words[0].startswith("ANTENNA"):
            pins[pin]["figures"].append(words)
    return lines, pins, obstructions


def to_region(boxes, dbu):
    region = db.Region()
    for box in boxes:
        region.insert(db.Box(*(round(value * dbu) for value in box)))
    return region


def microns(value, dbu):
    return f"{value / dbu:.3f}".rstrip("0").rstrip(".")


# Pin access. The chip's router brings a wire of the layer's width straight
# in from the die edge onto the pin, so the cover leaves open the pin and the
# strip between it and the edge, widened on its three inner sides by the
# spacing that this wire needs from the cover. The cover is wider than every
# WIDTH row of the layer's spacing table, so the last row applies, at a
# parallel run of the pin's depth plus that spacing. The pins of Metal2 to
# Metal4 are 0.72 um deep, a run below the 1 um column, which gives 0.21 um.
def access_spacing(rules, depth):
    widest = rules["table"][-1] if rules["table"] else [rules["spacing"] or 0.0]
    runs = rules["runs"] or [0.0]
    spacing = widest[0]
    while True:
        column = max(index for index, run in enumerate(runs) if index == 0 or depth + spacing > run)
        if widest[column] <= spacing:
            return spacing
        spacing = widest[column]


def pin_access(box, die, rules, dbu):
    """The pin's shape and its strip to the die edge that it touches, widened
    by the access spacing and clipped to the die, in DEF units."""
    left, bottom, right, top = (round(value * dbu) for value in box)
    if left <= die.left:
        left, depth = die.left, right - die.left
    elif right >= die.right:
        right, depth = die.right, die.right - left
    elif bottom <= die.bottom:
        bottom, depth = die.bottom, top - die.bottom
    elif top >= die.top:
        top, depth = die.top, die.top - bottom
    else:
        return None, 0
    spacing = round(access_spacing(rules, depth / dbu) * dbu)
    return db.Box(left, bottom, right, top).enlarged(spacing, spacing) & die, spacing


def read_die(path):
    """Database units and die box of a DEF, in DEF units."""
    dbu = 1000
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                dbu = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                return dbu, db.Box(*(int(value) for value in match.groups()))
    sys.exit(f"{path}: no rectangular DIEAREA")


def pin_openings(pins, names, layer, die, rules, dbu):
    """Access of the named pins on one layer, and the spacings used."""
    openings = db.Region()
    spacings = set()
    for name in names:
        for pin_layer, box in pins[name]["shapes"]:
            if pin_layer != layer:
                continue
            opening, spacing = pin_access(box, die, rules, dbu)
            if opening is None:
                sys.exit(f"pin {name} on {layer} lies off the die edge")
            openings.insert(opening)
            spacings.add(spacing)
    return openings, spacings


def obstruction_lines(regions, order, dbu):
    lines = ["  OBS\n"]
    for layer in order:
        if layer not in regions or regions[layer].is_empty():
            continue
        lines.append(f"    LAYER {layer} ;\n")
        for polygon in regions[layer].each_merged():
            # Slices across the pin edge, so each gap between two pins is one rectangle
            parts = min((polygon.decompose_trapezoids(mode) for mode in (db.Polygon.TD_htrapezoids,
                                                                           db.Polygon.TD_vtrapezoids)), key=len)
            for part in parts:
                box = part.bbox()
                if part.area() != box.area():
                    sys.exit(f"obstruction on {layer} is not rectangular near {box}")
                lines.append(f"      RECT {microns(box.left, dbu)} {microns(box.bottom, dbu)} "
                             f"{microns(box.right, dbu)} {microns(box.top, dbu)} ;\n")
    lines.append("  END\n")
    return lines


# Gate and diffusion areas are cumulative by layer, as the chip's router
# reads them: the figure on a layer counts every cell pin that the block's
# net joins to the pin through that layer and the ones below it, from the
# pin's own layer up.
def pin_figures(figures, layers):
    """Antenna statements of one pin, in the order LEF wants them."""
    order = list(layers)
    listed = sorted(figures["metal"], key=order.index)
    lines = []
    for layer in listed:
        kind = "CUT" if layers[layer]["type"] == "CUT" else "METAL"
        lines.append(f"    ANTENNAPARTIAL{kind}AREA {figures['metal'][layer]:.4f} LAYER {layer} ;\n")
    for layer in listed:
        if figures["diffs"][layer] > 0:
            lines.append(f"    ANTENNADIFFAREA {figures['diffs'][layer]:.4f} LAYER {layer} ;\n")
    if any(figures["gates"][layer] > 0 for layer in listed):
        lines.append("    ANTENNAMODEL OXIDE1 ;\n")
    for layer in listed:
        if figures["gates"][layer] > 0:
            lines.append(f"    ANTENNAGATEAREA {figures['gates'][layer]:.4f} LAYER {layer} ;\n")
    return lines


def compare_with_writer(pins, figures):
    """How many pins agree with antenna figures that the abstract writer gave."""
    given = agree = 0
    for name, pin in pins.items():
        stated = {words[0]: float(words[1]) for words in pin["figures"]
                  if words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and len(words) > 1}
        if not stated or name not in figures:
            continue
        given += 1
        ours = figures[name]
        agree += all(abs(value - ours["gate" if key == "ANTENNAGATEAREA" else "diff"]) <= 0.01 * value + 1e-4
                     for key, value in stated.items())
    if given:
        print(f"lef: gate and diffusion areas agree with the abstract writer's own on {agree} of {given} pins")



def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--merged", required=True, help="the router's abstract, for its pins")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lefs", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layers, vias = read_technology(args.tech_lef)
    cell_areas, cell_shapes, cell_sizes = read_cell_pins(args.cell_lefs)
    lines, pins, _ = read_lef_macro(args.merged)

    dbu, die = read_die(args.def_file)

    placed = placements(args.def_file)
    first_metal = next(name for name, layer in layers.items() if layer["type"] == "ROUTING")
    stack = [name for name, layer in layers.items() if layer["type"] in ("ROUTING", "CUT")]
    stack = stack[stack.index(first_metal):]
    rules = defaultdict(dict)
    for words in def_statements(args.def_file, "NONDEFAULTRULES", required=False):
        for index, word in enumerate(words):
            if word == "LAYER" and words[index + 2] == "WIDTH":
                rules[words[1]][words[index + 1]] = int(words[index + 3])

    # Antenna figures of each port's net
    figures = {}
    for words in def_statements(args.def_file, "NETS"):
        head = words[:words.index("+")] if "+" in words else words
        ends = [(head[index + 1], head[index + 2]) for index, word in enumerate(head) if word == "("]
        ports = [pin for owner, pin in ends if owner == "PIN"]
        if not ports:
            continue
        widths = rules[words[words.index("NONDEFAULTRULE") + 1]] if "NONDEFAULTRULE" in words else {}
        metal = routed_shapes(words, layers, vias, widths, dbu)
        for port in ports:
            if port not in pins:
                sys.exit(f"port {port} of the DEF is not a pin of the abstract")
            for layer, box in pins[port]["shapes"]:
                metal[layer].append(db.Box(*(round(value * dbu) for value in box)))
        terminals = []
        for owner, pin in ends:
            if owner != "PIN" and (placed[owner][0], pin) in cell_areas:
                area = cell_areas[(placed[owner][0], pin)]
                terminals.append({"name": f"{owner}/{pin}", "gate": area["gate"], "diff": area["diff"],
                                  "shapes": terminal_shapes(owner, pin, placed, cell_shapes, cell_sizes, dbu)})
        gate = sum(terminal["gate"] for terminal in terminals)
        diff = sum(terminal["diff"] for terminal in terminals)
        for port in ports:
            pin_layers = {layer for layer, _ in pins[port]["shapes"]}
            if len(pin_layers) != 1:
                sys.exit(f"pin {port} has shapes on {len(pin_layers)} layers")
            pin_boxes = [db.Box(*(round(value * dbu) for value in box)) for _, box in pins[port]["shapes"]]
            areas, gates, diffs, missed = partial_areas(metal, pin_boxes, pin_layers.pop(), stack, terminals, dbu)
            if missed:
                sys.exit(f"pin {port}: the routing reaches no shape of {len(missed)} cell pins of its net, such as {missed[0]}")
            figures[port] = {"gate": gate, "diff": diff, "metal": areas, "gates": gates, "diffs": diffs}

    signal_pins = [name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")]
    missing = [name for name in signal_pins if name not in figures]
    if missing:
        sys.exit(f"{len(missing)} signal pins have no net in the DEF, such as {missing[0]}")
    unfed = [name for name in signal_pins if pins[name]["direction"] == "INPUT" and figures[name]["gate"] == 0
             and figures[name]["diff"] == 0]
    compare_with_writer(pins, figures)

    # Obstructions. The signal layers are covered whole but for the access of
    # their pins, so the cover stays the same whatever the routing. The grid
    # layers carry metal fill between the straps, so they are covered whole
    # too, with only the supply taps and their spacing left open.
    regions = {}
    access_spacings = defaultdict(set)
    for layer in layers:
        if layers[layer]["type"] != "ROUTING":
            continue
        if layer in GRID_LAYERS:
            keep_out = db.Region()
            spacing = round((layers[layer]["spacing"] or 0) * dbu)
            for pin in pins.values():
                for pin_layer, box in pin["shapes"]:
                    if pin_layer == layer:
                        keep_out.insert(db.Box(*(round(value * dbu) for value in box)).enlarged(spacing, spacing))
            regions[layer] = db.Region(die) - keep_out
            continue
        openings, spacings = pin_openings(pins, signal_pins, layer, die, layers[layer], dbu)
        access_spacings[layer].update(spacings)
        regions[layer] = db.Region(die) - openings

    # The abstract with the new antenna statements and obstructions
    out = []
    pin = None
    skipping = False
    for line in lines:
        words = line.replace(";", " ").split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif pin and words[:1] == ["END"] and words[1:] == [pin]:
            pin = None
        if pin and words and words[0].startswith("ANTENNA"):
            continue
        if words[:1] == ["OBS"]:
            skipping = True
            out.extend(obstruction_lines(regions, list(layers), dbu))
            continue
        if skipping:
            skipping = words != ["END"]
            continue
        out.append(line)
        if pin in figures and words[:1] == ["USE"]:
            out.extend(pin_figures(figures[pin], layers))

    with open(args.out, "w") as lef:
        lef.writelines(out)

    inputs = [name for name in signal_pins if pins[name]["direction"] == "INPUT"]
    outputs = [name for name in signal_pins if pins[name]["direction"] == "OUTPUT"]
    print(f"lef: {len(signal_pins)} signal pins, gate area on {sum(figures[n]['gate'] > 0 for n in inputs)} "
          f"of {len(inputs)} inputs, diffusion area on {sum(figures[n]['diff'] > 0 for n in outputs)} of {len(outputs)} outputs")
    rectangles = defaultdict(int)
    for line in out[out.index("  OBS\n"):]:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            rectangles[layer] += 1
    covered = [layer for layer in layers if layer in regions and layer not in GRID_LAYERS]
    print(f"lef: {covered[0]} to {covered[-1]} covered but for the access of their signal pins, "
          + ", ".join(f"{layer} {' '.join(microns(value, dbu) for value in sorted(access_spacings[layer]))} um"
                      for layer in covered if access_spacings[layer]) + " around each")
    print(f"lef: {' and '.join(layer for layer in GRID_LAYERS if layer in regions)} covered but for the supply taps")
    print("lef: obstruction rectangles " + ", ".join(f"{layer} {rectangles[layer]}" for layer in layers if layer in regions)
          + f" -> {args.out}")
    if unfed:
        print(f"lef: inputs that reach no gate inside the block: {' '.join(unfed)}")


if __name__ == "__main__":
    main()
