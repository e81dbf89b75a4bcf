#!/usr/bin/env python3
"""Signal pin positions of a layout, from its DEF, as a Tcl list for the floorplan."""

import argparse
import re
import sys


def read_pins(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit(f"{path}: no PINS section")
    pins = []
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not name or re.search(r"USE (POWER|GROUND)", entry):
            continue
        ports = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N", entry)
        if len(ports) != 1:
            sys.exit(f"{path}: pin {name.group(1)} has {len(ports)} placed shapes, one is expected")
        layer, x0, y0, x1, y1, x, y = ports[0]
        x0, y0, x1, y1, x, y = (int(value) for value in (x0, y0, x1, y1, x, y))
        center_x = (x + (x0 + x1) / 2) / units
        center_y = (y + (y0 + y1) / 2) / units
        pins.append((name.group(1), layer, center_x, center_y, (x1 - x0) / units, (y1 - y0) / units))
    return pins


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_file")
parser.add_argument("--source", required=True, help="release and commit named in the header")
arguments = parser.parse_args()

pins = read_pins(arguments.def_file)
print(f"# Signal pins of {arguments.source}: name, layer, centre x and y, width and")
print("# height in um. Written by scripts/pin_positions.py from that layout's DEF.")
print("set frozen_pins {")
for name, layer, x, y, width, height in sorted(pins):
    print(f"    {{{{{name}}} {layer} {x:.3f} {y:.3f} {width:.3f} {height:.3f}}}")
print("}")
