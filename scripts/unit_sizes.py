#!/usr/bin/env python3
"""Cells, flops and cell area per unit of a flat netlist.

Flops, macros and cells with a hierarchical name belong to the unit of their
instance path. Any other cell belongs to the unit whose named cells (or output
ports) its fan-out reaches first, counted at the nearest logic depth. Where two units reach equal counts
there, the next depths decide, and an exact tie goes to the unit whose name
sorts first. A cell that reaches nothing takes the same rule on its fan-in.
"""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

from chain_balance import ROOTS, clock_root
from netlist import OUTPUT_PINS, Netlist, is_flop, plain

ANONYMOUS = re.compile(r"^_\d+_$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_LEF = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
SRAM_LEF = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef"

# Instances whose sub-instances are counted as units of their own
OPENED = {"u_resampler", "u_resampler.u_interpolator"}

# Levels of fan-out looked at before a tie is settled by name
TIE_DEPTH = 4


def lef_sizes(paths):
    """Width and height of every macro in the LEF files."""
    sizes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    return sizes


def scan_twin(master):
    match = re.match(r"^sg13g2_df(rbpq?_[12])$", master)
    return f"sg13g2_sdf{match.group(1)}" if match else None


def statements(path):
    """Instance statements counted straight from the text, apart from the parser."""
    count = 0
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if match and match.group(1) not in KEYWORDS:
                count += 1
    return count


def output_ports(path):
    """Bit names of every output port."""
    with open(path) as handle:
        text = handle.read()
    bits = set()
    for high, low, name in re.findall(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text, re.M):
        if high:
            bits.update(f"{name}[{index}]" for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1))
        else:
            bits.add(name)
    return bits


def normal(component):
    """An instance name without its generate index or instance number."""
    return re.sub(r"\d+$", "", re.sub(r"\[\d+\]$", "", component))


def is_named(name, master):
    """A cell that carries its unit in its name."""
    # Buffers that the layout flow adds get flat names of their own, so only
    # hierarchical names, flops and macros count.
    return not ANONYMOUS.match(name) and ("." in name or is_flop(master) or master.startswith("RM_"))


def unit_of(name):
    """Unit key and instance path of a named cell."""
    path = name.split(".")[:-1]
    if not path:
        return "vdb_top", ""
    depth = 1
    while depth < len(path) and ".".join(normal(part) for part in path[:depth]) in OPENED:
        depth += 1
    return ".".join(normal(part) for part in path[:depth]), ".".join(path[:depth])


def bits(net):
    """The nets of a connection, which may be a concatenation of bits."""
    if not net.startswith("{"):
        return [net]
    return [plain(bit) for bit in re.findall(r"\\\S+|[^,\s{}]+", net) if "'" not in bit]


class Attribution:

    def __init__(self, netlist, ports):
        self.netlist = netlist
        self.ports = set(ports)
        changed = True
        while changed:
            aliased = {right for left, right in netlist.aliases.items() if left in self.ports}
            changed = not aliased <= self.ports
            self.ports |= aliased
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        self.loads = defaultdict(list)
        self.drivers = {}
        for name, (master, pins) in netlist.cells.items():
            for pin, net in pins.items():
                driving = pin in OUTPUT_PINS or pin.endswith("DOUT")
                for bit in bits(net):
                    if driving:
                        self.outputs[name].append(bit)
                        self.drivers[bit] = name
                    else:
                        self.inputs[name].append(bit)
                        self.loads[bit].append(name)
        self.named = {name: unit_of(name)[0] for name, (master, _) in netlist.cells.items() if is_named(name, master)}
        self.ties = 0
        self.by_fan_in = 0

    def ends_forward(self, net):
        """Endpoints on a net's loads, and the anonymous cells to go on through."""
        ends, onward = [], []
        if net in self.ports:
            ends.append(("vdb_top", "port " + net))
        for cell in self.loads.get(net, []):
            if cell in self.named:
                ends.append((self.named[cell], cell))
            else:
                onward.append(cell)
        return ends, onward

    def ends_backward(self, net):
        seen = set()
        while net not in self.drivers and net in self.netlist.aliases and net not in seen:
            seen.add(net)
            net = self.netlist.aliases[net]
        cell = self.drivers.get(net)
        if cell is None:
            return [("vdb_top", "port " + net)], []
        if cell in self.named:
            return [(self.named[cell], cell)], []
        return [], [cell]

    def search(self, start, nets_of, ends_of):
        """Endpoint counts per unit, level by level from one cell."""
        levels = []
        seen_cells, seen_ends = {start}, set()
        frontier = [start]
        while frontier and len(levels) < TIE_DEPTH:
            counts = Counter()
            following = []
            for cell in frontier:
                for net in nets_of[cell]:
                    ends, onward = ends_of(net)
                    for unit, end in ends:
                        if end not in seen_ends:
                            seen_ends.add(end)
                            counts[unit] += 1
                    for other in onward:
                        if other not in seen_cells:
                            seen_cells.add(other)
                            following.append(other)
            if counts or levels:
                levels.append(counts)
            frontier = following
        return levels

    def choose(self, levels):
        if not levels:
            return None
        candidates = sorted(levels[0])
        best = max(levels[0].values())
        candidates = [unit for unit in candidates if levels[0][unit] == best]
        for counts in levels[1:]:
            if len(candidates) == 1:
                break
            best = max(counts[unit] for unit in candidates)
            candidates = [unit for unit in candidates if counts[unit] == best]
        if len(candidates) > 1:
            self.ties += 1
        return candidates[0]

    def unit(self, cell):
        if cell in self.named:
            return self.named[cell]
        unit = self.choose(self.search(cell, self.outputs, self.ends_forward))
        if unit is None:
            unit = self.choose(self.search(cell, self.inputs, self.ends_backward))
            if unit is not None:
                self.by_fan_in += 1
        return unit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", help="LEF with the SIZE of each master (default: the kit's cell and SRAM LEFs)")
    parser.add_argument("--fault", choices=["drop", "master"],
                        help="feed a bad input, on which the check must fail: drop one cell from the units, or give one cell an unknown master")
    args = parser.parse_args()

    for path in [args.netlist] + (args.lef or [CELL_LEF, SRAM_LEF]):
        if not os.path.isfile(path):
            print(f"FAIL {path} is missing")
            print("unit sizes FAIL")
            return 1
    sizes = lef_sizes(args.lef or [CELL_LEF, SRAM_LEF])
    netlist = Netlist(args.netlist)
    ports = output_ports(args.netlist)
    faults = []

    if args.fault == "master":
        victim = next(name for name, (master, _) in netlist.cells.items() if not is_named(name, master))
        netlist.cells[victim] = ("sg13g2_unknown_1", netlist.cells[victim][1])
        print(f"fault: {victim} given the master sg13g2_unknown_1")

    attribution = Attribution(netlist, ports)
    cells = list(netlist.cells)
    if args.fault == "drop":
        victim = next(name for name in cells if name not in attribution.named)
        cells.remove(victim)
        print(f"fault: {victim} left out of the units")

    rows = defaultdict(lambda: {"instances": set(), "cells": 0, "flops": 0, "core": 0, "pixel": 0, "area": 0.0, "scan_area": 0.0})
    macros = Counter()
    macro_area = 0.0
    unknown_masters = Counter()
    unrooted = []
    for name in cells:
        master, _ = netlist.cells[name]
        if master not in sizes:
            unknown_masters[master] += 1
            continue
        width, height = sizes[master]
        if master.startswith("RM_"):
            macros[master] += 1
            macro_area += width * height
            continue
        unit = attribution.unit(name)
        if unit is None:
            faults.append(f"{name} reaches no named cell or port")
            continue
        row = rows[unit]
        if name in attribution.named:
            row["instances"].add(unit_of(name)[1])
        row["cells"] += 1
        row["area"] += width * height
        twin = scan_twin(master)
        twin_size = sizes.get(twin, (width, height)) if twin else (width, height)
        row["scan_area"] += twin_size[0] * twin_size[1]
        if is_flop(master):
            row["flops"] += 1
            domain = ROOTS.get(clock_root(netlist, name), (None,))[0]
            if domain in ("core", "pixel"):
                row[domain] += 1
            else:
                unrooted.append(name)

    # Totals straight from the netlist, apart from the attribution
    total_cells = statements(args.netlist)
    total_macros = sum(1 for master, _ in netlist.cells.values() if master.startswith("RM_"))
    total_flops = sum(1 for master, _ in netlist.cells.values() if is_flop(master))
    total_area = sum(sizes[master][0] * sizes[master][1] for master, _ in netlist.cells.values()
                     if master in sizes and not master.startswith("RM_"))

    print(f"netlist {args.netlist}")
    print(f"{'unit':36} {'inst':>4} {'cells':>7} {'flops':>6} {'core':>6} {'pixel':>6} {'area um2':>10} {'share':>6} {'scan um2':>10}")
    order = sorted(rows, key=lambda unit: -rows[unit]["area"])
    sums = Counter()
    for unit in order:
        row = rows[unit]
        instances = len(row["instances"]) or 1
        print(f"{unit:36} {instances:>4} {row['cells']:>7,} {row['flops']:>6,} {row['core']:>6,} {row['pixel']:>6,} "
              f"{row['area']:>10,.0f} {100.0 * row['area'] / total_area:>5.1f}% {row['scan_area']:>10,.0f}")
        for key in ("cells", "flops", "core", "pixel", "area", "scan_area"):
            sums[key] += row[key]
    print(f"{'all units':36} {'':>4} {sums['cells']:>7,} {sums['flops']:>6,} {sums['core']:>6,} {sums['pixel']:>6,} "
          f"{sums['area']:>10,.0f} {'':>6} {sums['scan_area']:>10,.0f}")
    for master, count in sorted(macros.items()):
        print(f"macros {count} x {master}, {macro_area:,.0f} um2")
    anonymous = sum(1 for name in netlist.cells if name not in attribution.named)
    print(f"anonymous cells {anonymous:,}, settled by name on a tie {attribution.ties}, by fan-in {attribution.by_fan_in}")
    if sums["flops"]:
        print(f"pixel share {100.0 * sums['pixel'] / sums['flops']:.2f}% of the flops")

    if unknown_masters:
        faults.append(f"{sum(unknown_masters.values())} cells of masters without a LEF size, such as {sorted(unknown_masters)[0]}")
    if unrooted:
        faults.append(f"{len(unrooted)} flops reach no clock root, such as {unrooted[0]}")
    if sums["cells"] + sum(macros.values()) != total_cells:
        faults.append(f"units hold {sums['cells']:,} cells and {sum(macros.values())} macros, the netlist {total_cells:,} instances")
    if sum(macros.values()) != total_macros:
        faults.append(f"{sum(macros.values())} of {total_macros} macros counted")
    if sums["flops"] != total_flops or sums["core"] + sums["pixel"] != total_flops:
        faults.append(f"units hold {sums['flops']:,} flops ({sums['core']:,} core, {sums['pixel']:,} pixel), the netlist {total_flops:,}")
    if abs(sums["area"] - total_area) > 0.01:
        faults.append(f"units hold {sums['area']:,.2f} um2, the netlist {total_area:,.2f} um2")

    for fault in faults:
        print(f"FAIL {fault}")
    print("unit sizes " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
