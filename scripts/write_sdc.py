#!/usr/bin/env python3
"""Stand-alone SDC of one mode: the project constraints with sourced files inlined and clock arrivals as numbers."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ARRIVAL_HELPER = "/opt/signoff/sdc.tcl"
SCRIPT_DIR = re.compile(r"^\s*set\s+(\w+)\s+\[file dirname \[info script\]\]\s*$")
SOURCE = re.compile(r"^\s*source\s+(.+?)\s*$")
ARRIVAL = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
DELAY = re.compile(r"^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(.*?)\s*$")
NUMBER = re.compile(r"^-?\d+(\.\d*)?$")


class SdcError(Exception):
    pass


def read_arrivals(path):
    """Reference pin, early and late arrival of each clock, as measured on the layout."""
    arrivals = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 6 or fields[0] != "clock":
            raise SdcError(f"{path}: unparsed line '{line}'")
        arrivals[fields[1]] = {"pin": fields[2], "early": fields[3], "late": fields[4], "mean": fields[5]}
    if not arrivals:
        raise SdcError(f"{path} holds no clock")
    return arrivals


def sourced_file(argument, folder, folder_variables):
    """The file that a source line names, relative to the SDC that holds it."""
    argument = argument.strip()
    if argument == ARRIVAL_HELPER:
        return None
    match = re.fullmatch(r"\[file join (\[file dirname \[info script\]\]|\$(\w+)) (\S+)\]", argument)
    if not match or (match.group(2) and match.group(2) not in folder_variables):
        raise SdcError(f"can't resolve 'source {argument}'")
    return folder / match.group(3)


def delay_lines(indent, command, variable, words, clocks):
    """A delay set against a measured arrival, rewritten with the arrival as a number."""
    if variable not in clocks:
        raise SdcError(f"${variable} is no clock arrival")
    clock = clocks[variable]
    tokens = words.split()
    sides = [token for token in tokens if token in ("-max", "-min")]
    if len(sides) > 1:
        raise SdcError(f"both -max and -min in '{command} {words}'")
    if sides:
        at = tokens.index(sides[0])
        value = tokens[at + 1] if at + 1 < len(tokens) else ""
        rest = tokens[:at] + tokens[at + 2:]
        pairs = [(sides[0], value)]
    else:
        value = next((token for token in tokens if NUMBER.match(token)), "")
        rest = [token for token in tokens if token != value]
        pairs = [("-max", value), ("-min", value)]
    if not NUMBER.match(value):
        raise SdcError(f"no delay value in '{command} {words}'")

    lines = []
    sign = "+" if command == "set_input_delay" else "-"
    for side, value in pairs:
        arrival = f"${clock}_{'late' if side == '-max' else 'early'}"
        lines.append(f"{indent}{command} -clock {clock} {side} [expr {{{value} {sign} {arrival}}}] {' '.join(rest)}")
    return lines


def inline(path, arrivals, clocks, written, lines, depth=0):
    """Append the lines of one SDC file, with its sourced files inlined."""
    if depth > 8 or not path.is_file():
        raise SdcError(f"{path} is missing or sourced too deep")
    folder = path.parent
    folder_variables = set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path.relative_to(ROOT)}:{number}"
        match = SCRIPT_DIR.match(line)
        if match:
            folder_variables.add(match.group(1))
            continue

        match = SOURCE.match(line)
        if match:
            sourced = sourced_file(match.group(1), folder, folder_variables)
            if sourced is None:
                lines.append("# They count from the register nearest the mean, measured once on the")
                lines.append("# layout after the clock tree, so the clocks are propagated.")
                lines.append("set_propagated_clock [all_clocks]")
            else:
                lines.append(f"# From {sourced.relative_to(ROOT)}")
                inline(sourced, arrivals, clocks, written, lines, depth + 1)
            continue

        match = ARRIVAL.match(line)
        if match:
            variable, clock = match.groups()
            if clock not in arrivals:
                raise SdcError(f"{where}: no arrival measured for {clock}")
            clocks[variable] = clock
            if clock not in written:
                written.add(clock)
                arrival = arrivals[clock]
                lines.append(f"# {clock} reaches {arrival['pin']}")
                lines.append(f"# {arrival['early']} ns (early) to {arrival['late']} ns (late) after its edge")
                lines.append(f"set {clock}_early {arrival['early']}")
                lines.append(f"set {clock}_late {arrival['late']}")
            continue

        match = DELAY.match(line)
        if match:
            try:
                lines += delay_lines(*match.groups(), clocks)
            except SdcError as error:
                raise SdcError(f"{where}: {error}") from None
            continue

        if re.search(r"info script|at_mean_arrival|mean_clock_arrival|\{\*\}|\bsource\b|\bunset_", line):
            raise SdcError(f"{where}: can't write '{line.strip()}' stand-alone")
        lines.append(line)


def commit():
    result = subprocess.run(["git", "rev-parse", "--short=7", "HEAD"], capture_output=True, text=True, cwd=ROOT)
    return result.stdout.strip() if result.returncode == 0 else "unknown"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", type=Path, help="project constraints of the mode")
    parser.add_argument("--arrivals", type=Path, required=True, help="clock arrivals written by write_sdc.tcl")
    parser.add_argument("--layout", required=True, help="layout and parasitics the arrivals come from")
    parser.add_argument("--corner", required=True, help="corner the arrivals come from")
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    try:
        arrivals = read_arrivals(args.arrivals)
        body = []
        clocks = {}
        written = set()
        inline(args.sdc.resolve(), arrivals, clocks, written, body)
    except SdcError as error:
        print(f"write_sdc: FAIL, {error}")
        return 1

    header = [
        "# Stand-alone constraints of vdb_top, written by scripts/write_sdc.py from",
        f"# {args.sdc} at commit {commit()}",
        "# with the files that it sources inlined. The clock arrivals are numbers measured on",
        f"# {args.layout}",
        f"# at the {args.corner} corner, and hold for that layout and corner only.",
        "# Read the file with that corner's libraries and SPEF, and the other",
        "# corner's file with its own.",
        "",
    ]
    text = re.sub(r"\n{3,}", "\n\n", "\n".join(header + body) + "\n")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"write_sdc: {args.output} from {args.sdc} with the arrivals of {', '.join(sorted(arrivals))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
