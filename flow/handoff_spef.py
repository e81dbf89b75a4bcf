"""Slow and fast SPEF of the hand-off: the typical extraction scaled by the
spread of the kit's max and min decks against its nom deck on this layout."""

import argparse
import sys


def totals(path):
    capacitance = 0.0
    resistance = 0.0
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                capacitance += float(line.split()[2])
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN", "*END")):
                section = None
            elif section == "res" and line[:1].isdigit():
                resistance += float(line.split()[-1])
    if capacitance <= 0 or resistance <= 0:
        sys.exit(f"{path}: no parasitics found")
    return capacitance, resistance


def scale(source, target, cap_factor, res_factor, note):
    section = None
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if line.startswith("*DESIGN "):
                out.write(f"// {note}\n")
            if line.startswith("*D_NET"):
                words = line.split()
                words[2] = f"{float(words[2]) * cap_factor:.6g}"
                line = " ".join(words) + "\n"
            elif line.startswith("*CAP"):
                section = cap_factor
            elif line.startswith("*RES"):
                section = res_factor
            elif line.startswith(("*CONN", "*END")):
                section = None
            elif section is not None and line[:1].isdigit():
                words = line.split()
                words[-1] = f"{float(words[-1]) * section:.6g}"
                line = " ".join(words) + "\n"
            out.write(line)


parser = argparse.ArgumentParser()
parser.add_argument("typical")
parser.add_argument("--decks", nargs=3, metavar=("MIN", "NOM", "MAX"), required=True)
parser.add_argument("--slow", required=True)
parser.add_argument("--fast", required=True)
args = parser.parse_args()

low, nominal, high = (totals(path) for path in args.decks)
for corner, deck, target in (("slow", high, args.slow), ("fast", low, args.fast)):
    cap_factor = deck[0] / nominal[0]
    res_factor = deck[1] / nominal[1]
    note = (f"{corner} corner: {args.typical} with capacitance x {cap_factor:.4f} and resistance "
            f"x {res_factor:.4f}, the kit's {corner == 'slow' and 'max' or 'min'} deck against its nom deck")
    scale(args.typical, target, cap_factor, res_factor, note)
    print(f"spef {corner}: capacitance x {cap_factor:.4f}, resistance x {res_factor:.4f} -> {target}")
