#!/usr/bin/env python3
"""Scan chains of a stitched netlist, traced from each scan_in port to its scan_out port, as JSON."""

import argparse
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

from netlist import Netlist

CHAINS = 8
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")
INVERTERS = ("sg13g2_inv_",)
DOMAINS = {"clk_core": "core", "clk_pix": "pixel"}
GROUPS = {"rise": "A", "fall": "B"}
ROOT_MUX = ".u_mux"


class DescriptionError(Exception):
    pass


def source(netlist, net, what):
    """The port that drives a net through buffers and inverters, and the number of inversions."""
    inversions = 0
    for _ in range(64):
        found = netlist.driver(net)
        if found is None:
            return net, inversions
        cell, _ = found
        master, pins = netlist.cells[cell]
        if master.startswith(INVERTERS):
            inversions += 1
        elif not master.startswith(BUFFERS):
            raise DescriptionError(f"{what} passes {master} {cell}")
        net = pins["A"]
    raise DescriptionError(f"{what} has no source within 64 cells")


def clock_root(netlist, flop):
    """The clock root of a flop and the inversions between the root and the flop."""
    net = netlist.cells[flop][1].get("CLK")
    inversions = 0
    for _ in range(64):
        found = netlist.driver(net) if net else None
        if found is None:
            raise DescriptionError(f"the clock of {flop} reaches no clock root")
        cell, _ = found
        master, pins = netlist.cells[cell]
        if cell.endswith(ROOT_MUX) and master.startswith("sg13g2_mux2"):
            return cell[: -len(ROOT_MUX)], inversions
        if master.startswith(INVERTERS):
            inversions += 1
            net = pins["A"]
        elif master.startswith(BUFFERS):
            net = pins["A"]
        elif "gcp" in master:
            net = pins["CLK"]
        else:
            raise DescriptionError(f"the clock of {flop} passes {master} {cell}")
    raise DescriptionError(f"the clock of {flop} reaches no root within 64 cells")


def root_modes(netlist, root):
    """Domain and scan edge of a clock root mux: its functional clock port and the sense of scan_clk."""
    pins = netlist.cells[root + ROOT_MUX][1]
    functional, _ = source(netlist, pins["A0"], f"the functional input of {root}")
    scan, inversions = source(netlist, pins["A1"], f"the scan input of {root}")
    select, select_inversions = source(netlist, pins["S"], f"the select of {root}")
    if functional not in DOMAINS or scan != "scan_clk" or select != "test_mode" or select_inversions % 2:
        raise DescriptionError(f"{root} selects {functional} or {scan} by {select}, not a clock root of the design")
    return DOMAINS[functional], inversions


def reached(netlist, net):
    """Every load that a net reaches through buffers and inverters, with the inversions on the way."""
    queue, seen, loads = [(net, 0)], {net}, []
    while queue:
        net, inversions = queue.pop(0)
        for cell, pin in netlist.loads.get(net, []):
            master, pins = netlist.cells[cell]
            forward = master.startswith(BUFFERS) or master.startswith(INVERTERS)
            if pin == "A" and forward:
                out = pins.get("X", pins.get("Y"))
                if out and out not in seen:
                    seen.add(out)
                    queue.append((out, inversions + master.startswith(INVERTERS)))
            else:
                loads.append((cell, pin, net, inversions))
    return loads


def trace(netlist, index, scan_flops):
    """Flops of one chain in shift order, from scan_in[index] to scan_out[index]."""
    flops, net, seen = [], f"scan_in[{index}]", set()
    while True:
        loads = reached(netlist, net)
        following = [load for load in loads if load[1] == "SCD" and load[0] in scan_flops]
        if len(following) > 1:
            raise DescriptionError(f"chain {index} forks after {flops[-1] if flops else net}")
        if following:
            flop, _, _, inversions = following[0]
            if inversions % 2:
                raise DescriptionError(f"chain {index} inverts before {flop}")
            if flop in seen:
                raise DescriptionError(f"chain {index} loops at {flop}")
            seen.add(flop)
            flops.append(flop)
            net = netlist.cells[flop][1]["Q"]
            continue
        gates = [load for load in loads if netlist.cells[load[0]][0].startswith("sg13g2_and2")
                 and scan_outputs(netlist, netlist.cells[load[0]][1]["X"])]
        if len(gates) != 1 or not flops:
            raise DescriptionError(f"chain {index} ends at {net} without a scan output gate")
        gate, pin, _, inversions = gates[0]
        pins = netlist.cells[gate][1]
        enable, enable_inversions = source(netlist, pins["B" if pin == "A" else "A"], f"the scan output gate {gate}")
        outputs = scan_outputs(netlist, pins["X"])
        if enable != "test_mode" or enable_inversions % 2 or inversions % 2 or outputs != [(f"scan_out[{index}]", 0)]:
            raise DescriptionError(f"chain {index} leaves through {gate} to {outputs}, gated by {enable}")
        return flops


def scan_outputs(netlist, net):
    """The scan_out ports that a net reaches through buffers and inverters, with the inversions on the way."""
    queue, seen, ports = [(net, 0)], {net}, []
    while queue:
        net, inversions = queue.pop(0)
        if re.fullmatch(r"scan_out\[\d+\]", net):
            ports.append((net, inversions % 2))
        for cell, pin in netlist.loads.get(net, []):
            master, pins = netlist.cells[cell]
            out = pins.get("X", pins.get("Y"))
            if pin == "A" and master.startswith(BUFFERS + INVERTERS) and out not in seen:
                seen.add(out)
                queue.append((out, inversions + master.startswith(INVERTERS)))
    return ports


def stitch_record(path):
    """Flops of each chain as the stitching step wrote them, in scan_in order."""
    chains = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if line.startswith("chain "):
            chains.append([])
        elif fields and chains:
            chains[-1].append(re.sub(r"\\(.)", r"\1", fields[0]))
    return chains


def commit():
    result = subprocess.run(["git", "rev-parse", "--short=7", "HEAD"], capture_output=True, text=True,
                            cwd=Path(__file__).resolve().parent)
    return result.stdout.strip() if result.returncode == 0 else "unknown"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="stitched netlist, the copy that is handed over")
    parser.add_argument("--stitch-record", type=Path, required=True, help="chain order written by the stitching step")
    parser.add_argument("--source", required=True, help="the database that the netlist was written from")
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    try:
        if not args.netlist.is_file():
            raise DescriptionError(f"netlist {args.netlist} is missing")
        if not args.stitch_record.is_file():
            raise DescriptionError(f"stitch record {args.stitch_record} is missing")
        netlist = Netlist(args.netlist)
        scan_flops = {name for name, (master, _) in netlist.cells.items() if master.startswith("sg13g2_sdf")}
        roots = {}
        chains = []
        for index in range(CHAINS):
            flops = trace(netlist, index, scan_flops)
            kinds = set()
            for flop in flops:
                root, inversions = clock_root(netlist, flop)
                if root not in roots:
                    roots[root] = root_modes(netlist, root)
                domain, scan_inversions = roots[root]
                edge = "fall" if (inversions + scan_inversions) % 2 else "rise"
                kinds.add((root, domain, edge))
            if len(kinds) != 1:
                raise DescriptionError(f"chain {index} mixes clock roots, domains or edges: {sorted(kinds)}")
            root, domain, edge = kinds.pop()
            chains.append({
                "index": index,
                "scan_in": f"scan_in[{index}]",
                "scan_out": f"scan_out[{index}]",
                "group": GROUPS[edge],
                "edge": edge,
                "domain": domain,
                "clock_root": root,
                "length": len(flops),
                "flops": flops,
            })

        on_chains = sum(chain["length"] for chain in chains)
        if on_chains != len(scan_flops):
            raise DescriptionError(f"{len(scan_flops) - on_chains} scan flops of {args.netlist} are on no chain")
        record = stitch_record(args.stitch_record)
        if record != [chain["flops"] for chain in chains]:
            differing = next(index for index in range(CHAINS)
                             if index >= len(record) or record[index] != chains[index]["flops"])
            raise DescriptionError(f"chain {differing} of the netlist differs from {args.stitch_record}")
    except DescriptionError as error:
        print(f"scan description: FAIL, {error}")
        return 1

    description = {
        "design": "vdb_top",
        "netlist": args.netlist.name,
        "netlist_sha256": hashlib.sha256(args.netlist.read_bytes()).hexdigest(),
        "source": args.source,
        "commit": commit(),
        "scan_clock": "scan_clk",
        "scan_period_ns": 40.0,
        "chains": chains,
    }
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(json.dumps(description, indent=1) + "\n")
    lengths = [chain["length"] for chain in chains]
    spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths)
    for chain in chains:
        print(f"chain {chain['index']} group {chain['group']} {chain['domain']:5} {chain['clock_root']:13} "
              f"length {chain['length']}")
    print(f"scan description: {args.output}, {on_chains} flops on {CHAINS} chains, spread {spread:.2f}%, "
          f"same order as {args.stitch_record}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
