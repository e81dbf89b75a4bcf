#!/usr/bin/env python3
"""Simulation checks of vdb_top: scan shift, capture and memory BIST on a netlist, reset and the review bench on the RTL and a netlist."""

import argparse
import hashlib
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
# The longest review case, shadow_reset_write, took 674 s on the final
# netlist while other checks ran beside it.
TIME_LIMIT_S = 1800
CORE_PERIOD_NS = 8.695
STATEMENT = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+[ \t]|[A-Za-z_][\w$]*)\s*\(", re.M)
MACRO_PINS = ("A_MEN", "B_MEN", "A_BIST_MEN", "B_BIST_MEN", "A_BIST_EN", "B_BIST_EN")


class CheckError(Exception):
    pass


def plain(token):
    """A netlist name without Verilog's escape."""
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


def reference(token):
    """A name as it may follow a dot in a hierarchical reference."""
    token = token.strip()
    return token + " " if token.startswith("\\") else token


class Netlist:
    """Instances of a flat netlist, by plain name, with their statement text."""

    def __init__(self, path):
        if not path.is_file():
            raise CheckError(f"netlist {path} is missing")
        self.path = path
        self.text = path.read_text()
        self.index()

    def index(self):
        self.instances = {}
        for match in STATEMENT.finditer(self.text):
            master, token = match.groups()
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            end = self.text.index(";", match.end())
            self.instances[plain(token)] = (master, token, match.start(), end)

    def of_master(self, master):
        return sorted((name for name, entry in self.instances.items() if entry[0] == master), key=natural)

    def pin(self, name, pin):
        """The net on one pin of an instance."""
        _, _, start, end = self.instances[name]
        match = re.search(r"\.%s\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)" % pin, self.text[start:end])
        if not match:
            raise CheckError(f"{name} has no pin {pin}")
        return match.group(1).strip()

    def reconnect(self, name, pin, net):
        """The netlist text with one pin of one instance moved to another net."""
        _, _, start, end = self.instances[name]
        statement = re.sub(r"(\.%s\s*\()\s*(\\\S+\s|[^()\s]+)\s*\)" % pin, lambda match: f"{match.group(1)}{net} )",
                           self.text[start:end], count=1)
        self.text = self.text[:start] + statement + self.text[end:]
        self.index()


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_chains(path, netlist):
    """Chains of the scan description, in the order of the scan_in bits."""
    if not path.is_file():
        raise CheckError(f"scan description {path} is missing")
    try:
        description = json.loads(path.read_text())
        chains = description["chains"]
        for index, chain in enumerate(chains):
            if (chain["index"], chain["scan_in"], chain["scan_out"]) != (index, f"scan_in[{index}]", f"scan_out[{index}]"):
                raise CheckError(f"chain {index} of {path} is named {chain['index']}, {chain['scan_in']}, {chain['scan_out']}")
            if (chain["group"], chain["edge"]) not in (("A", "rise"), ("B", "fall")):
                raise CheckError(f"chain {index} of {path} is in group {chain['group']} on the {chain['edge']} edge")
    except (ValueError, KeyError, TypeError) as error:
        raise CheckError(f"{path} is no scan description: {error!r}") from None
    if len(chains) != 8:
        raise CheckError(f"{path} holds {len(chains)} chains, not 8")
    for index, chain in enumerate(chains):
        if len(chain["flops"]) != chain["length"]:
            raise CheckError(f"chain {index} of {path} lists {len(chain['flops'])} flops but says {chain['length']}")
        missing = [flop for flop in chain["flops"] if flop not in netlist.instances]
        if missing:
            raise CheckError(f"{len(missing)} flops of chain {index} are not in {netlist.path}, such as {missing[0]}")
    digest = hashlib.sha256(netlist.path.read_bytes()).hexdigest()
    if digest != description.get("netlist_sha256"):
        print(f"scan: note, {path} was written for another netlist than {netlist.path} ({description.get('netlist')})")
    return chains


def kit_models(macro):
    kit = os.environ.get("KIT_DIR") or (os.environ.get("PDK_ROOT", "") + "/ihp-sg13g2/libs.ref")
    cells = Path(kit) / "sg13g2_stdcell" / "verilog"
    sram = Path(kit) / "sg13g2_sram" / "verilog"
    models = {
        "cells": [cells / "sg13g2_udp.v", cells / "sg13g2_stdcell.v"],
        "macro": sram / f"{macro}.v",
        "core": sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    }
    for path in models["cells"] + [models["macro"], models["core"]]:
        if not path.is_file():
            raise CheckError(f"kit model {path} is missing")
    return models


def design_macro():
    return json.loads((ROOT / "design.json").read_text())["macros"][0]


def write_sources(path, files, defines=(), include_dirs=()):
    lines = [f"+define+{define}" for define in defines]
    lines += [f"+incdir+{directory}" for directory in include_dirs]
    lines += [str(file) for file in files]
    path.write_text("\n".join(lines) + "\n")


def macro_pin_lines(netlist, macros):
    """Declarations that bring each macro's enable and BIST clock pins to the bench."""
    lines = [f"localparam int MACROS = {len(macros)};"]
    names = ", ".join(f'"{name}"' for name in macros)
    lines.append(f"localparam string MACRO_NAME [MACROS] = '{{{names}}};")
    lines.append("wire [6 * MACROS - 1:0] macro_enables;")
    lines.append("wire [2 * MACROS - 1:0] macro_bist_clocks;")
    lines.append("wire [2 * MACROS - 1:0] macro_bist_accesses;")
    for index, name in enumerate(macros):
        path = "dut." + reference(netlist.instances[name][1])
        enables = ", ".join(f"{path}.{pin}" for pin in MACRO_PINS)
        lines.append(f"assign macro_enables[6 * {index} +: 6] = {{{enables}}};")
        lines.append(f"assign macro_bist_clocks[2 * {index} +: 2] = {{{path}.A_BIST_CLK, {path}.B_BIST_CLK}};")
        lines.append(f"assign macro_bist_accesses[2 * {index} +: 2] = {{{path}.A_BIST_WEN, {path}.B_BIST_REN}};")
    return lines


def simulate(command, sources, top, log):
    """Run one bench; the exit code (None on a time-out), its output and seconds."""
    line = command.replace("{sources}", str(sources)).replace("{top}", top)
    start = time.monotonic()
    process = subprocess.Popen(line, shell=True, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=TIME_LIMIT_S)
        code = process.returncode
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        code = None
    log.write_text(f"{line}\n{output}")
    return code, output, time.monotonic() - start


def judge(name, prefix, result, log, shown=None):
    """True when the bench ran to its end, reported a pass and the simulator agreed."""
    code, output, seconds = result
    lines = [line for line in output.splitlines() if line.startswith(prefix + " ")]
    for line in lines:
        if shown is None or re.match(shown, line):
            print(line)
    verdict = lines[-1] if lines and lines[-1] in (f"{prefix} PASS", f"{prefix} FAIL") else None
    if code is None:
        print(f"{name}: no end after {TIME_LIMIT_S} s")
    elif verdict is None:
        print(f"{name}: the bench did not finish (exit {code}); last lines of {log}:")
        for line in output.splitlines()[-15:]:
            print("  " + line)
    elif code != 0 and verdict.endswith("PASS"):
        print(f"{name}: the bench passed but the simulator exited {code}; see {log}")
    passed = code == 0 and verdict == f"{prefix} PASS"
    print(f"{name}: {'PASS' if passed else 'FAIL'} in {seconds:.0f} s")
    return passed


def prepare_out(path):
    path.mkdir(parents=True, exist_ok=True)
    return path


# Scan shift

def break_chain(netlist, chains, index):
    """Skip the middle flop of a chain by moving its successor's SCD onto the flop's own SCD net."""
    flops = chains[index]["flops"]
    middle = len(flops) // 2
    skipped, successor = flops[middle], flops[middle + 1]
    netlist.reconnect(successor, "SCD", netlist.pin(skipped, "SCD"))
    return f"chain {index} skips {skipped}"


def open_enable(netlist, chains, macros):
    """Drive A_MEN of the first macro from a flop of chain 0, as if its test-mode gate were missing."""
    flop = chains[0]["flops"][len(chains[0]["flops"]) // 2]
    netlist.reconnect(macros[0], "A_MEN", netlist.pin(flop, "Q"))
    return f"A_MEN of {macros[0]} follows {flop}"


def swap_flops(chains, index):
    """Swap two neighbouring flops in the middle of one chain of the description, not in the netlist."""
    flops = chains[index]["flops"]
    middle = len(flops) // 2
    flops[middle], flops[middle + 1] = flops[middle + 1], flops[middle]
    return f"chain {index} of the description lists {flops[middle]} before {flops[middle + 1]}"


def chain_lines(netlist, chains, seed):
    """Declarations of the chains and of every flop's output, in shift order."""
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    falling = ", ".join("1" if chain["edge"] == "fall" else "0" for chain in chains)
    starts = ", ".join(str(sum(chain["length"] for chain in chains[:index])) for index in range(len(chains)))
    flops = [flop for chain in chains for flop in chain["flops"]]
    names = ",\n    ".join(f'"{flop}"' for flop in flops)
    lines = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};",
        f"localparam bit CHAIN_FALLING [CHAINS] = '{{{falling}}};",
        f"localparam int CHAIN_START [CHAINS] = '{{{starts}}};",
        f"localparam int FLOPS = {len(flops)};",
        f"localparam string FLOP_NAME [FLOPS] = '{{\n    {names}}};",
        f"localparam int SEED = {seed};",
        "wire [FLOPS - 1:0] chain_state;",
    ]
    for index, flop in enumerate(flops):
        lines.append(f"assign chain_state[{index}] = dut.{reference(netlist.instances[flop][1])}.Q;")
    return lines


def check_scan(args):
    out = prepare_out(args.out)
    netlist = Netlist(args.netlist)
    chains = read_chains(args.chains, netlist)
    macro = design_macro()
    macros = netlist.of_master(macro)
    if not macros:
        raise CheckError(f"no {macro} in {args.netlist}")
    models = kit_models(macro)

    netlist_file = args.netlist
    if args.fault == "order":
        print(f"scan: deliberate fault, {swap_flops(chains, 5)}")
    elif args.fault:
        change = break_chain(netlist, chains, 3) if args.fault == "chain" else open_enable(netlist, chains, macros)
        print(f"scan: deliberate fault, {change}")
        netlist_file = out / "netlist_fault.v"
        netlist_file.write_text(netlist.text)

    lines = chain_lines(netlist, chains, args.seed) + macro_pin_lines(netlist, macros)
    (out / "scan_netlist.svh").write_text("\n".join(lines) + "\n")

    sources = out / "sources.f"
    write_sources(sources, models["cells"] + [models["macro"], models["core"], netlist_file.resolve(),
                                              ROOT / "tests/scan/scan_tb.sv"],
                  defines=["FUNCTIONAL"], include_dirs=[out.resolve()])
    lengths = ", ".join(f"{chain['length']}{chain['group']}" for chain in chains)
    print(f"scan: {netlist_file}, chains of {args.chains}: {lengths}")
    result = simulate(args.simulate, sources.resolve(), "scan_tb", out / "scan.log")
    return judge("scan shift", "scan", result, out / "scan.log")


# Memory BIST

def table_rows(lines, header):
    """Rows of the reStructuredText simple table whose header row is the given words."""
    for at, line in enumerate(lines):
        if [word.strip("`").lower() for word in line.split()] != header:
            continue
        rows = []
        for row in lines[at + 2:]:
            if re.fullmatch(r"[= ]+", row):
                return rows
            rows.append(row.split())
        break
    raise CheckError(f"no table with the columns {' '.join(header)}")


def read_procedure(path):
    """Steps of the memory BIST sequence and the range of the mbist_done edge, from the test procedure."""
    if not path.is_file():
        raise CheckError(f"test procedure {path} is missing")
    lines = path.read_text().splitlines()
    codes = {"0": 0, "1": 1, "X": 2, "result": 3}
    steps = []
    for row in table_rows(lines, ["step", "mbist_en", "resets", "cycles", "mbist_done", "mbist_fail"]):
        if len(row) != 6 or row[1] not in ("0", "1") or row[2] not in ("0", "1") \
                or not row[3].replace(",", "").isdigit() or row[4] not in codes or row[5] not in codes:
            raise CheckError(f"{path}: unparsed BIST step {' '.join(row)}")
        steps.append({"name": row[0], "mbist_en": int(row[1]), "resets": int(row[2]),
                      "cycles": int(row[3].replace(",", "")), "done": codes[row[4]], "fail": codes[row[5]]})
    if not steps:
        raise CheckError(f"{path}: the BIST sequence has no steps")
    edges = [re.search(r"edge of ``mbist_done``\s+([\d,]+)(?: to ([\d,]+))?\s", line + " ") for line in lines]
    edges = [match for match in edges if match]
    if len(edges) != 1:
        raise CheckError(f"{path}: no single row 'edge of ``mbist_done`` N' or '... N to M'")
    lowest, highest = edges[0].groups()
    lowest = int(lowest.replace(",", ""))
    return steps, (lowest, int(highest.replace(",", "")) if highest else lowest)


def span(pair):
    return str(pair[0]) if pair[0] == pair[1] else f"{pair[0]} to {pair[1]}"


def procedure_lines(steps):
    names = ", ".join(f'"{step["name"]}"' for step in steps)
    lines = [f"localparam int STEPS = {len(steps)};", f"localparam string STEP_NAME [STEPS] = '{{{names}}};"]
    for key, name in (("mbist_en", "STEP_MBIST_EN"), ("resets", "STEP_RESET_N"), ("cycles", "STEP_CYCLES"),
                      ("done", "STEP_DONE"), ("fail", "STEP_FAIL")):
        values = ", ".join(str(step[key]) for step in steps)
        lines.append(f"localparam int {name} [STEPS] = '{{{values}}};")
    return lines


def check_bist(args):
    out = prepare_out(args.out)
    netlist = Netlist(args.netlist)
    macro = design_macro()
    macros = netlist.of_master(macro)
    if not macros:
        raise CheckError(f"no {macro} in {args.netlist}")
    faulty = [name for name in macros if name.startswith(args.stuck_macro)]
    if len(faulty) != 1:
        raise CheckError(f"no single macro named {args.stuck_macro}* in {args.netlist}")
    models = kit_models(macro)
    steps, edge_range = read_procedure(args.procedure)

    address, bit, value = (int(field, 0) for field in args.stuck_cell.split(","))
    path = "dut." + reference(netlist.instances[faulty[0]][1])
    lines = macro_pin_lines(netlist, macros)
    lines += [
        "`ifdef STUCK_CELL",
        f"defparam {path}.STUCK_ADDRESS = {address};",
        f"defparam {path}.STUCK_BIT = {bit};",
        f"defparam {path}.STUCK_VALUE = 1'b{value};",
        "`endif",
    ]
    (out / "bist_netlist.svh").write_text("\n".join(lines) + "\n")
    (out / "bist_procedure.svh").write_text("\n".join(procedure_lines(steps)) + "\n")

    # The good macros at several phases of clk_core, then one stuck cell
    good_model = ROOT / "tests/bist/sram_stuck_cell.v" if args.fault else models["macro"]
    good_defines = ["FUNCTIONAL"] + (["STUCK_CELL"] if args.fault else [])
    runs = [(f"good_{phase}", good_model, good_defines + [f"CORE_PHASE={CORE_PERIOD_NS * phase / args.phases:.4f}"])
            for phase in range(args.phases)]
    runs.append(("stuck", ROOT / "tests/bist/sram_stuck_cell.v", ["FUNCTIONAL", "STUCK_CELL", "EXPECT_FAIL"]))
    if args.fault:
        print(f"bist: deliberate fault, the runs that must pass have a stuck cell in {faulty[0]}")
    print(f"bist: {args.netlist}, {len(macros)} macros, {len(steps)} steps of {args.procedure}; "
          f"{args.phases} runs at clk_core phases from 0 to {CORE_PERIOD_NS * (args.phases - 1) / args.phases:.2f} ns, "
          f"then one with cell {address:#x} bit {bit} stuck at {value} in {faulty[0]}")
    passed = True
    edges = []
    for name, model, defines in runs:
        sources = out / f"sources_{name}.f"
        write_sources(sources, models["cells"] + [model, models["core"], args.netlist.resolve(),
                                                  ROOT / "tests/bist/bist_tb.sv"],
                      defines=defines, include_dirs=[out.resolve()])
        result = simulate(args.simulate, sources.resolve(), "bist_tb", out / f"bist_{name}.log")
        passed &= judge(f"memory BIST, {name.replace('_', ' at phase ')}", "bist", result, out / f"bist_{name}.log")
        edges += [int(match) for match in re.findall(r"^bist count: mbist_done rose on clk_pix edge (\d+)",
                                                      result[1], re.M)]

    # The range of the mbist_done edge over the runs is the one the procedure gives
    if len(edges) != len(runs):
        print(f"bist count: FAIL, {len(edges)} of {len(runs)} runs report the mbist_done edge")
        return False
    seen = (min(edges), max(edges))
    verdict = "PASS" if seen == edge_range else "FAIL"
    print(f"bist count: {verdict}, mbist_done rose on clk_pix edge {span(seen)} after mbist_en "
          f"(each run: {', '.join(map(str, edges))}), and the procedure gives {span(edge_range)}")
    return passed and verdict == "PASS"


# Capture

FLOP_MASTER = re.compile(r"sg13g2_s?df\w*$")
SPARE_FLOP = re.compile(r"spare_c\d+_sdfrbpq_\d+$")
PORT = re.compile(r"^[ \t]*(input|output)[ \t]+(?:\[(\d+):(\d+)\][ \t]*)?([A-Za-z_]\w*)[ \t]*;", re.M)
HELD_INPUTS = ("clk_core", "clk_pix", "scan_clk", "scan_en", "test_mode", "mbist_en", "scan_in")
MODEL_PREFIX = "capture_"


def port_widths(netlist):
    """Input and output ports of a netlist with their widths, in the order of declaration."""
    found = {"input": {}, "output": {}}
    for direction, high, low, name in PORT.findall(netlist.text):
        found[direction][name] = abs(int(high) - int(low)) + 1 if high else 1
    return found


def liberty_group(text, kind, name, path):
    """Body of the first Liberty group of a kind and name."""
    start = re.search(r"\b%s\s*\(\s*\"?%s\"?\s*\)\s*\{" % (kind, re.escape(name)), text)
    if not start:
        raise CheckError(f"no {kind} {name} in {path}")
    depth = 0
    for at in range(start.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[at], 0)
        if depth == 0:
            return text[start.end():at]
    raise CheckError(f"{kind} {name} of {path} does not close")


def liberty_expression(expression, master):
    """A Liberty function as a Verilog expression."""
    if not re.fullmatch(r"[\w!&|^*+() ]+", expression):
        raise CheckError(f"unparsed function '{expression}' of {master}")
    expression = re.sub(r"\s*\*\s*|(?<=\w)\s+(?=[\w!(])", " & ", expression.strip())
    return expression.replace("+", "|")


def liberty_edge(expression, master):
    """The event and level of a clock, clear or preset given as one pin, maybe negated."""
    match = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", expression)
    if not match:
        raise CheckError(f"unparsed pin expression '{expression}' of {master}")
    negated, pin = match.groups()
    return f"{'negedge' if negated else 'posedge'} {pin}", f"{negated}{pin}"


def flop_model(lib_text, lib_path, master):
    """A flop master whose state a bench can set, from the cell's Liberty function."""
    body = liberty_group(lib_text, "cell", master, lib_path)
    state = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)\}", body)
    if not state:
        raise CheckError(f"{master} of {lib_path} has no ff group")
    true_name, false_name, group = state.groups()
    attributes = dict(re.findall(r"(\w+)\s*:\s*\"([^\"]*)\"\s*;", group))
    if "clocked_on" not in attributes or "next_state" not in attributes:
        raise CheckError(f"the ff group of {master} lacks clocked_on or next_state")
    pins = []
    starts = [match for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body)]
    for index, match in enumerate(starts):
        chunk = body[match.end():starts[index + 1].start() if index + 1 < len(starts) else len(body)]
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)\"?\s*;", chunk)
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"\s*;", chunk)
        if not direction or direction.group(1) not in ("input", "output"):
            raise CheckError(f"pin {match.group(1)} of {master} has no input or output direction")
        pins.append((match.group(1), direction.group(1), function.group(1) if function else None))

    events = [liberty_edge(attributes["clocked_on"], master)[0]]
    lines = [f"module {MODEL_PREFIX}{master} ({', '.join(pin for pin, _, _ in pins)});"]
    lines += [f"    {direction} {pin};" for pin, direction, _ in pins]
    lines += ["    reg state;", f"    wire {true_name} = state;", f"    wire {false_name} = !state;"]
    for pin, direction, function in pins:
        if direction == "output":
            if function is None:
                raise CheckError(f"output {pin} of {master} has no function")
            lines.append(f"    assign {pin} = {liberty_expression(function, master)};")
    actions = []
    for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
        if key in attributes:
            event, level = liberty_edge(attributes[key], master)
            events.append(event)
            actions.append(f"if ({level}) state <= {value};")
    actions.append(f"state <= {liberty_expression(attributes['next_state'], master)};")
    lines.append(f"    always @({' or '.join(events)})")
    lines.append("        " + "\n        else ".join(actions))
    lines.append("endmodule")
    return "\n".join(lines)


def macro_stub(model_path, macro):
    """The macro's ports with every output unknown, since scan never reads the SRAMs."""
    text = model_path.read_text()
    header = re.search(r"\bmodule\s+%s\s*\(([^)]*)\)\s*;" % re.escape(macro), text)
    if not header:
        raise CheckError(f"no module {macro} in {model_path}")
    declarations = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", text, re.M)
    if not declarations:
        raise CheckError(f"no port declarations of {macro} in {model_path}")
    lines = [f"module {macro} ({', '.join(name.strip() for name in header.group(1).split(','))});"]
    for direction, width, name in declarations:
        lines.append(f"    {direction} {width or ''}{name};")
    lines += [f"    assign {name} = 'x;" for direction, _, name in declarations if direction == "output"]
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def reference_copy(netlist, chains):
    """The synthesized netlist with its flops on loadable models and group B's clock moved as at stitching."""
    flops = {name: netlist.instances[name] for name in netlist.instances if FLOP_MASTER.match(netlist.instances[name][0])}
    chained = [flop for chain in chains for flop in chain["flops"]]
    spares = [flop for flop in chained if flop not in flops and SPARE_FLOP.match(flop)]
    missing = [flop for flop in chained if flop not in flops and not SPARE_FLOP.match(flop)]
    unchained = sorted(set(flops) - set(chained), key=natural)
    if missing or unchained:
        raise CheckError(f"{len(missing)} chain flops are not in {netlist.path} (such as {(missing or ['-'])[0]}), "
                         f"and {len(unchained)} of its flops are on no chain (such as {(unchained or ['-'])[0]})")

    def root_net(root):
        if f"{root}.u_mux" not in netlist.instances:
            raise CheckError(f"no clock root {root}.u_mux in {netlist.path}")
        return netlist.pin(f"{root}.u_mux", "X")

    root_a, root_b = root_net("u_core_root_a"), root_net("u_core_root_b")
    clocks = {flop: plain(netlist.pin(flop, "CLK")) for flop in flops}
    gates = {plain(netlist.pin(name, "GCLK")): name for name, entry in netlist.instances.items() if "gcp" in entry[0]}

    # Each group B unit takes its clock from u_core_root_b, at the flop or
    # at the clock gate that feeds it, as scan stitching moved it
    group_b = {flop for chain in chains if chain["group"] == "B" and chain["domain"] == "core"
               for flop in chain["flops"] if flop in flops}
    heads = set()
    for flop in sorted(group_b, key=natural):
        net = clocks[flop]
        if net == plain(root_a):
            heads.add(flop)
        elif net in gates and plain(netlist.pin(gates[net], "CLK")) == plain(root_a):
            heads.add(gates[net])
        else:
            raise CheckError(f"group B flop {flop} is not clocked from u_core_root_a directly or through one clock gate")
    for head in heads & set(gates.values()):
        split = [flop for flop, net in clocks.items() if net == plain(netlist.pin(head, "GCLK")) and flop not in group_b]
        if split:
            raise CheckError(f"clock gate {head} feeds group B flops and {len(split)} others, such as {split[0]}")

    statements = {}
    for name, (master, _, start, end) in flops.items():
        statements[name] = netlist.text[start:end].replace(master, MODEL_PREFIX + master, 1)
    for head in heads:
        start, end = netlist.instances[head][2:]
        statement = statements.get(head, netlist.text[start:end])
        statements[head] = re.sub(r"(\.CLK\s*\()\s*(\\\S+\s|[^()\s]+)\s*\)", lambda match: f"{match.group(1)}{root_b} )",
                                  statement, count=1)
    pieces = []
    at = 0
    for name in sorted(statements, key=lambda name: netlist.instances[name][2]):
        start, end = netlist.instances[name][2:]
        pieces += [netlist.text[at:start], statements[name]]
        at = end
    pieces.append(netlist.text[at:])
    masters = sorted({entry[0] for entry in flops.values()})
    gated = len(heads & set(gates.values()))
    return "".join(pieces), sorted(flops, key=natural), spares, masters, (len(heads) - gated, gated)


def swap_description(chains, index, out):
    """Two neighbouring flops swapped in one chain of the description, written beside the results."""
    change = swap_flops(chains, index)
    (out / "chains_fault.json").write_text(json.dumps({"chains": chains}, indent=1) + "\n")
    return change


def read_patterns(path, chains, inputs):
    if not path.is_file():
        raise CheckError(f"pattern file {path} is missing")
    try:
        data = json.loads(path.read_text())
        patterns = data["patterns"]
        if data["count"] != len(patterns) or not patterns:
            raise CheckError(f"{path} says {data['count']} patterns and holds {len(patterns)}")
        for number, pattern in enumerate(patterns):
            if pattern["index"] != number:
                raise CheckError(f"pattern {number} of {path} has the index {pattern['index']}")
            lengths = [len(load) for load in pattern["load"]]
            if lengths != [chain["length"] for chain in chains] or any(set(load) - set("01") for load in pattern["load"]):
                raise CheckError(f"pattern {number} of {path} loads {lengths} bits, not the chains' lengths in 0 and 1")
            widths = {name: len(value) for name, value in pattern["inputs"].items() if not set(value) - set("01")}
            if widths != inputs:
                raise CheckError(f"pattern {number} of {path} drives {widths}, not {inputs}")
    except (ValueError, KeyError, TypeError) as error:
        raise CheckError(f"{path} is no pattern file: {error!r}") from None
    return data


def port_lines(inputs, outputs):
    """The capture inputs as one vector and the strobed outputs as another, ports in file order."""
    input_bits = sum(inputs.values())
    output_bits = sum(outputs.values())
    names = [f"{name}[{bit}]" if width > 1 else name for name, width in outputs.items() for bit in reversed(range(width))]
    listed = ",\n    ".join(f'"{name}"' for name in reversed(names))
    return [
        f"localparam int INPUT_BITS = {input_bits};",
        f"localparam int OUTPUT_BITS = {output_bits};",
        f"localparam string OUTPUT_NAME [OUTPUT_BITS] = '{{\n    {listed}}};",
        "task automatic apply_inputs(bit [INPUT_BITS - 1:0] value);",
        f"    {{{', '.join(inputs)}}} = value;",
        "endtask",
        f"wire [OUTPUT_BITS - 1:0] functional_outputs = {{{', '.join(outputs)}}};",
    ]


def run_reference(args, out, chains, patterns, inputs, outputs, models):
    """Expected captures and outputs of every pattern from the synthesized netlist."""
    netlist = Netlist(args.reference)
    text, flops, spares, masters, (moved_flops, moved_gates) = reference_copy(netlist, chains)
    lib_path = Path(models["cells"][1]).parent.parent / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
    if not lib_path.is_file():
        raise CheckError(f"kit library {lib_path} is missing")
    lib_text = lib_path.read_text()
    macro = design_macro()
    (out / "reference.v").write_text(text)
    (out / "reference_models.v").write_text("\n\n".join(flop_model(lib_text, lib_path, master) for master in masters)
                                            + "\n\n" + macro_stub(models["macro"], macro))

    # Loaded state of every flop in the reference's order, bit 0 first
    position = {flop: (chain_index, at) for chain_index, chain in enumerate(chains) for at, flop in enumerate(chain["flops"])}
    load_lines = []
    for pattern in patterns:
        state = "".join(pattern["load"][position[flop][0]][position[flop][1]] for flop in flops)
        load_lines.append(state[::-1])
    (out / "reference_loads.mem").write_text("\n".join(load_lines) + "\n")
    (out / "reference_inputs.mem").write_text("\n".join("".join(pattern["inputs"][name] for name in inputs)
                                                        for pattern in patterns) + "\n")
    results = out / "reference_results.txt"
    results.unlink(missing_ok=True)

    lines = [
        f"localparam int PATTERNS = {len(patterns)};",
        f"localparam int FLOPS = {len(flops)};",
        f'localparam string LOAD_FILE = "{(out / "reference_loads.mem").resolve()}";',
        f'localparam string INPUT_FILE = "{(out / "reference_inputs.mem").resolve()}";',
        f'localparam string RESULT_FILE = "{results.resolve()}";',
    ] + port_lines(inputs, outputs)
    lines.append("wire [FLOPS - 1:0] reference_state;")
    for index, flop in enumerate(flops):
        lines.append(f"assign reference_state[{index}] = dut.{reference(netlist.instances[flop][1])}.state;")
    lines.append("task automatic load_state(bit [FLOPS - 1:0] value);")
    for index, flop in enumerate(flops):
        lines.append(f"    dut.{reference(netlist.instances[flop][1])}.state = value[{index}];")
    lines.append("endtask")
    (out / "capture_reference.svh").write_text("\n".join(lines) + "\n")

    sources = out / "sources_reference.f"
    write_sources(sources, models["cells"] + [out / "reference_models.v", out / "reference.v",
                                              ROOT / "tests/capture/capture_reference_tb.sv"],
                  defines=["FUNCTIONAL"] + (["SWAP_EDGES"] if args.fault == "edges" else []),
                  include_dirs=[out.resolve(), ROOT / "tests/capture"])
    print(f"capture reference: {args.reference}, {len(flops)} flops on models of {', '.join(masters)}, "
          f"group B clock moved at {moved_flops} flops and {moved_gates} clock gates, "
          f"{len(spares)} spare flops of the chains absent and expected low")
    result = simulate(args.simulate, sources.resolve(), "capture_reference_tb", out / "reference.log")
    if not judge("capture reference simulation", "reference", result, out / "reference.log"):
        raise CheckError("the reference simulation did not finish")

    # Expected captures by chain position, and the strobed outputs by port
    captured_by_flop = {flop: "0" for flop in spares}
    found = {}
    for line in results.read_text().splitlines():
        number, state, strobed = line.split()
        found[int(number)] = (state.upper()[::-1], strobed.upper())
    if sorted(found) != list(range(len(patterns))):
        raise CheckError(f"{results} holds {len(found)} of {len(patterns)} patterns")
    expected = []
    masked = 0
    for number in range(len(patterns)):
        state, strobed = found[number]
        if len(state) != len(flops) or len(strobed) != sum(outputs.values()) or set(state + strobed) - set("01X"):
            raise CheckError(f"unparsed result of pattern {number} in {results}")
        captured_by_flop.update(zip(flops, state))
        captured = ["".join(captured_by_flop[flop] for flop in chain["flops"]) for chain in chains]
        ports = {}
        at = 0
        for name, width in outputs.items():
            ports[name] = strobed[at:at + width]
            at += width
        masked += sum(text.count("X") for text in captured + list(ports.values()))
        expected.append({"index": number, "captured": captured, "outputs": ports})
    return {"patterns": expected, "masked_bits": masked}


def bench_lines(netlist, chains, inputs, outputs, out, count):
    longest = max(chain["length"] for chain in chains)
    lines = chain_lines(netlist, chains, 0)[:6]
    lines += [
        f"localparam int LOAD_CYCLES = {longest};",
        f"localparam int PATTERNS = {count};",
        f'localparam string STREAM_FILE = "{(out / "bench_streams.mem").resolve()}";',
        f'localparam string UNLOAD_FILE = "{(out / "bench_unload.mem").resolve()}";',
        f'localparam string INPUT_FILE = "{(out / "bench_inputs.mem").resolve()}";',
        f'localparam string OUTPUT_FILE = "{(out / "bench_outputs.mem").resolve()}";',
    ] + port_lines(inputs, outputs)
    return lines


def write_bench_data(out, chains, patterns, expected, inputs):
    """Per pattern and chain: scan_in of each load cycle, and scan_out expected at each strobe from the capture on."""
    longest = max(chain["length"] for chain in chains)
    streams = []
    unloads = []
    for pattern, result in zip(patterns, expected):
        for chain, load, captured in zip(chains, pattern["load"], result["captured"]):
            length = chain["length"]
            stream = "0" * (longest - length) + load[::-1]
            streams.append(stream[::-1])

            # Strobe 0 is that of the capture cycle, strobe 1 + j that of load cycle j of the next pattern
            slots = ["Z"] * (longest + 1)
            first = 0 if chain["edge"] == "fall" else 1
            for slot in range(first, first + length):
                slots[slot] = captured[length - 1 - (slot - first)]
            unloads.append("".join(slots)[::-1].lower())
    (out / "bench_streams.mem").write_text("\n".join(streams) + "\n")
    (out / "bench_unload.mem").write_text("\n".join(unloads) + "\n")
    (out / "bench_inputs.mem").write_text("\n".join("".join(pattern["inputs"][name] for name in inputs)
                                                    for pattern in patterns) + "\n")
    (out / "bench_outputs.mem").write_text("\n".join("".join(result["outputs"].values()).lower()
                                                     for result in expected) + "\n")


def check_capture(args):
    out = prepare_out(args.out)
    netlist = Netlist(args.netlist)
    chains = read_chains(args.chains, netlist)
    macro = design_macro()
    models = kit_models(macro)
    ports = port_widths(netlist)
    inputs = {name: width for name, width in ports["input"].items() if name not in HELD_INPUTS}
    outputs = {name: width for name, width in ports["output"].items() if name != "scan_out"}
    if args.fault == "order":
        print(f"capture: deliberate fault, {swap_description(chains, 5, out)}, read by the reference and the bench")
    elif args.fault == "edges":
        print("capture: deliberate fault, the reference captures group A at the falling edge and group B 20 ns later")
    data = read_patterns(args.patterns, chains, inputs)
    patterns = data["patterns"]

    expected = run_reference(args, out, chains, patterns, inputs, outputs, models)
    (out / "expected.json").write_text(json.dumps(expected, indent=1) + "\n")
    captured_x = sum(text.count("X") for result in expected["patterns"] for text in result["captured"])
    print(f"capture reference: {len(patterns)} patterns of {args.patterns} (seed {data.get('seed')}), "
          f"{expected['masked_bits']} unknown bits masked ({captured_x} captured, "
          f"{expected['masked_bits'] - captured_x} at the outputs), {out / 'expected.json'}")

    # Masked registers by name with the indices left out
    registers = {}
    for result in expected["patterns"]:
        for chain, captured in zip(chains, result["captured"]):
            for flop, value in zip(chain["flops"], captured):
                if value == "X":
                    register = re.sub(r"\[\d+\]", "[]", flop)
                    registers[register] = registers.get(register, 0) + 1
    for register, count in sorted(registers.items(), key=lambda item: -item[1]):
        print(f"capture reference: {count} masked bits in {register}")

    write_bench_data(out, chains, patterns, expected["patterns"], inputs)
    (out / "capture_netlist.svh").write_text("\n".join(bench_lines(netlist, chains, inputs, outputs, out, len(patterns))) + "\n")
    sources = out / "sources.f"
    write_sources(sources, models["cells"] + [models["macro"], models["core"], args.netlist.resolve(),
                                              ROOT / "tests/capture/capture_tb.sv"],
                  defines=["FUNCTIONAL"], include_dirs=[out.resolve(), ROOT / "tests/capture"])
    print(f"capture: {args.netlist}, chains of {args.chains}")
    result = simulate(args.simulate, sources.resolve(), "capture_tb", out / "capture.log")
    return judge("capture", "capture", result, out / "capture.log")


# Reset

def patched_rtl(files, patch, out):
    """Copies of the RTL in out with a patch applied."""
    tree = out / "rtl_fault"
    shutil.rmtree(tree, ignore_errors=True)
    for file in files:
        (tree / file).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / file, tree / file)
    result = subprocess.run(["patch", "-s", "-p1", "-d", str(tree), "-i", str(patch.resolve())],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"patch {patch} does not apply: {result.stdout}{result.stderr}")
    return [tree / file for file in files]


def check_reset(args):
    out = prepare_out(args.out)
    design = json.loads((ROOT / "design.json").read_text())
    macro = design["macros"][0]
    models = kit_models(macro)
    if not args.netlist.is_file():
        raise CheckError(f"netlist {args.netlist} is missing")
    rtl = [ROOT / file for file in design["files"]]
    if args.fault:
        rtl = patched_rtl(design["files"], args.fault, out)
        print(f"reset: deliberate fault, RTL with {args.fault}")

    passed = True
    for name, design_files in (("rtl", rtl), ("netlist", [args.netlist.resolve()])):
        sources = out / f"sources_{name}.f"
        write_sources(sources, models["cells"] + [models["macro"], models["core"]] + design_files
                      + [ROOT / "tests/reset/reset_tb.sv"], defines=["FUNCTIONAL"])
        result = simulate(args.simulate, sources.resolve(), "reset_tb", out / f"reset_{name}.log")
        passed &= judge(f"reset, {name}", "reset", result, out / f"reset_{name}.log")
    return passed


# Review bench

# Case names as the bench's case list gives them
REVIEW_BENCH = ROOT / "tb/vdb_review_tb.sv"
REVIEW_CASES = tuple(re.findall(r'^\s*"(\w+)": run_\w+\(', REVIEW_BENCH.read_text(), re.M))
REVIEW_SHOWN = r"BENCH (ERROR|SUMMARY|PASS|FAIL)"


def check_review(args):
    out = prepare_out(args.out)
    design = json.loads((ROOT / "design.json").read_text())
    models = kit_models(design["macros"][0])
    if args.netlist:
        if not args.netlist.is_file():
            raise CheckError(f"netlist {args.netlist} is missing")
        design_files = [args.netlist.resolve()]
        what = f"netlist {args.netlist}"
    else:
        design_files = [(args.rtl / file).resolve() for file in design["files"]]
        missing = [file for file in design_files if not file.is_file()]
        if missing:
            raise CheckError(f"RTL file {missing[0]} is missing")
        what = "RTL" if args.rtl.resolve() == ROOT else f"RTL in {args.rtl}"
    unknown = [case for case in args.cases if case not in REVIEW_CASES]
    if unknown or not args.cases:
        raise CheckError(f"no such case {' '.join(unknown)}; the cases are {', '.join(REVIEW_CASES)}")

    sources = out / "sources.f"
    write_sources(sources, models["cells"] + [models["macro"], models["core"]] + design_files
                  + [ROOT / "tb/video_source.sv", REVIEW_BENCH], defines=["FUNCTIONAL"])
    print(f"review: {what}, cases {', '.join(args.cases)}")

    # The bench must name the case it ran, so a plusarg that went astray fails
    passed = True
    verdicts = []
    for case in args.cases:
        log = out / f"{case}.log"
        result = simulate(args.simulate + f" +case={case}", sources.resolve(), "vdb_review_tb", log)
        case_passed = judge(f"review {case}", "BENCH", result, log, shown=REVIEW_SHOWN)
        if not re.search(rf"^BENCH run {case},", result[1], re.M):
            print(f"review {case}: the bench does not report this case; see {log}")
            case_passed = False
        verdicts.append(f"{case} {'PASS' if case_passed else 'FAIL'} ({result[2]:.0f} s)")
        passed &= case_passed
    print(f"review: {'PASS' if passed else 'FAIL'}, {', '.join(verdicts)}")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {sources} for the option file and {top} for the bench")
    parser.add_argument("--out", type=Path, required=True, help="folder for generated files and logs")
    checks = parser.add_subparsers(dest="check", required=True)

    scan = checks.add_parser("scan", help="shift a random pattern through every chain")
    scan.add_argument("--netlist", type=Path, required=True)
    scan.add_argument("--chains", type=Path, required=True, help="scan description of the hand-off")
    scan.add_argument("--seed", type=int, default=1)
    scan.add_argument("--fault", choices=("chain", "enable", "order"),
                      help="one chain broken or one macro enable left open in a copy of the netlist, "
                           "or two flops swapped in the description")

    capture = checks.add_parser("capture", help="scan patterns with their capture cycle against the synthesized netlist")
    capture.add_argument("--netlist", type=Path, required=True, help="scan netlist of the hand-off")
    capture.add_argument("--chains", type=Path, required=True, help="scan description of the hand-off")
    capture.add_argument("--reference", type=Path, required=True, help="synthesized netlist of the layout's RTL")
    capture.add_argument("--patterns", type=Path, required=True, help="patterns written by scripts/capture_patterns.py")
    capture.add_argument("--fault", choices=("edges", "order"),
                         help="group edges swapped in the reference, or two flops swapped in the description")

    bist = checks.add_parser("bist", help="memory BIST with good macros and with one stuck cell")
    bist.add_argument("--netlist", type=Path, required=True)
    bist.add_argument("--stuck-macro", default="g_ram[7].", help="start of the name of the macro with the stuck cell")
    bist.add_argument("--stuck-cell", default="0xa5,7,0", help="address, bit and value of the stuck cell")
    bist.add_argument("--procedure", type=Path, required=True, help="test procedure with the BIST sequence")
    bist.add_argument("--phases", type=int, default=8, help="runs with good macros, at as many clk_core phases")
    bist.add_argument("--fault", action="store_true", help="put the stuck cell into the runs that must pass")

    reset = checks.add_parser("reset", help="no output unknown after reset, on the RTL and a netlist")
    reset.add_argument("--netlist", type=Path, required=True)
    reset.add_argument("--fault", type=Path, help="patch applied to a copy of the RTL")

    review = checks.add_parser("review", help="cases of the review bench on a netlist or the RTL")
    source = review.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", type=Path)
    source.add_argument("--rtl", type=Path, help="folder that holds the RTL files of design.json, such as a patched copy")
    review.add_argument("--cases", nargs="*", default=[], help=f"cases of {', '.join(REVIEW_CASES)}")

    args = parser.parse_args()
    check = {"scan": check_scan, "capture": check_capture, "bist": check_bist, "reset": check_reset, "review": check_review}[args.check]
    try:
        passed = check(args)
    except CheckError as error:
        print(f"{args.check}: FAIL, {error}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
