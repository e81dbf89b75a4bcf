#!/usr/bin/env python3
"""Placed cells of a DEF by kind, and where the hold cells lead."""

import argparse
import re
import sys
from collections import Counter, defaultdict

# Kinds by the names that synthesis and each repair step give their cells
KINDS = [
    ("filler", r"^FILLER_"),
    ("clock tree", r"^(clkbuf_|clkload|group_b_delay)"),
    ("hold", r"^hold\d+$"),
    ("fanout and slew buffers", r"^(rebuffer|fanout|load_slew|max_cap|max_length|wire|split)\d+$"),
    ("port buffers", r"^(input|output)\d+$"),
    ("antenna diodes", r"^ANTENNA_"),
    ("scan output gates", r"^scan_out_gate_"),
]
SPARE_KINDS = [
    ("spare tie cells", r"^spare_c\d+_tie_\d+$"),
    ("spare cells", r"^spare_c\d+_"),
]


def read_def(path):
    components = {}
    nets = {}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            if section == "components":
                fields = text.split()
                components[fields[1]] = fields[2]
            else:
                head = text.split("+", 1)[0]
                name = head.split()[1]
                nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return components, nets


def kind_of(name, master):
    for kind, pattern in SPARE_KINDS:
        if re.match(pattern, name):
            return kind
    if master.startswith("sg13g2_tie"):
        return "tie cells"
    if not master.startswith("sg13g2_"):
        return "SRAM macros"
    for kind, pattern in KINDS:
        if re.match(pattern, name):
            return kind
    return "logic from synthesis"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--expect-total", type=int, help="fail unless the placed cells, fill aside, add up to this")
    args = parser.parse_args()

    components, nets = read_def(args.def_file)
    kinds = Counter()
    for name, master in components.items():
        kinds[kind_of(name, master)] += 1
    placed = sum(count for kind, count in kinds.items() if kind not in ("filler", "SRAM macros"))

    print(f"{'kind':<28}{'cells':>8}")
    for kind, count in kinds.most_common():
        print(f"{kind:<28}{count:>8}")
    print(f"{'placed cells, fill aside':<28}{placed:>8}")

    # Hold cells: follow each chain of hold cells to the pins it delays
    loads = defaultdict(list)
    for pins in nets.values():
        drivers = [inst for inst, pin in pins if kind_of(inst, components.get(inst, "")) == "hold" and pin == "X"]
        for driver in drivers:
            loads[driver] = [(inst, pin) for inst, pin in pins if inst != driver]
    ends = Counter()
    for name in components:
        if kind_of(name, components[name]) != "hold":
            continue
        todo = [name]
        seen = set()
        end = "registers and other cells"
        while todo:
            inst = todo.pop()
            if inst in seen:
                continue
            seen.add(inst)
            for load, pin in loads.get(inst, []):
                master = components.get(load, "PIN")
                if kind_of(load, master) == "hold":
                    todo.append(load)
                elif kind_of(load, master) == "SRAM macros":
                    end = "SRAM inputs"
        ends[end] += 1
    print("hold cells by the pins their chain ends at")
    for end, count in ends.most_common():
        print(f"  {end:<26}{count:>8}")

    if args.expect_total is not None and placed != args.expect_total:
        print(f"FAIL placed cells {placed}, expected {args.expect_total}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
