"""Hand-off views of two releases side by side: LEF, timing models, stand-alone
constraints and the scan hand-off."""

import argparse
import bisect
import difflib
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db

MODES = ("func", "mbist", "shift", "capture")
MODEL_CORNERS = ("slow", "typ", "fast")
SDC_CORNERS = ("slow", "fast")
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def need(path):
    if not path.is_file():
        sys.exit(f"compare-views: {path} is missing")
    return path


# LEF

def read_lef(path):
    """Macro statements, pins and obstructions of the abstract's one macro."""
    macro = {"statements": [], "pins": {}, "obstructions": defaultdict(list)}
    pin = port = layer = None
    in_obs = False
    depth = 0
    for line in need(path).read_text().splitlines():
        words = line.split("#", 1)[0].replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            depth = 1
        elif depth == 0:
            continue
        elif key == "PIN":
            pin = words[1]
            macro["pins"][pin] = {"statements": [], "antenna": [], "shapes": []}
        elif pin and words == ["END", pin]:
            pin = None
        elif pin and key == "PORT":
            port = True
        elif pin and port and key == "END":
            port = None
        elif key == "OBS":
            in_obs = True
        elif in_obs and key == "END":
            in_obs = False
        elif key == "LAYER" and (port or in_obs):
            layer = words[1]
        elif key in ("RECT", "POLYGON") and (port or in_obs):
            box = tuple(round(float(value) * 1000) for value in words[1:] if value != "MASK")
            (macro["pins"][pin]["shapes"] if port else macro["obstructions"][layer]).append((layer, box))
        elif pin and key.startswith("ANTENNA"):
            macro["pins"][pin]["antenna"].append(" ".join(words))
        elif pin:
            macro["pins"][pin]["statements"].append(" ".join(words))
        elif key == "END" and len(words) == 2:
            depth = 0
        else:
            macro["statements"].append(" ".join(words))
    if not macro["pins"]:
        sys.exit(f"compare-views: {path} has no macro with pins")
    return macro


def shape_region(shapes):
    region = db.Region()
    for _, box in shapes:
        if len(box) == 4:
            region.insert(db.Box(*box))
        else:
            region.insert(db.Polygon([db.Point(box[index], box[index + 1]) for index in range(0, len(box), 2)]))
    return region


def compare_lef(old, new, out):
    """Differences of outline, pins and obstructions, and of the antenna
    figures apart, as (frozen differences, antenna differences)."""
    frozen = []
    for statement in sorted(set(old["statements"]) ^ set(new["statements"])):
        side = "only in the new" if statement in new["statements"] else "only in the old"
        frozen.append(f"macro statement {side}: {statement}")
    for name in sorted(set(old["pins"]) ^ set(new["pins"])):
        frozen.append(f"pin {name} {'added' if name in new['pins'] else 'removed'}")
    antenna = []
    for name in sorted(set(old["pins"]) & set(new["pins"])):
        before, after = old["pins"][name], new["pins"][name]
        if sorted(before["statements"]) != sorted(after["statements"]):
            frozen.append(f"pin {name}: {'; '.join(before['statements'])} became {'; '.join(after['statements'])}")
        if sorted(before["shapes"]) != sorted(after["shapes"]):
            moved = sorted(set(before["shapes"]) ^ set(after["shapes"]))
            frozen.append(f"pin {name}: shapes differ, such as {moved[0][0]} "
                          f"{' '.join(f'{value / 1000:g}' for value in moved[0][1])} um "
                          f"{'in the new' if moved[0] in after['shapes'] else 'in the old'} only")
        if before["antenna"] != after["antenna"]:
            antenna.append(name)
            out.detail(f"antenna {name}: {' | '.join(before['antenna']) or 'none'} -> "
                       f"{' | '.join(after['antenna']) or 'none'}")
    for layer in sorted(set(old["obstructions"]) | set(new["obstructions"])):
        difference = shape_region(old["obstructions"].get(layer, [])) ^ shape_region(new["obstructions"].get(layer, []))
        if not difference.is_empty():
            box = difference.bbox()
            frozen.append(f"obstruction {layer}: {difference.area() / 1e6:.3f} um2 differ, within "
                          f"{box.left / 1000:g} {box.bottom / 1000:g} {box.right / 1000:g} {box.top / 1000:g} um")
    return frozen, antenna


# Liberty

GROUP = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}]*);|(\w+)\s*\(([^()]*)\)\s*;')


def numbers(text):
    return [float(value) for value in re.split(r"[\s,\"]+", text) if value]


def read_liberty(path):
    """Templates, and the tables of every timing arc by (pin, related pin,
    timing type, sense, condition)."""
    text = re.sub(r"/\*.*?\*/", "", need(path).read_text(), flags=re.S).replace("\\\n", " ")
    stack = []
    templates = {}
    arcs = {}
    pins = {}
    for match in GROUP.finditer(text):
        head, argument, close, attribute, value, complex_name, complex_value = match.groups()
        if head:
            stack.append({"kind": head, "name": argument.strip().strip('"'), "attributes": {}, "tables": {}})
        elif close:
            if not stack:
                sys.exit(f"compare-views: {path}: unbalanced braces")
            group = stack.pop()
            parent = stack[-1] if stack else None
            if group["kind"].endswith("_template"):
                templates[group["name"]] = group["attributes"]
            elif group["kind"] in TABLES and parent:
                parent["tables"][group["kind"]] = (group["name"], group["attributes"])
            elif group["kind"] == "timing" and parent and parent["kind"] == "pin":
                attributes = group["attributes"]
                key = (parent["name"], attributes.get("related_pin", ""), attributes.get("timing_type", "combinational"),
                       attributes.get("timing_sense", ""), attributes.get("sdf_cond", attributes.get("when", "")))
                if key in arcs:
                    sys.exit(f"compare-views: {path}: arc {key} stands twice")
                arcs[key] = group["tables"]
            elif group["kind"] == "pin":
                pins[group["name"]] = group["attributes"].get("direction", "")
        elif stack:
            name = attribute or complex_name
            stack[-1]["attributes"][name] = (value if attribute else complex_value).strip().strip('"')
    if stack:
        sys.exit(f"compare-views: {path}: unbalanced braces")
    return templates, arcs, pins


def table_axes(table, templates):
    template, attributes = table
    axes = []
    for index in ("index_1", "index_2"):
        source = attributes if index in attributes else templates.get(template, {})
        if index in source:
            axes.append(numbers(source[index]))
    values = numbers(attributes.get("values", ""))
    return axes, values


def lookup(axes, values, point):
    """Table value at a point, linear between the indices and beyond them."""
    def bracket(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        position = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
        return position, position + 1, (value - axis[position]) / (axis[position + 1] - axis[position])

    if not axes:
        return values[0]
    if len(axes) == 1:
        low, high, share = bracket(axes[0], point[0])
        return values[low] + share * (values[high] - values[low])
    row_low, row_high, row_share = bracket(axes[0], point[0])
    column_low, column_high, column_share = bracket(axes[1], point[1])
    width = len(axes[1])

    def at(row, column):
        return values[row * width + column]

    low = at(row_low, column_low) + column_share * (at(row_low, column_high) - at(row_low, column_low))
    high = at(row_high, column_low) + column_share * (at(row_high, column_high) - at(row_high, column_low))
    return low + row_share * (high - low)


def largest_change(old_tables, new_tables, old_templates, new_templates):
    """Largest change in ns of an arc's delay and constraint tables, read at
    the old table's indices, and the table that gave it."""
    largest = (0.0, "")
    for kind in TABLES:
        if (kind in old_tables) != (kind in new_tables):
            return (float("inf"), f"{kind} {'added' if kind in new_tables else 'removed'}")
        if kind not in old_tables:
            continue
        old_axes, old_values = table_axes(old_tables[kind], old_templates)
        new_axes, new_values = table_axes(new_tables[kind], new_templates)
        if len(old_axes) != len(new_axes):
            return (float("inf"), f"{kind} has another number of indices")
        points = [()]
        for axis in old_axes:
            points = [point + (value,) for point in points for value in axis]
        for point, value in zip(points, old_values):
            change = lookup(new_axes, new_values, point) - value
            if abs(change) > abs(largest[0]):
                largest = (change, kind)
    return largest


def arc_name(key):
    pin, related, kind, sense, condition = key
    return f"{pin} {kind} from {related or '-'}" + (f" {sense}" if sense else "") + (f" if {condition}" if condition else "")


# Constraints

NUMBER = re.compile(r"(?<![\w.\[])-?\d+(?:\.\d+)?(?:e-?\d+)?(?![\w\]])")


def sdc_commands(path):
    """Commands of a constraint file, comments dropped, continuations joined,
    spaces and numbers written alike."""
    commands = []
    text = need(path).read_text().replace("\\\n", " ")
    for line in text.splitlines():
        line = "" if line.lstrip().startswith("#") else line.split(";#", 1)[0].strip()
        if line:
            commands.append(NUMBER.sub(lambda match: f"{float(match.group(0)):g}", " ".join(line.split())))
    return commands


# Scan chains

def out_of_order(old_order, new_order):
    """Flops of both orders that have to move to turn one into the other."""
    place = {flop: index for index, flop in enumerate(old_order)}
    sequence = [place[flop] for flop in new_order if flop in place]
    tails = []
    for value in sequence:
        position = bisect.bisect_left(tails, value)
        tails[position:position + 1] = [value]
    return len(sequence) - len(tails)


class Report:
    def __init__(self):
        self.lines = []
        self.details = []

    def line(self, text=""):
        self.lines.append(text)

    def detail(self, text):
        self.details.append(text)


parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True, type=Path, help="hand-off folder of the earlier release")
parser.add_argument("--new", required=True, type=Path, help="hand-off folder to compare with it")
parser.add_argument("--design", default="vdb_top")
parser.add_argument("--block", default="vdb")
parser.add_argument("--tolerance-ps", type=float, default=50.0)
parser.add_argument("--report", required=True, type=Path)
parser.add_argument("--fault", choices=["pin"], help="move the new LEF's first signal pin by one track up")
args = parser.parse_args()

out = Report()
out.line(f"Hand-off views {args.new} against {args.old}")
out.line()

# LEF outline, pins, obstructions and antenna figures
old_lef = read_lef(args.old / f"{args.design}.lef")
new_lef = read_lef(args.new / f"{args.design}.lef")
if args.fault == "pin":
    name = sorted(name for name, pin in new_lef["pins"].items() if "USE SIGNAL" in pin["statements"])[0]
    layer, box = new_lef["pins"][name]["shapes"][0]
    new_lef["pins"][name]["shapes"][0] = (layer, (box[0], box[1] + 420, box[2], box[3] + 420))
    out.line(f"fault pin: {name} moved 0.42 um up in the new LEF")
frozen, antenna = compare_lef(old_lef, new_lef, out)
out.line("LEF abstract")
out.line(f"  pins {len(old_lef['pins'])} and {len(new_lef['pins'])}, obstruction layers "
         f"{len(old_lef['obstructions'])} and {len(new_lef['obstructions'])}")
out.line(f"  outline, pins and obstructions: {len(frozen)} differences"
         + (" (the frozen floorplan is broken)" if frozen else " (frozen floorplan kept)"))
for text in frozen:
    out.line(f"    {text}")
out.line(f"  antenna figures changed on {len(antenna)} of {len(set(old_lef['pins']) & set(new_lef['pins']))} pins"
         + (f", such as {antenna[0]}" if antenna else ""))
out.line()

# Timing models
tolerance = args.tolerance_ps / 1000
out.line(f"Timing models (arcs moved by more than {args.tolerance_ps:g} ps)")
out.line(f"  {'model':<15} {'arcs':>11} {'added':>6} {'removed':>8} {'moved':>6}  largest change")
model_changes = 0
for mode in MODES:
    for corner in MODEL_CORNERS:
        file_name = f"{args.design}_{mode}_{corner}.lib"
        old_templates, old_arcs, old_pins = read_liberty(args.old / file_name)
        new_templates, new_arcs, new_pins = read_liberty(args.new / file_name)
        added = sorted(set(new_arcs) - set(old_arcs))
        removed = sorted(set(old_arcs) - set(new_arcs))
        for key in added:
            out.detail(f"model {mode} {corner}: arc added, {arc_name(key)}")
        for key in removed:
            out.detail(f"model {mode} {corner}: arc removed, {arc_name(key)}")
        for name in sorted(set(old_pins) ^ set(new_pins)):
            out.detail(f"model {mode} {corner}: pin {name} {'added' if name in new_pins else 'removed'}")
        by_pin = {}
        for key in sorted(set(old_arcs) & set(new_arcs)):
            change, table = largest_change(old_arcs[key], new_arcs[key], old_templates, new_templates)
            if abs(change) > tolerance and abs(change) > abs(by_pin.get(key[0], (0.0,))[0]):
                by_pin[key[0]] = (change, table, key)
        for pin, (change, table, key) in sorted(by_pin.items()):
            out.detail(f"model {mode} {corner}: {arc_name(key)}, {table} {change * 1000:+.1f} ps")
        largest = max(by_pin.values(), key=lambda item: abs(item[0]), default=None)
        model_changes += len(added) + len(removed) + len(by_pin)
        out.line(f"  {mode + ' ' + corner:<15} {len(old_arcs):>5}/{len(new_arcs):<5} {len(added):>6} {len(removed):>8} "
                 f"{len(by_pin):>6}  " + (f"{largest[0] * 1000:+.1f} ps at {largest[2][0]} ({largest[1]})"
                                           if largest else "none"))
out.line("  (moved counts pins, each with its largest change in the details)")
out.line()

# Stand-alone constraints
out.line("Stand-alone constraints (commands, normalized)")
out.line(f"  {'file':<26} {'commands':>9} {'added':>6} {'removed':>8} {'changed':>8}")
sdc_changes = 0
for mode in MODES:
    for corner in SDC_CORNERS:
        file_name = f"sdc/{args.block}_{mode}_{corner}.sdc"
        old_commands = Counter(sdc_commands(args.old / file_name))
        new_commands = Counter(sdc_commands(args.new / file_name))
        gone = list((old_commands - new_commands).elements())
        came = list((new_commands - old_commands).elements())
        shapes = defaultdict(list)
        for command in came:
            shapes[NUMBER.sub("#", command)].append(command)
        changed = []
        for command in list(gone):
            match = shapes.get(NUMBER.sub("#", command))
            if match:
                changed.append((command, match.pop(0)))
                gone.remove(command)
        came = [command for commands in shapes.values() for command in commands]
        for command in came:
            out.detail(f"sdc {mode} {corner}: added {command}")
        for command in gone:
            out.detail(f"sdc {mode} {corner}: removed {command}")
        for before, after in changed:
            out.detail(f"sdc {mode} {corner}: changed {before} -> {after}")
        sdc_changes += len(came) + len(gone) + len(changed)
        out.line(f"  {file_name:<26} {sum(old_commands.values()):>4}/{sum(new_commands.values()):<4} "
                 f"{len(came):>6} {len(gone):>8} {len(changed):>8}")
out.line()

# Scan description and test procedure
old_scan = json.loads(need(args.old / f"test/{args.block}_scan_chains.json").read_text())
new_scan = json.loads(need(args.new / f"test/{args.block}_scan_chains.json").read_text())
old_chains = {chain["index"]: chain for chain in old_scan["chains"]}
new_chains = {chain["index"]: chain for chain in new_scan["chains"]}
old_home = {flop: index for index, chain in old_chains.items() for flop in chain["flops"]}
new_home = {flop: index for index, chain in new_chains.items() for flop in chain["flops"]}
out.line("Scan chains")
out.line(f"  {'chain':<6} {'length':>11} {'added':>6} {'removed':>8} {'other chain':>12} {'reordered':>10}  settings")
scan_changes = 0
for index in sorted(set(old_chains) | set(new_chains)):
    before = old_chains.get(index, {"flops": []})
    after = new_chains.get(index, {"flops": []})
    added = sum(flop not in old_home for flop in after["flops"])
    removed = sum(flop not in new_home for flop in before["flops"])
    elsewhere = sum(flop in old_home and old_home[flop] != index for flop in after["flops"])
    reordered = out_of_order([flop for flop in before["flops"] if new_home.get(flop) == index],
                             [flop for flop in after["flops"] if old_home.get(flop) == index])
    settings = [f"{key} {before.get(key)} -> {after.get(key)}" for key in sorted(set(before) | set(after))
                if key not in ("flops", "length") and before.get(key) != after.get(key)]
    for text in settings:
        out.detail(f"scan chain {index}: {text}")
    scan_changes += added + removed + elsewhere + reordered + len(settings) + (len(before["flops"]) != len(after["flops"]))
    out.line(f"  {index:<6} {len(before['flops']):>5}/{len(after['flops']):<5} {added:>6} {removed:>8} {elsewhere:>12} "
             f"{reordered:>10}  {'; '.join(settings) or 'same'}")
for key in sorted(set(old_scan) | set(new_scan)):
    if key != "chains" and old_scan.get(key) != new_scan.get(key):
        out.detail(f"scan description: {key} {old_scan.get(key)} -> {new_scan.get(key)}")

old_text = need(args.old / "test/test_procedure.rst").read_text().splitlines()
new_text = need(args.new / "test/test_procedure.rst").read_text().splitlines()
diff = [line for line in difflib.unified_diff(old_text, new_text, lineterm="", n=0)
        if line[:1] in "+-" and line[:3] not in ("+++", "---")]
heading = None
sections = []
previous = ""
for line in difflib.ndiff(old_text, new_text):
    if line[:1] == "?":
        continue
    text = line[2:]
    if re.fullmatch(r"([=\-^~])\1{3,}", text.strip()) and previous.strip():
        heading = previous.strip()
    if line[:1] in "+-" and heading not in sections:
        sections.append(heading)
    previous = text
for line in diff:
    out.detail(f"test procedure: {line}")
out.line(f"  test procedure: {sum(line.startswith('+') for line in diff)} lines added, "
         f"{sum(line.startswith('-') for line in diff)} removed"
         + (f", in {', '.join(str(section) for section in sections)}" if sections else ""))
out.line()

out.line(f"{'FAIL' if frozen else 'PASS'} compare-views: {len(frozen)} LEF differences beyond the antenna figures, "
         f"{len(antenna)} pins with other antenna figures, {model_changes} model, {sdc_changes} constraint and "
         f"{scan_changes} scan differences")
args.report.parent.mkdir(parents=True, exist_ok=True)
args.report.write_text("\n".join(out.lines) + "\n")
details = args.report.with_name(args.report.stem + "_details.txt")
details.write_text("\n".join(out.details) + ("\n" if out.details else ""))
print("\n".join(out.lines))
print(f"compare-views: report {args.report}, every difference in {details}")
sys.exit(1 if frozen else 0)
