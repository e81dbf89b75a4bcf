#!/usr/bin/env python3
"""Random-pattern stuck-at coverage of the capture patterns on the scan netlist."""

import argparse
import hashlib
import json
import math
import random
import re
import subprocess
import sys
import time
from collections import Counter, defaultdict
from itertools import product
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_kinds import KINDS  # noqa: E402

LANES = 72
RARE_PATTERNS = 3
FLOP_MASTERS = {"sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2"}
GATE_MASTERS = {"sg13g2_slgcp_1"}
FLOP_PINS = ("D", "SCD", "SCE", "CLK", "RESET_B")
GATE_PINS = ("CLK", "GATE", "SCE")
FLOP_NEXT_STATE = "(SCE*SCD)+(!SCE*D)"
HELD_INPUTS = ("clk_core", "clk_pix", "scan_clk", "scan_en", "test_mode", "mbist_en", "scan_in")
RESETS = {"rst_core_n": ("reset_core", "reset_both"), "rst_pix_n": ("reset_pix", "reset_both")}
PATTERN_KINDS = {"random", "reset_core", "reset_pix", "reset_both"}
SPARE = re.compile(r"^spare_c\d+_")
PHYSICAL_ONLY = re.compile(r"^sg13g2_(fill|decap|tap)")
ANTENNA = "sg13g2_antennanp"
TIE_MASTERS = {"sg13g2_tiehi", "sg13g2_tielo"}


class CheckError(Exception):
    pass


def plain(token):
    token = token.strip()
    return token[1:].strip() if token.startswith("\\") else token


# Liberty: pins, directions and functions of the cells that the netlist uses

LIBERTY_TOKEN = re.compile(
    r'(?P<open>(\w+)\s*\(([^()]*)\)\s*\{)'
    r'|(?P<close>\})'
    r'|(?P<attribute>(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}"]*?)\s*;)', re.S)


def read_liberty(path, wanted):
    if not Path(path).is_file():
        raise CheckError(f"Liberty {path} is missing")
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    cells = {}
    stack = []
    cell = None
    pin = None
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group("open"):
            group, argument = match.group(2), match.group(3).strip().strip('"')
            stack.append(group)
            if group == "cell" and len(stack) == 2:
                cell = {"name": argument, "pins": {}, "sequential": {}} if argument in wanted else None
            elif cell is not None and group == "pin" and len(stack) == 3:
                pin = cell["pins"].setdefault(argument, {})
            elif cell is not None and group in ("ff", "latch", "statetable") and len(stack) == 3:
                cell["sequential"][group] = {"argument": argument}
                pin = cell["sequential"][group]
            else:
                pin = None if len(stack) <= 3 else pin
        elif match.group("close"):
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            group = stack.pop()
            if group == "cell" and len(stack) == 1 and cell is not None:
                cells[cell["name"]] = cell
                cell = None
            if len(stack) <= 2:
                pin = None
        elif pin is not None and len(stack) == 3:
            pin[match.group(6)] = match.group(7).strip().strip('"')
    return cells


class Expression:
    """Liberty Boolean function, evaluated on a dict of pin values."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", text)
        if "".join(self.tokens) != re.sub(r"\s+", "", text):
            raise CheckError(f"function '{text}' holds an unknown token")
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise CheckError(f"function '{text}' does not parse")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_unary()
        while self.peek() in ("*", "&") or (self.peek() is not None and self.peek() not in ("+", "|", "^", ")", "'")):
            if self.peek() in ("*", "&"):
                self.take()
            node = ("and", node, self.parse_unary())
        return node

    def parse_unary(self):
        token = self.take()
        if token == "!":
            node = ("not", self.parse_unary())
        elif token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise CheckError("unbalanced parenthesis in a function")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise CheckError(f"unexpected '{token}' in a function")
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def pins(self, node=None):
        node = node or self.tree
        if node[0] == "pin":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.pins(child) for child in node[1:]))

    def value(self, inputs, node=None):
        node = node or self.tree
        kind = node[0]
        if kind == "pin":
            return inputs[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return 1 - self.value(inputs, node[1])
        left, right = self.value(inputs, node[1]), self.value(inputs, node[2])
        return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def prime_implicants(minterms, count):
    """Every prime implicant of a function of count inputs, as (care, value) bit masks."""
    full = (1 << count) - 1
    current = {(full, term) for term in minterms}
    primes = set()
    while current:
        merged = set()
        used = set()
        items = sorted(current)
        for index, (care, value) in enumerate(items):
            for other_care, other_value in items[index + 1:]:
                if care != other_care:
                    continue
                difference = value ^ other_value
                if difference and difference & (difference - 1) == 0:
                    merged.add((care & ~difference, value & ~difference))
                    used.add((care, value))
                    used.add((other_care, other_value))
        primes |= current - used
        current = merged
    return sorted(primes)


def cell_type(cell):
    """Inputs, output and the prime implicants of both output values of a combinational cell."""
    outputs = [name for name, pin in cell["pins"].items() if pin.get("direction") == "output"]
    inputs = [name for name, pin in cell["pins"].items() if pin.get("direction") == "input"]
    if len(outputs) != 1 or "function" not in cell["pins"][outputs[0]]:
        raise CheckError(f"cell {cell['name']} has no single output with a function")
    expression = Expression(cell["pins"][outputs[0]]["function"])
    if not expression.pins() <= set(inputs):
        raise CheckError(f"cell {cell['name']}: function reads a pin that is not an input")
    if len(inputs) > 6:
        raise CheckError(f"cell {cell['name']} has more than six inputs")
    ones, zeros = [], []
    for index, bits in enumerate(product((0, 1), repeat=len(inputs))):
        values = {pin: bits[len(inputs) - 1 - position] for position, pin in enumerate(inputs)}
        (ones if expression.value(values) else zeros).append(index)
    return {"inputs": inputs, "output": outputs[0],
            "on": prime_implicants(ones, len(inputs)), "off": prime_implicants(zeros, len(inputs))}


def check_sequential(cell):
    name = cell["name"]
    pins = {pin for pin, entry in cell["pins"].items() if entry.get("direction") in ("input", "output")}
    if name in FLOP_MASTERS:
        flop = cell["sequential"].get("ff", {})
        if (set(FLOP_PINS) | {"Q"}) != pins or flop.get("clocked_on") != "CLK" or flop.get("clear") != "!RESET_B" \
                or flop.get("next_state", "").replace(" ", "") != FLOP_NEXT_STATE or "preset" in flop:
            raise CheckError(f"{name} in the Liberty is not the scan flop with active-low clear that the simulator models")
    elif name in GATE_MASTERS:
        table = cell["sequential"].get("statetable", {}).get("table", "")
        rows = re.sub(r"[\s\\]+", " ", table).strip()
        if (set(GATE_PINS) | {"GCLK"}) != pins or "L L L : - : L" not in rows or "H - - : - : N" not in rows \
                or cell["pins"]["GCLK"].get("state_function", "").replace(" ", "") != "CLK*int_GATE":
            raise CheckError(f"{name} in the Liberty is not the latch clock gate that the simulator models")
    else:
        raise CheckError(f"cell {name} is sequential and has no model in the fault simulator")


# Netlist

DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)$", re.S)
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)\s*(,|$)", re.S)
NET_NAME = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*(\s*\[\s*\d+\s*\])?)$")


def expand(expression):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise CheckError(f"concatenation '{expression[:60]}' does not parse")
        return [net for part in re.split(r",(?![^\[]*\])", expression[1:-1]) for net in expand(part)]
    if not NET_NAME.match(expression):
        raise CheckError(f"connection '{expression[:60]}' is no net")
    return [plain(expression) if expression.startswith("\\") else re.sub(r"\s+", "", expression)]


def read_netlist(path):
    if not Path(path).is_file():
        raise CheckError(f"netlist {path} is missing")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    ports = {"input": [], "output": []}
    instances = []
    modules = 0
    for statement in re.split(r";(?=\s)", text):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        if statement.startswith("module "):
            modules += 1
            continue
        if statement.startswith("assign ") or statement.startswith("inout "):
            raise CheckError(f"netlist statement '{statement[:60]}' is not handled")
        match = DECLARATION.match(statement)
        if match:
            kind, _, high, low, names = match.groups()
            for name in (plain(item) for item in names.split(",")):
                bits = [name]
                if high is not None:
                    step = -1 if int(high) >= int(low) else 1
                    bits = [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]
                if kind in ports:
                    ports[kind].extend(bits)
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise CheckError(f"netlist statement '{statement[:80]}' does not parse")
        master, name, body = match.groups()
        pins = {}
        consumed = 0
        for connection in CONNECTION.finditer(body):
            if body[consumed:connection.start()].strip():
                raise CheckError(f"instance {plain(name)}: '{body[consumed:connection.start()][:40]}' does not parse")
            pins[connection.group(1)] = expand(connection.group(2))
            consumed = connection.end()
        if body[consumed:].strip():
            raise CheckError(f"instance {plain(name)}: '{body[consumed:][:40]}' does not parse")
        instances.append((master, plain(name), pins))
    if modules != 1:
        raise CheckError(f"netlist holds {modules} modules, the fault simulator reads one flat module")
    return ports, instances


# Model: nets, cells in level order, flops, clock gates and faults

class Model:
    def __init__(self, netlist_path, liberty_path, spares_path, spares_used_path):
        self.ports, instances = read_netlist(netlist_path)
        masters = {master for master, _, _ in instances}
        library = read_liberty(liberty_path, masters)
        self.spares = read_spares(spares_path)
        self.spares_used = read_spare_names(spares_used_path) if spares_used_path else set()
        unknown_spares = self.spares_used - set(self.spares)
        if unknown_spares:
            raise CheckError(f"used spares not in the spare record: {sorted(unknown_spares)[:3]}")
        self.types = {}
        for master in sorted(masters):
            cell = library.get(master)
            if cell is None:
                if master.startswith("RM_IHPSG13_"):
                    continue
                raise CheckError(f"cell {master} is not in the Liberty")
            if cell["sequential"]:
                check_sequential(cell)
            elif master != ANTENNA and not PHYSICAL_ONLY.match(master):
                self.types[master] = cell_type(cell)
        self.library = library
        self.nets = {}
        self.net_names = []
        self.cells = []
        self.flops = []
        self.macros = []
        self.macro_loads = defaultdict(list)
        self.excluded = Counter()
        self.excluded_pins = Counter()
        self.drivers = {}
        self.x_nets = set()
        for name in self.ports["input"]:
            self.net(name)
        for master, name, pins in instances:
            self.add_instance(master, name, pins)
        for name in self.ports["output"]:
            self.net(name)
        self.find_undriven()
        self.check_spares()
        self.levelize()

    def net(self, name):
        if name not in self.nets:
            self.nets[name] = len(self.net_names)
            self.net_names.append(name)
        return self.nets[name]

    def drive(self, net, instance):
        if net in self.drivers or self.net_names[net] in self.ports["input"]:
            raise CheckError(f"net {self.net_names[net]} has two drivers ({instance})")
        self.drivers[net] = instance

    def pin_nets(self, name, master, pins, names):
        """Net of each Liberty pin, with a net of its own for a pin that the netlist leaves open."""
        nets = {}
        extra = set(pins) - set(self.library[master]["pins"])
        if extra:
            raise CheckError(f"instance {name}: pins {sorted(extra)} are not pins of {master}")
        for pin in names:
            connected = pins.get(pin, [])
            if len(connected) > 1:
                raise CheckError(f"instance {name}: pin {pin} has a bus")
            if connected:
                nets[pin] = self.net(connected[0])
            else:
                nets[pin] = self.net(f"{name}/{pin} (open)")
                if self.library[master]["pins"][pin]["direction"] == "input":
                    self.x_nets.add(nets[pin])
        return nets

    def exclusion(self, master, name):
        if SPARE.match(name) and name not in self.spares_used:
            return "unused spare cells"
        if master in TIE_MASTERS:
            return "tie cells"
        if PHYSICAL_ONLY.match(master):
            return "fill, decap and tap cells"
        if master == ANTENNA:
            return "antenna diodes"
        return None

    def add_instance(self, master, name, pins):
        if master.startswith("RM_IHPSG13_"):
            for pin, nets in pins.items():
                if pin.endswith("DOUT"):
                    for net in nets:
                        index = self.net(net)
                        self.drive(index, name)
                        self.x_nets.add(index)
            for pin, nets in pins.items():
                if not pin.endswith("DOUT"):
                    for net in nets:
                        self.macro_loads[self.net(net)].append(name)
            self.macros.append(name)
            return
        cell = self.library[master]
        pin_names = [pin for pin, entry in cell["pins"].items() if entry.get("direction") in ("input", "output")]
        excluded = self.exclusion(master, name)
        if excluded:
            self.excluded[excluded] += 1
            self.excluded_pins[excluded] += len(pin_names)
        if master == ANTENNA or PHYSICAL_ONLY.match(master):
            return
        nets = self.pin_nets(name, master, pins, pin_names)
        record = {"name": name, "master": master, "pins": nets, "faulty": excluded is None}
        if master in FLOP_MASTERS:
            self.drive(nets["Q"], name)
            record["index"] = len(self.flops)
            self.flops.append(record)
        elif master in GATE_MASTERS:
            self.drive(nets["GCLK"], name)
            record.update(inputs=list(GATE_PINS), output="GCLK", kind="gate", position=len(self.cells))
            self.cells.append(record)
        else:
            kind = self.types[master]
            self.drive(nets[kind["output"]], name)
            record.update(inputs=kind["inputs"], output=kind["output"], kind="comb", position=len(self.cells))
            self.cells.append(record)

    def find_undriven(self):
        read = set()
        for record in self.cells + self.flops:
            read.update(net for pin, net in record["pins"].items() if pin != record.get("output") and pin != "Q")
        read.update(self.nets[name] for name in self.ports["output"])
        inputs = {self.nets[name] for name in self.ports["input"]}
        self.undriven = sorted(net for net in read if net not in self.drivers and net not in inputs and net not in self.x_nets)
        self.x_nets.update(self.undriven)

    def check_spares(self):
        """Used spares drive a net, unused gates have an open output and unused flops a tied D."""
        loaded = set()
        for record in self.cells + self.flops:
            loaded.update(net for pin, net in record["pins"].items() if pin not in (record.get("output"), "Q"))
        loaded.update(self.nets[name] for name in self.ports["output"])
        tied = {record["pins"][record["output"]] for record in self.cells if record["master"] in TIE_MASTERS}
        found = set()
        for record in self.cells + self.flops:
            if not SPARE.match(record["name"]) or record["master"] in TIE_MASTERS:
                continue
            found.add(record["name"])
            if record["master"] in FLOP_MASTERS:
                used = record["pins"]["D"] not in tied
            else:
                used = record["pins"][record["output"]] in loaded
            if used != (record["name"] in self.spares_used):
                state = "is connected" if used else "is not connected"
                raise CheckError(f"spare {record['name']} {state}, against the list of used spares")
        missing = set(self.spares) - found - {name for name, master in self.spares.items() if master in TIE_MASTERS}
        if missing:
            raise CheckError(f"{len(missing)} spares of the record are not in the netlist, such as {sorted(missing)[0]}")

    def levelize(self):
        driver_cell = {}
        for index, record in enumerate(self.cells):
            driver_cell[record["pins"][record["output"]]] = index
        loads = defaultdict(list)
        waiting = []
        for index, record in enumerate(self.cells):
            sources = {driver_cell[record["pins"][pin]] for pin in record["inputs"] if record["pins"][pin] in driver_cell}
            waiting.append(len(sources))
            for source in sources:
                loads[source].append(index)
        ready = [index for index, count in enumerate(waiting) if count == 0]
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            for load in loads[index]:
                waiting[load] -= 1
                if waiting[load] == 0:
                    ready.append(load)
        if len(order) != len(self.cells):
            stuck = [self.cells[index]["name"] for index, count in enumerate(waiting) if count > 0]
            raise CheckError(f"combinational loop through {len(stuck)} cells, such as {stuck[0]}")
        self.order = order
        self.driver_cell = driver_cell

    def shift_cone(self, scan_outputs):
        """Cells in the fan-in of every pin that shift depends on, and the nets they read."""
        start = [self.nets[name] for name in scan_outputs]
        for flop in self.flops:
            start.extend(flop["pins"][pin] for pin in ("SCD", "SCE", "CLK", "RESET_B"))
        for record in self.cells:
            if record["kind"] == "gate":
                start.extend(record["pins"][pin] for pin in GATE_PINS)
        cone_cells = set()
        cone_nets = set()
        stack = list(start)
        while stack:
            net = stack.pop()
            if net in cone_nets:
                continue
            cone_nets.add(net)
            index = self.driver_cell.get(net)
            if index is not None and index not in cone_cells:
                cone_cells.add(index)
                record = self.cells[index]
                stack.extend(record["pins"][pin] for pin in record["inputs"])
        return cone_cells, cone_nets


def read_spares(path):
    if not Path(path).is_file():
        raise CheckError(f"spare record {path} is missing")
    spares = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 2 and SPARE.match(fields[0]):
            spares[fields[0]] = fields[1]
    if not spares:
        raise CheckError(f"spare record {path} holds no spare cell")
    return spares


def read_spare_names(path):
    if not Path(path).is_file():
        raise CheckError(f"list of used spares {path} is missing")
    return {line.split()[0] for line in Path(path).read_text().splitlines() if line.strip()}


# Chains, patterns and expected responses

def read_json(path, what):
    if not Path(path).is_file():
        raise CheckError(f"{what} {path} is missing")
    try:
        return json.loads(Path(path).read_text())
    except json.JSONDecodeError as error:
        raise CheckError(f"{what} {path} does not parse: {error}")


def read_chains(path, model, netlist_hash):
    description = read_json(path, "chain description")
    if description.get("netlist_sha256") != netlist_hash:
        raise CheckError(f"chain description {path} was written for another netlist")
    flop_index = {flop["name"]: flop["index"] for flop in model.flops}
    chains = []
    seen = set()
    for position, chain in enumerate(description["chains"]):
        if chain["index"] != position or chain["group"] not in ("A", "B") or len(chain["flops"]) != chain["length"]:
            raise CheckError(f"chain {position} of {path} is inconsistent")
        if (chain["group"] == "A") != (chain["edge"] == "rise"):
            raise CheckError(f"chain {position}: group {chain['group']} does not shift on edge {chain['edge']}")
        missing = [name for name in chain["flops"] if name not in flop_index]
        if missing:
            raise CheckError(f"chain {position}: {missing[0]} is not a scan flop of the netlist")
        flops = [flop_index[name] for name in chain["flops"]]
        seen.update(flops)
        for port in (chain["scan_in"], chain["scan_out"]):
            if port not in model.nets:
                raise CheckError(f"chain {position}: port {port} is not in the netlist")
        chains.append({"group": chain["group"], "scan_in": chain["scan_in"], "scan_out": chain["scan_out"], "flops": flops})
    if len(seen) != len(model.flops):
        raise CheckError(f"chains hold {len(seen)} of {len(model.flops)} scan flops")
    return chains


def read_patterns(path, model, chains, netlist_hash):
    data = read_json(path, "pattern file")
    for key in ("seed", "count", "patterns", "netlist_sha256"):
        if key not in data:
            raise CheckError(f"pattern file {path} has no '{key}'")
    if data["netlist_sha256"] != netlist_hash:
        raise CheckError(f"pattern file {path} was written for another netlist")
    patterns = data["patterns"]
    if data["count"] != len(patterns) or not 1 <= len(patterns) <= LANES:
        raise CheckError(f"pattern file {path} holds {len(patterns)} patterns, the simulator takes 1 to {LANES}")
    buses = port_buses(model.ports["input"])
    applied = {name for name in buses if name not in HELD_INPUTS}
    for position, pattern in enumerate(patterns):
        if pattern.get("index") != position or pattern.get("kind") not in PATTERN_KINDS:
            raise CheckError(f"pattern {position} of {path} has a wrong index or kind")
        if len(pattern["load"]) != len(chains):
            raise CheckError(f"pattern {position} loads {len(pattern['load'])} chains")
        for chain, bits in zip(chains, pattern["load"]):
            if len(bits) != len(chain["flops"]) or set(bits) - {"0", "1"}:
                raise CheckError(f"pattern {position}: a chain load has a wrong length or character")
        if set(pattern["inputs"]) != applied:
            raise CheckError(f"pattern {position}: inputs {sorted(set(pattern['inputs']) ^ applied)[:4]} missing or extra")
        for name, bits in pattern["inputs"].items():
            if len(bits) != len(buses[name]) or set(bits) - {"0", "1"}:
                raise CheckError(f"pattern {position}: input {name} has a wrong width or character")
        for name, kinds in RESETS.items():
            if (pattern["inputs"][name] == "0") != (pattern["kind"] in kinds):
                raise CheckError(f"pattern {position} of kind {pattern['kind']} drives {name} to {pattern['inputs'][name]}")
    return data


def read_expected(path, patterns, chains, model):
    data = read_json(path, "expected responses")
    expected = data.get("patterns")
    if not isinstance(expected, list) or len(expected) != len(patterns):
        raise CheckError(f"expected responses {path} do not hold one entry a pattern")
    buses = port_buses(model.ports["output"])
    compared = {name for name in buses if name != "scan_out"}
    for position, entry in enumerate(expected):
        if entry.get("index") != position or len(entry.get("captured", [])) != len(chains):
            raise CheckError(f"expected pattern {position} has a wrong index or chain count")
        for chain, bits in zip(chains, entry["captured"]):
            if len(bits) != len(chain["flops"]) or set(bits) - {"0", "1", "X"}:
                raise CheckError(f"expected pattern {position}: a captured chain has a wrong length or character")
        if set(entry.get("outputs", {})) != compared:
            raise CheckError(f"expected pattern {position}: outputs {sorted(set(entry.get('outputs', {})) ^ compared)[:4]} missing or extra")
        for name, bits in entry["outputs"].items():
            if len(bits) != len(buses[name]) or set(bits) - {"0", "1", "X"}:
                raise CheckError(f"expected pattern {position}: output {name} has a wrong width or character")
    return data


def port_buses(bits):
    """Bit names of each port, MSB first as the pattern strings give them."""
    buses = defaultdict(list)
    for name in bits:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            buses[match.group(1)].append((int(match.group(2)), name))
        else:
            buses[name].append((0, name))
    return {bus: [name for _, name in sorted(entries, reverse=True)] for bus, entries in buses.items()}


# Fault list and sample

def fault_list(model, cone_cells, cone_nets):
    faults = []
    for record in model.cells:
        if not record["faulty"]:
            continue
        index = record["position"]
        in_cone = index in cone_cells
        for position, pin in enumerate(record["inputs"]):
            faults.append(fault_entry(record, pin, "cell", index, position, in_cone or record["kind"] == "gate"))
        faults.append(fault_entry(record, record["output"], "net", record["pins"][record["output"]], 0, in_cone))
    for flop in model.flops:
        if not flop["faulty"]:
            continue
        for position, pin in enumerate(FLOP_PINS):
            faults.append(fault_entry(flop, pin, "flop", flop["index"], position, pin != "D"))
        faults.append(fault_entry(flop, "Q", "net", flop["pins"]["Q"], 0, flop["pins"]["Q"] in cone_nets))
    faults.sort(key=lambda fault: (fault["instance"], fault["pin"]))
    listed = []
    for fault in faults:
        for value in (0, 1):
            listed.append(dict(fault, value=value))
    return listed


def fault_entry(record, pin, kind, index, position, in_cone):
    return {"instance": record["name"], "master": record["master"], "pin": pin, "kind": kind,
            "index": index, "position": position, "cone": in_cone}


def wilson(hits, total, z=1.959964):
    if total == 0:
        return 0.0, 0.0
    share = hits / total
    centre = (share + z * z / (2 * total)) / (1 + z * z / total)
    half = z * math.sqrt(share * (1 - share) / total + z * z / (4 * total * total)) / (1 + z * z / total)
    return centre - half, centre + half


# Simulator files

def lane_string(values):
    return "".join(values) + "x" * (LANES - len(values))


def write_model(path, model, chains, patterns, known_flops, known_outputs, output_names, depth):
    type_names = sorted(model.types)
    type_index = {name: position for position, name in enumerate(type_names)}
    lines = [f"lanes {LANES} patterns {len(patterns)} depth {depth}", f"types {len(type_names)}"]
    for name in type_names:
        kind = model.types[name]
        terms = " ".join(f"{care} {value}" for care, value in kind["on"] + kind["off"])
        lines.append(f"{name} {len(kind['inputs'])} {len(kind['on'])} {len(kind['off'])} {terms}")
    lines.append(f"nets {len(model.net_names)}")
    lines.append(f"xnets {len(model.x_nets)} " + " ".join(str(net) for net in sorted(model.x_nets)))
    lines.append(f"cells {len(model.cells)}")
    for index in model.order:
        record = model.cells[index]
        inputs = " ".join(str(record["pins"][pin]) for pin in record["inputs"])
        kind = -1 if record["kind"] == "gate" else type_index[record["master"]]
        lines.append(f"{index} {kind} {int(record['cone'])} {record['pins'][record['output']]} {len(record['inputs'])} {inputs}")
    lines.append(f"flops {len(model.flops)}")
    for flop in model.flops:
        lines.append(" ".join(str(flop["pins"][pin]) for pin in FLOP_PINS + ("Q",)))
    buses = port_buses(model.ports["input"])
    held = {"clk_core": "0", "clk_pix": "0", "scan_en": "1", "test_mode": "1", "mbist_en": "0"}
    inputs = []
    for bus, bits in sorted(buses.items()):
        if bus in ("scan_clk", "scan_in"):
            continue
        for offset, bit in enumerate(bits):
            if bus in held:
                shift = held[bus]
                capture = ("0" if bus == "scan_en" else shift) * len(patterns)
            else:
                shift = "1" if bus in RESETS else "0"
                capture = "".join(pattern["inputs"][bus][offset] for pattern in patterns)
            inputs.append(f"{model.nets[bit]} {shift} {lane_string(capture)}")
    lines.append(f"inputs {len(inputs)}")
    lines.extend(inputs)
    lines.append(f"clock {model.nets['scan_clk']}")
    lines.append(f"outputs {len(output_names)}")
    for name in output_names:
        lines.append(f"{model.nets[name]} {lane_string(known_outputs[name])}")
    lines.append(f"chains {len(chains)}")
    for chain in chains:
        lines.append(f"{model.nets[chain['scan_in']]} {model.nets[chain['scan_out']]} {chain['group']} {len(chain['flops'])} "
                     + " ".join(str(flop) for flop in chain["flops"]))
    lines.append("loads")
    for pattern in patterns:
        lines.extend(pattern["load"])
    lines.append("known")
    for flop in range(len(model.flops)):
        lines.append(lane_string(known_flops[flop]))
    lines.append("end")
    Path(path).write_text("\n".join(lines) + "\n")


def write_faults(path, faults):
    lines = [f"faults {len(faults)}"]
    kinds = {"net": 0, "cell": 1, "flop": 2}
    for number, fault in enumerate(faults):
        lines.append(f"{number} {kinds[fault['kind']]} {fault['index']} {fault['position']} {fault['value']} {int(fault['cone'])}")
    Path(path).write_text("\n".join(lines) + "\n")


def run_simulator(command, time_limit, log):
    started = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=time_limit)
    except subprocess.TimeoutExpired:
        raise CheckError(f"fault simulator passed its time limit of {time_limit} s")
    Path(log).write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"fault simulator failed ({result.returncode}): {result.stderr.strip()[-400:]}")
    return result.stdout, time.monotonic() - started


# Units and kinds of the faults left undetected

def unit_of(name):
    parts = re.split(r"\.(?![^\[]*\])", name)
    if len(parts) > 1:
        return ".".join(parts[:2]) if parts[0].startswith("g_") and len(parts) > 2 else parts[0]
    for kind, pattern in KINDS:
        if re.match(pattern, name) and kind in ("clock tree", "port buffers", "scan output gates"):
            return f"({kind})"
    return None


class LoadIndex:
    """Where a fault site leads: the unit of the flops, SRAM inputs and ports that it reaches first."""

    def __init__(self, model):
        self.model = model
        self.loads = defaultdict(list)
        for cell in model.cells:
            for pin in cell["inputs"]:
                self.loads[cell["pins"][pin]].append((cell, pin))
        for flop in model.flops:
            for pin in FLOP_PINS:
                self.loads[flop["pins"][pin]].append((flop, pin))
        self.outputs = {model.nets[name] for name in model.ports["output"]}

    def reach(self, record, net):
        """Unit of the site, and the kinds of endpoint that its value reaches."""
        units = Counter()
        endpoints = Counter()
        seen = {net}
        stack = [net]
        while stack and sum(endpoints.values()) < 400:
            net = stack.pop()
            if net in self.outputs:
                units["(ports)"] += 1
                endpoints["port"] += 1
            for macro in self.model.macro_loads.get(net, []):
                units[unit_of(macro)] += 1
                endpoints["SRAM input"] += 1
            for load, pin in self.loads.get(net, []):
                if "index" in load:
                    units[unit_of(load["name"]) or "(top level)"] += 1
                    endpoints[f"flop {pin}"] += 1
                    continue
                output = load["pins"][load["output"]]
                if output not in seen:
                    seen.add(output)
                    stack.append(output)
        unit = unit_of(record["name"]) or (units.most_common(1)[0][0] if units else "(no load)")
        return unit, endpoints


def sha256(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def read_good(text, model, outputs):
    figures = {}
    captured = {}
    strobed = {}
    activity = {}
    for line in text.splitlines():
        fields = line.split()
        if fields[0] == "captured":
            captured[int(fields[1])] = fields[2]
        elif fields[0] == "activity":
            activity[int(fields[1])] = (int(fields[2]), int(fields[3]))
        elif fields[0] == "output":
            strobed[outputs[int(fields[1])]] = fields[2]
        else:
            figures[fields[0]] = float(fields[1])
    if len(captured) != len(model.flops) or len(strobed) != len(outputs) or len(activity) != len(model.net_names):
        raise CheckError("fault-free run output is incomplete")
    return figures, captured, strobed, activity


def cross_check(model, chains, patterns, expected, captured, strobed):
    """Fault-free captured state and strobed outputs against the reference."""
    counts = Counter()
    differences = []
    buses = port_buses(model.ports["output"])
    for position, entry in enumerate(expected["patterns"]):
        bits = []
        for chain, reference in zip(chains, entry["captured"]):
            bits.extend((model.flops[flop]["name"], reference[k], captured[flop][position])
                        for k, flop in enumerate(chain["flops"]))
        for port, reference in entry["outputs"].items():
            bits.extend((bit, reference[k], strobed[bit][position]) for k, bit in enumerate(buses[port]))
        for name, reference, value in bits:
            counts["bits"] += 1
            counts["unknown here"] += value == "X"
            if reference == "X":
                counts["masked"] += 1
                continue
            counts["compared"] += 1
            if value == "X":
                counts["unknown here, known in the reference"] += 1
            elif value != reference:
                counts["different"] += 1
                if len(differences) < 10:
                    differences.append(f"pattern {position} {name}: reference {reference}, this run {value}")
    return counts, differences


def bad_inputs(model, chains, captured, patterns, known_flops, cone_cells, cone_nets):
    """Faults of each kind (net, cell pin, flop pin) that must be detected, and two that must not be."""
    faults = []
    chain = chains[0]
    position = len(chain["flops"]) // 2
    middle = model.flops[chain["flops"][position]]
    faults.append(bad_net(model, middle["pins"]["SCD"], 0, cone_nets, True,
                          f"SCD net of {middle['name']} (middle of chain 0) stuck at 0"))
    faults.append(dict(fault_entry(middle, "SCD", "flop", middle["index"], FLOP_PINS.index("SCD"), True), value=1,
                       must_detect=True, description=f"SCD pin of {middle['name']} stuck at 1"))
    buffer = model.cells[model.driver_cell[model.nets[chain["scan_out"]]]]
    faults.append(dict(fault_entry(buffer, buffer["inputs"][0], "cell", buffer["position"], 0, buffer["position"] in cone_cells),
                       value=0, must_detect=True,
                       description=f"input {buffer['inputs'][0]} of {buffer['name']}, driving {chain['scan_out']}, stuck at 0"))
    random_lanes = [lane for lane, pattern in enumerate(patterns) if pattern["kind"] == "random"]
    toggling = None
    for chain in chains:
        start = len(chain["flops"]) // 2 + 1
        for flop in chain["flops"][start:] + chain["flops"][:start]:
            net = model.flops[flop]["pins"]["D"]
            if net not in model.drivers or net in model.x_nets:
                continue
            if {captured[flop][lane] for lane in random_lanes if known_flops[flop][lane] == "1"} == {"0", "1"}:
                toggling = model.flops[flop]
                break
        if toggling:
            break
    if toggling is None:
        raise CheckError("no chain flop has a D net that toggles across the random patterns")
    net = toggling["pins"]["D"]
    faults.append(bad_net(model, net, 0, cone_nets, True,
                          f"D net {model.net_names[net]} of {toggling['name']} (toggles across patterns) stuck at 0"))
    unused = next((record for record in model.cells if SPARE.match(record["name"]) and not record["faulty"]
                   and record["master"] not in TIE_MASTERS), None)
    if unused is None:
        raise CheckError("no unused spare gate in the netlist")
    for value in (0, 1):
        faults.append(bad_net(model, unused["pins"][unused["output"]], value, cone_nets, False,
                              f"output {unused['output']} of unused spare {unused['name']} stuck at {value}"))
    return faults


def bad_net(model, net, value, cone_nets, must_detect, description):
    driver = model.drivers.get(net)
    record = next((record for record in model.cells + model.flops if record["name"] == driver), None)
    if record is None:
        raise CheckError(f"net {model.net_names[net]} has no cell driver")
    pin = record.get("output", "Q")
    return dict(fault_entry(record, pin, "net", net, 0, net in cone_nets), value=value, must_detect=must_detect,
                description=description)


def run(arguments):
    started = time.monotonic()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in (arguments.netlist, arguments.simulator):
        if not Path(path).is_file():
            raise CheckError(f"{path} is missing")
    netlist_hash = sha256(arguments.netlist)
    model = Model(arguments.netlist, arguments.liberty, arguments.spares, arguments.spares_used)
    if model.undriven:
        raise CheckError(f"{len(model.undriven)} nets are read but never driven, such as {model.net_names[model.undriven[0]]}")
    chains = read_chains(arguments.chains, model, netlist_hash)
    if arguments.fault == "order":
        flops = chains[0]["flops"]
        flops[5], flops[6] = flops[6], flops[5]
        print(f"fault-coverage: deliberate fault, {model.flops[flops[5]]['name']} and {model.flops[flops[6]]['name']} "
              "swapped in chain 0, so the fault-free run must differ from the reference")
    depth = max(len(chain["flops"]) for chain in chains)
    scan_outputs = [chain["scan_out"] for chain in chains]
    cone_cells, cone_nets = model.shift_cone(scan_outputs)
    for record in model.cells:
        record["cone"] = record["position"] in cone_cells
    pattern_data = read_patterns(arguments.patterns, model, chains, netlist_hash)
    patterns = pattern_data["patterns"]
    expected = read_expected(arguments.expected, patterns, chains, model)
    print(f"fault-coverage: {len(model.cells) + len(model.flops)} cells and {len(model.flops)} scan flops in "
          f"{len(chains)} chains of at most {depth}, {len(cone_cells)} cells in the shift cone, {len(patterns)} patterns")

    # Reference bits, per flop and output, that the expected file knows
    known_flops = {}
    for chain_position, chain in enumerate(chains):
        for k, flop in enumerate(chain["flops"]):
            known_flops[flop] = "".join("0" if entry["captured"][chain_position][k] == "X" else "1"
                                        for entry in expected["patterns"])
    buses = port_buses(model.ports["output"])
    output_names = [bit for bus in sorted(buses) if bus != "scan_out" for bit in buses[bus]]
    known_outputs = {}
    for bus in sorted(buses):
        if bus == "scan_out":
            continue
        for k, bit in enumerate(buses[bus]):
            known_outputs[bit] = "".join("0" if entry["outputs"][bus][k] == "X" else "1" for entry in expected["patterns"])

    model_path = work / "model.txt"
    write_model(model_path, model, chains, patterns, known_flops, known_outputs, output_names, depth)
    remaining = arguments.time_limit - (time.monotonic() - started)
    good_text, good_seconds = run_simulator([arguments.simulator, str(model_path), "good", str(work / "good.txt")],
                                            remaining, work / "good.log")
    figures, captured, strobed, activity = read_good((work / "good.txt").read_text(), model, output_names)
    problems = []
    for key in ("loaded_mismatches", "captured_mismatches", "unload_mismatches"):
        if figures[key]:
            problems.append(f"fault-free run: {int(figures[key])} {key.replace('_', ' ')}")
    if not figures["unload_compared"]:
        problems.append("fault-free run: no unloaded bit was compared")
    counts, differences = cross_check(model, chains, patterns, expected, captured, strobed)
    if counts["different"]:
        problems.append(f"fault-free run differs from the reference in {counts['different']} bits")

    # Sample, then the bad inputs
    faults = fault_list(model, cone_cells, cone_nets)
    if arguments.sample > len(faults):
        raise CheckError(f"sample of {arguments.sample} is larger than the {len(faults)} faults")
    sample = random.Random(arguments.seed).sample(range(len(faults)), arguments.sample)
    chosen = [faults[index] for index in sorted(sample)]
    checks = bad_inputs(model, chains, captured, patterns, known_flops, cone_cells, cone_nets)
    write_faults(work / "faults.txt", chosen + checks)
    remaining = arguments.time_limit - (time.monotonic() - started)
    _, fault_seconds = run_simulator([arguments.simulator, str(model_path), "faults", str(work / "faults.txt"),
                                      str(work / "results.txt"), str(arguments.threads), str(int(remaining))],
                                     remaining, work / "faults.log")
    results = {}
    for line in (work / "results.txt").read_text().splitlines():
        fields = line.split()
        if fields[0] == "fault":
            results[int(fields[1])] = {"result": fields[2], "cycle": int(fields[3]), "unstable": fields[4] == "1",
                                       "seconds": float(fields[5])}
    if len(results) != len(chosen) + len(checks):
        raise CheckError("fault simulator returned an incomplete result list")
    for number, fault in enumerate(chosen + checks):
        fault.update(results[number])
    for fault in checks:
        wanted = "D" if fault["must_detect"] else "U"
        fault["passed"] = fault["result"] == wanted
        if not fault["passed"]:
            problems.append(f"bad input not judged as it must be: {fault['description']} gave {fault['result']}")

    report = write_report(arguments, model, patterns, pattern_data, faults, chosen, checks, figures, counts,
                          differences, problems, activity, netlist_hash, good_seconds, fault_seconds,
                          time.monotonic() - started)
    print(report)
    if problems:
        for problem in problems:
            print(f"fault-coverage: FAIL: {problem}")
        return 1
    print("fault-coverage: PASS")
    return 0


def write_report(arguments, model, patterns, pattern_data, faults, chosen, checks, figures, counts, differences,
                 problems, activity, netlist_hash, good_seconds, fault_seconds, total_seconds):
    results = Counter(fault["result"] for fault in chosen)
    detected = results["D"]
    low, high = wilson(detected, len(chosen))
    loads = LoadIndex(model)
    undetected = [fault for fault in chosen if fault["result"] != "D"]
    for fault in undetected:
        record = next(record for record in model.cells + model.flops if record["name"] == fault["instance"])
        net = record["pins"][fault["pin"]]
        start = net if fault["pin"] in (record.get("output"), "Q") or "index" in record else record["pins"][record["output"]]
        fault["unit"], endpoints = loads.reach(record, start)
        if "index" in record and fault["pin"] != "Q":
            endpoints = Counter({f"flop {fault['pin']}": 1})
        fault["net"] = model.net_names[net]
        fault["excited"] = activity[net][1 - fault["value"]]
        if fault["excited"] == 0:
            fault["class"] = "unknown in the fault-free run" if sum(activity[net]) == 0 else "never excited"
        elif fault["excited"] <= RARE_PATTERNS:
            fault["class"] = "rarely excited"
        else:
            fault["class"] = "excited, not observed"
        fault["reach"] = "+".join(sorted(endpoints)) or "nothing"
    classes = ("never excited", "rarely excited", "excited, not observed", "unknown in the fault-free run")
    by_unit = defaultdict(Counter)
    by_kind = defaultdict(Counter)
    by_reach = defaultdict(Counter)
    for fault in undetected:
        by_unit[fault["unit"]][fault["class"]] += 1
        by_kind[fault["master"]][fault["class"]] += 1
        by_reach[fault["reach"]][fault["class"]] += 1
    cone = Counter(fault["cone"] for fault in chosen)
    lines = []
    summary = (f"fault-coverage: random-pattern stuck-at coverage of {len(patterns)} capture patterns: "
               f"{100 * detected / len(chosen):.1f}% ({detected} of {len(chosen)} sampled faults), "
               f"95% interval {100 * low:.1f}% to {100 * high:.1f}%, seed {arguments.seed}")
    lines.append(summary)
    lines.append("")
    lines.append("This is the coverage of these random patterns, measured by fault simulation of a uniform sample of")
    lines.append("the fault list. It is not the coverage of generated (ATPG) patterns.")
    lines.append("")
    lines.append(f"netlist            {arguments.netlist} (sha256 {netlist_hash[:16]})")
    lines.append(f"chain description  {arguments.chains}")
    lines.append(f"patterns           {arguments.patterns} (seed {pattern_data['seed']}, sha256 {sha256(arguments.patterns)[:16]})")
    lines.append(f"expected           {arguments.expected} (sha256 {sha256(arguments.expected)[:16]})")
    lines.append(f"pattern kinds      " + ", ".join(f"{kind} {count}" for kind, count in sorted(Counter(p['kind'] for p in patterns).items())))
    lines.append(f"run time           {total_seconds:.1f} s in all, fault-free run {good_seconds:.1f} s, "
                 f"faults {fault_seconds:.1f} s on {arguments.threads} threads")
    lines.append("")
    lines.append("Method")
    lines.append("")
    lines.append("The scan netlist is simulated without delays in three values (0, 1, X), one lane a pattern, in the")
    lines.append("tester cycle of the test procedure, with SRAM outputs unknown and clocks, scan enable and resets as")
    lines.append("signals. A fault outside the fan-in of every flop's SCD, SCE, CLK and RESET_B pin, every clock gate")
    lines.append("pin and the scan outputs cannot change shift. It is simulated from the loaded state through the two")
    lines.append("capture cycles, and the captured state and the strobed outputs are compared. A fault inside that cone")
    lines.append("is simulated through the load, the capture and the unload, comparing every unload strobe, where the")
    lines.append("load of each pattern starts from the fault-free state after the previous capture. A bit counts only")
    lines.append("where both the reference and the fault-free run know it. A faulty X against a known bit is a")
    lines.append("possible detection and does not count as detected.")
    lines.append("")
    lines.append("Fault list")
    lines.append("")
    lines.append(f"Stuck-at 0 and 1 on every input and output pin of every standard cell: {len(faults)} faults.")
    lines.append("Left out (instances, pins):")
    for kind in ("unused spare cells", "tie cells", "fill, decap and tap cells", "antenna diodes"):
        lines.append(f"  {kind:28s} {model.excluded[kind]:6d} {model.excluded_pins[kind]:6d}")
    lines.append(f"  {'SRAM macros':28s} {len(model.macros):6d}   (not standard cells, outputs unknown)")
    lines.append(f"The {len(model.spares_used)} spares that the ECO uses are logic and stay in the list. The Verilog holds")
    lines.append("no fill, decap or tap cell, so that class is empty here.")
    lines.append("")
    lines.append("Fault-free run")
    lines.append("")
    lines.append(f"  loaded state against the patterns, mismatches    {int(figures['loaded_mismatches'])}")
    lines.append(f"  unload against the captured state, mismatches   {int(figures['unload_mismatches'])} of {int(figures['unload_compared'])}")
    lines.append(f"  bits of the reference                           {counts['bits']}")
    lines.append(f"  compared (known in the reference)               {counts['compared']}")
    lines.append(f"  different                                       {counts['different']}")
    lines.append(f"  unknown here but known in the reference         {counts['unknown here, known in the reference']}")
    lines.append(f"  unknown (X) in this run                         {counts['unknown here']}")
    lines.append(f"  masked in the reference                         {counts['masked']}")
    for difference in differences:
        lines.append(f"  {difference}")
    lines.append("")
    lines.append("Coverage")
    lines.append("")
    lines.append(f"  sample                  {len(chosen)} of {len(faults)} faults, seed {arguments.seed}")
    lines.append(f"  detected                {detected}")
    lines.append(f"  possibly detected (X)   {results['P']}")
    lines.append(f"  undetected              {results['U']}")
    lines.append(f"  coverage                {100 * detected / len(chosen):.1f}%, 95% Wilson interval {100 * low:.1f}% to {100 * high:.1f}%")
    lines.append(f"  in the shift cone       {cone[True]} (whole load, capture and unload), {cone[False]} capture only")
    unstable = sum(fault["unstable"] for fault in chosen)
    if unstable:
        lines.append(f"  did not settle          {unstable}")
    lines.append("")
    lines.append("Bad inputs")
    lines.append("")
    for fault in checks:
        wanted = "detected" if fault["must_detect"] else "not detected"
        lines.append(f"  {'pass' if fault['passed'] else 'FAIL'}  {fault['description']}: must be {wanted}, gave {fault['result']}")
    lines.append("")
    lines.append("Undetected and possibly detected faults")
    lines.append("")
    lines.append("A fault is excited in a pattern when its site holds the opposite value in the capture cycle, before")
    lines.append(f"either group captures. The columns count faults never excited, excited in at most {RARE_PATTERNS} patterns,")
    lines.append("excited more often but never seen at a flop or output, and faults whose site is unknown in every")
    lines.append("pattern. The unit of an unnamed cell is the most common unit of the flops, SRAM inputs and ports")
    lines.append("that its value reaches first.")
    for title, groups in (("unit", by_unit), ("cell kind", by_kind), ("what the site reaches", by_reach)):
        lines.append("")
        lines.append(f"  {'by ' + title:44s} {'all':>5s} {'never':>6s} {'rarely':>7s} {'excited':>8s} {'unknown':>8s}")
        for name, count in sorted(groups.items(), key=lambda item: (-sum(item[1].values()), item[0])):
            lines.append(f"  {name:44s} {sum(count.values()):5d} {count[classes[0]]:6d} {count[classes[1]]:7d} "
                         f"{count[classes[2]]:8d} {count[classes[3]]:8d}")
    lines.append("")
    lines.append("Each fault (result, stuck-at value, instance, pin, net, unit, patterns that excite it, what it reaches)")
    lines.append("")
    for fault in sorted(undetected, key=lambda fault: (fault["unit"], fault["instance"], fault["pin"])):
        lines.append(f"  {fault['result']} sa{fault['value']} {fault['instance']} {fault['pin']} {fault['net']} "
                     f"[{fault['unit']}] excited in {fault['excited']}, reaches {fault['reach']}")
    lines.append("")
    for problem in problems:
        lines.append(f"FAIL: {problem}")
    report_path = Path(arguments.work) / "fault_coverage.txt"
    report_path.write_text("\n".join(lines) + "\n")
    return summary + f"\nfault-coverage: report in {report_path}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="scan netlist of the hand-off")
    parser.add_argument("--chains", required=True, help="its scan chain description")
    parser.add_argument("--liberty", required=True, help="standard cell Liberty, for the cell functions")
    parser.add_argument("--spares", required=True, help="spare cell record")
    parser.add_argument("--spares-used", help="spares that a metal-only ECO connected, none when left out")
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--expected", required=True)
    parser.add_argument("--simulator", required=True, help="compiled fault simulator")
    parser.add_argument("--work", required=True, help="folder for the simulator's files and the report")
    parser.add_argument("--sample", type=int, default=1000)
    parser.add_argument("--seed", type=int, default=1307)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--time-limit", type=int, default=3600, help="seconds for the whole run")
    parser.add_argument("--fault", choices=["order"], help="swap two neighbouring flops of chain 0, which must fail")
    arguments = parser.parse_args()
    try:
        return run(arguments)
    except CheckError as error:
        print(f"fault-coverage: FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
