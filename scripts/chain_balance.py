#!/usr/bin/env python3
"""Flops per clock domain and scan chain balance of a netlist.

On a netlist before stitching it gives the chains that the domain split
allows; on a stitched one it follows each chain from its scan_in port.
"""

import argparse
import re
import sys

from netlist import Netlist, is_flop

ROOTS = {"u_core_root_a": ("core", "A"), "u_core_root_b": ("core", "B"), "u_pix_root": ("pixel", "B")}
CHAINS = {("core", "A"): 4, ("core", "B"): 3, ("pixel", "B"): 1}
FIRST_STAGE = re.compile(r"(^|\.)stage1(\$|$)")
REPEATERS = ("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")


def clock_root(netlist, flop):
    """The clock root instance that a flop's clock comes from."""
    net = netlist.cells[flop][1].get("CLK")
    for _ in range(64):
        if net is None:
            return None
        found = netlist.driver(net)
        if found is None:
            return net
        cell, pin = found
        master, pins = netlist.cells[cell]
        if master.startswith("sg13g2_mux2") and cell.endswith(".u_mux"):
            return cell[: -len(".u_mux")]
        net = pins.get("CLK") if "gcp" in master else pins.get("A")
    return None


def next_on_chain(netlist, net, scan_flops):
    """The scan flop whose SCD the net reaches, through buffers and inverters."""
    queue, seen = [net], {net}
    while queue:
        net = queue.pop(0)
        loads = netlist.loads.get(net, [])
        for cell, pin in loads:
            if pin == "SCD" and cell in scan_flops:
                return cell
        for cell, pin in loads:
            master, pins = netlist.cells[cell]
            if pin == "A" and master.startswith(REPEATERS):
                out = pins.get("X", pins.get("Y"))
                if out and out not in seen:
                    seen.add(out)
                    queue.append(out)
    return None


def trace_chain(netlist, start, scan_flops):
    """Flops in order from a scan_in net to the end of its chain."""
    chain, net, seen = [], start, set()
    while True:
        cell = next_on_chain(netlist, net, scan_flops)
        if cell is None or cell in seen:
            return chain
        seen.add(cell)
        chain.append(cell)
        pins = netlist.cells[cell][1]
        net = pins.get("Q", pins.get("Q_N"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--limit-pct", type=float, default=5.0, help="largest spread of chain lengths")
    parser.add_argument("--report-only", action="store_true", help="print the verdict but exit 0 on imbalance")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    flops = [name for name, (master, _) in netlist.cells.items() if is_flop(master)]
    roots = {flop: clock_root(netlist, flop) for flop in flops}
    unknown = sorted(flop for flop, root in roots.items() if root not in ROOTS)
    counts = {}
    for flop, root in roots.items():
        if root in ROOTS:
            counts[ROOTS[root]] = counts.get(ROOTS[root], 0) + 1
    core = sum(count for (domain, _), count in counts.items() if domain == "core")
    pixel = counts.get(("pixel", "B"), 0)

    print(f"netlist {args.netlist}")
    print(f"{'domain':8} {'group':6} flops")
    for key in sorted(counts):
        print(f"{key[0]:8} {key[1]:6} {counts[key]}")
    print(f"{'all':15} {len(flops)}")
    if flops:
        print(f"pixel share {100.0 * pixel / max(1, core + pixel):.2f}% (12.0 to 13.0% for one pixel chain)")
    faults = []
    if unknown:
        faults.append(f"{len(unknown)} flops reach no clock root, such as {unknown[0]}")

    scan_flops = {name for name, (master, pins) in netlist.cells.items() if master.startswith("sg13g2_sdf")}
    stitched = any(netlist.cells[name][1].get("SCD") for name in scan_flops)
    rows = []
    if stitched:
        for index in range(8):
            chain = trace_chain(netlist, f"scan_in[{index}]", scan_flops)
            kinds = sorted({ROOTS.get(roots.get(flop), ("?", "?")) for flop in chain})
            rows.append((f"scan_in[{index}]", kinds, len(chain)))
            if len(kinds) != 1:
                faults.append(f"chain {index} spans {kinds}")
            if chain and FIRST_STAGE.search(chain[-1]):
                faults.append(f"chain {index} ends on the synchronizer first stage {chain[-1]}")
        on_chains = sum(length for _, _, length in rows)
        if on_chains != len(flops):
            faults.append(f"{len(flops) - on_chains} flops are on no chain")
    else:
        core_chains = CHAINS[("core", "A")] + CHAINS[("core", "B")]
        for chain in range(core_chains):
            group = "A" if chain < CHAINS[("core", "A")] else "B"
            length = core // core_chains + (1 if chain < core % core_chains else 0)
            rows.append((f"planned {chain}", [("core", group)], length))
        rows.append(("planned 7", [("pixel", "B")], pixel))

    print(f"{'chain':12} {'domain':8} {'group':6} length")
    for name, kinds, length in rows:
        domain = "/".join(kind[0] for kind in kinds) or "-"
        group = "/".join(kind[1] for kind in kinds) or "-"
        print(f"{name:12} {domain:8} {group:6} {length}")
    lengths = [length for _, _, length in rows]
    shortest, longest = min(lengths), max(lengths)
    spread = 100.0 * (longest - shortest) / shortest if shortest else float("inf")
    print(f"spread {spread:.2f}% of the shortest chain (limit {args.limit_pct:g}%)")
    if spread > args.limit_pct:
        faults.append(f"chains {spread:.2f}% apart")

    for fault in faults:
        print(f"FAIL {fault}")
    print("chain balance " + ("FAIL" if faults else "PASS"))
    return 1 if faults and not args.report_only else 0


if __name__ == "__main__":
    sys.exit(main())
