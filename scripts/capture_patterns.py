#!/usr/bin/env python3
"""Random scan patterns with a capture cycle for vdb_top, written from the scan chain description."""

import argparse
import hashlib
import json
import random
import re
import sys
from pathlib import Path

RANDOM_PATTERNS = 64
RESET_PATTERNS = (("reset_core", 3), ("reset_pix", 3), ("reset_both", 2))
RESET_LEVELS = {"random": ("1", "1"), "reset_core": ("0", "1"), "reset_pix": ("1", "0"), "reset_both": ("0", "0")}
HELD_INPUTS = {"clk_core", "clk_pix", "scan_clk", "scan_en", "test_mode", "mbist_en", "scan_in"}
PORT = re.compile(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;", re.M)


class PatternError(Exception):
    pass


def input_ports(netlist):
    """Input ports of the netlist and their widths, in the order of declaration."""
    if not netlist.is_file():
        raise PatternError(f"netlist {netlist} is missing")
    ports = {}
    for high, low, name in PORT.findall(netlist.read_text()):
        ports[name] = abs(int(high) - int(low)) + 1 if high else 1
    for name in ("rst_core_n", "rst_pix_n"):
        if ports.get(name) != 1:
            raise PatternError(f"{netlist} has no one-bit input {name}")
    return ports


def read_lengths(path):
    if not path.is_file():
        raise PatternError(f"scan description {path} is missing")
    try:
        description = json.loads(path.read_text())
        chains = description["chains"]
        lengths = [len(chain["flops"]) for chain in chains]
        if [chain["index"] for chain in chains] != list(range(len(chains))) or not chains:
            raise PatternError(f"chains of {path} are not numbered 0 to {len(chains) - 1}")
        return description, lengths
    except (ValueError, KeyError, TypeError) as error:
        raise PatternError(f"{path} is no scan description: {error!r}") from None


def bits(generator, count):
    return "".join(generator.choice("01") for _ in range(count))


def make_patterns(seed, lengths, ports):
    generator = random.Random(seed)
    kinds = ["random"] * RANDOM_PATTERNS + [kind for kind, count in RESET_PATTERNS for _ in range(count)]
    patterns = []
    for index, kind in enumerate(kinds):
        load = [bits(generator, length) for length in lengths]
        inputs = {name: bits(generator, width) for name, width in ports.items() if name not in HELD_INPUTS}
        inputs["rst_core_n"], inputs["rst_pix_n"] = RESET_LEVELS[kind]
        patterns.append({"index": index, "kind": kind, "load": load, "inputs": inputs})
    return patterns


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", type=Path, required=True, help="scan chain description of the hand-off")
    parser.add_argument("--netlist", type=Path,
                        help="scan netlist for the input ports, by default the one that the description names beside it")
    parser.add_argument("--seed", type=int, default=1303)
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    try:
        description, lengths = read_lengths(args.chains)
        netlist = args.netlist or args.chains.parent / description.get("netlist", "")
        ports = input_ports(netlist)
        patterns = make_patterns(args.seed, lengths, ports)
    except PatternError as error:
        print(f"patterns: FAIL, {error}")
        return 1

    result = {
        "seed": args.seed,
        "chain_description": str(args.chains.resolve()),
        "netlist_sha256": hashlib.sha256(netlist.read_bytes()).hexdigest(),
        "count": len(patterns),
        "patterns": patterns,
    }
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(json.dumps(result, indent=1) + "\n")
    kinds = {}
    for pattern in patterns:
        kinds[pattern["kind"]] = kinds.get(pattern["kind"], 0) + 1
    print(f"patterns: {len(patterns)} with seed {args.seed} ({', '.join(f'{count} {kind}' for kind, count in kinds.items())}), "
          f"chains of {', '.join(map(str, lengths))} flops, {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
