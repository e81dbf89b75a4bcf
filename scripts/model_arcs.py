#!/usr/bin/env python3
"""Arcs of a timing model by pin and timing type, checked against the scan chains' shift edges."""

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

TOKEN = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;{}]*);')
BIT = re.compile(r"^(\w+)\[(\d+)\]$")
EDGE_WORD = {"rise": "rising", "fall": "falling"}


def read_arcs(path):
    """(pin, related pin, timing type) of every timing group of the library's pins."""
    groups = []
    pin = None
    timing = None
    arcs = []
    pins = []
    for match in TOKEN.finditer(path.read_text()):
        kind, argument, name, value = match.groups()
        if kind:
            groups.append(kind)
            if kind == "pin":
                pin = argument.strip().strip('"')
                pins.append(pin)
            elif kind == "timing":
                timing = {"related_pin": "", "timing_type": "combinational"}
        elif match.group(0) == "}":
            if not groups:
                raise ValueError(f"{path}: unbalanced braces")
            closed = groups.pop()
            if closed == "timing" and pin is not None:
                arcs.append((pin, timing["related_pin"], timing["timing_type"]))
                timing = None
            elif closed == "pin":
                pin = None
        elif timing is not None and name in timing:
            timing[name] = value.strip().strip('"')
    if groups:
        raise ValueError(f"{path}: unbalanced braces")
    return pins, arcs


def pin_label(pin, chain_groups):
    """Scan bits by shift group, other bus bits by bus."""
    match = BIT.match(pin)
    if not match:
        return pin
    bus, bit = match.group(1), int(match.group(2))
    if bus in ("scan_in", "scan_out") and bit in chain_groups:
        return f"{bus}, group {chain_groups[bit]}"
    return f"{bus}[*]"


def expected_faults(mode, arcs, chains):
    """What a model of this mode must hold and must not."""
    by_pin = {}
    for pin, related, kind in arcs:
        by_pin.setdefault(pin, set()).add((related, kind))
    faults = []

    def need(pin, related, kind):
        if (related, kind) not in by_pin.get(pin, set()):
            faults.append(f"{pin}: no {kind} arc from {related}")

    def refuse(pin, related, kind):
        if (related, kind) in by_pin.get(pin, set()):
            faults.append(f"{pin}: {kind} arc from {related} on the wrong edge")

    if mode in ("func", "mbist"):
        for pin, clock in (("rst_core_n", "clk_core"), ("rst_pix_n", "clk_pix")):
            need(pin, clock, "setup_rising")
            need(pin, clock, "hold_rising")
        return faults

    for chain in chains:
        edge = EDGE_WORD[chain["edge"]]
        other = "falling" if edge == "rising" else "rising"
        need(chain["scan_in"], "scan_clk", f"setup_{edge}")
        need(chain["scan_in"], "scan_clk", f"hold_{edge}")
        refuse(chain["scan_in"], "scan_clk", f"setup_{other}")
        refuse(chain["scan_in"], "scan_clk", f"hold_{other}")
        need(chain["scan_out"], "scan_clk", f"{edge}_edge")
        refuse(chain["scan_out"], "scan_clk", f"{other}_edge")
    if by_pin.get("test_mode"):
        faults.append("test_mode: arcs in a model that holds the pin at 1")
    if mode == "capture":
        for edge in ("rising", "falling"):
            need("scan_en", "scan_clk", f"setup_{edge}")
            need("scan_en", "scan_clk", f"hold_{edge}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lib", type=Path)
    parser.add_argument("--mode", required=True, choices=("func", "mbist", "shift", "capture"))
    parser.add_argument("--chains", type=Path, required=True, help="scan chain description")
    args = parser.parse_args()

    try:
        pins, arcs = read_arcs(args.lib)
        chains = json.loads(args.chains.read_text())["chains"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL model-arcs {args.mode}: {error}")
        return 1
    chain_groups = {int(BIT.match(chain["scan_in"]).group(2)): chain["group"] for chain in chains}

    # Arcs and pins by label, related pin and type
    counts = Counter()
    members = {}
    for pin, related, kind in arcs:
        label = pin_label(pin, chain_groups)
        counts[(label, related, kind)] += 1
        members.setdefault((label, related, kind), set()).add(pin)
    print(f"model-arcs {args.lib.name}: {len(arcs)} arcs on {len({arc[0] for arc in arcs})} of {len(pins)} pins")
    print(f"  {'pins':28} {'related':10} {'type':20} {'arcs':>5} {'pins':>5}")
    for (label, related, kind), count in sorted(counts.items()):
        print(f"  {label:28} {related:10} {kind:20} {count:5} {len(members[(label, related, kind)]):5}")

    faults = expected_faults(args.mode, arcs, chains)
    for fault in faults[:10]:
        print(f"model-arcs {args.mode}: {fault}")
    print(f"{'FAIL' if faults else 'PASS'} model-arcs {args.mode}: {len(faults)} missing or wrong arcs")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
