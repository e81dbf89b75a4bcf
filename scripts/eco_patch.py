#!/usr/bin/env python3
"""Logic patch of a metal-only ECO, and its mapping onto the spare cells of the base layout."""

import argparse
import json
import random
import re

from netlist import Netlist, plain

WIDTH = 64 * 1024
ONES = (1 << WIDTH) - 1
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", re.M)
SPARE = re.compile(r"spare_c\d+_(\w+)_\d+")
SPARE_TIE = re.compile(r"spare_c\d+_tie_\d+")
TIE_LOW = "@tie"
SEARCH_COST = 40
NEAREST = 8


# Liberty

LIBERTY_ITEM = re.compile(
    r'(?P<group>\w+)\s*\(\s*"?(?P<argument>[^")]*)"?[^)]*\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<name>\w+)\s*:\s*(?P<value>"[^"]*"|[^;{}]*?)\s*;', re.S)
SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable", "memory"}


class LibraryCell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.clock_gate = False
        self.clock_pin = None
        self.evaluate = {}

    def combinational(self):
        return bool(self.outputs) and not self.sequential and all(self.evaluate.get(pin) for pin in self.outputs)


def read_liberty(paths):
    """Cells with their input pins and the function of each output."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
        stack = []
        cell = pin = None
        for item in LIBERTY_ITEM.finditer(text):
            if item.group("group"):
                kind, argument = item.group("group"), item.group("argument").strip()
                stack.append(kind)
                if kind == "cell":
                    cell = cells.setdefault(argument, LibraryCell(argument))
                elif cell and kind in ("pin", "bus") and stack[-2] == "cell":
                    pin = argument
                elif cell and kind in SEQUENTIAL_GROUPS:
                    cell.sequential = True
            elif item.group("close"):
                kind = stack.pop() if stack else None
                if kind == "cell":
                    cell = None
                elif kind in ("pin", "bus") and stack and stack[-1] == "cell":
                    pin = None
            elif cell:
                name, value = item.group("name"), item.group("value").strip().strip('"')
                if name == "clock_gating_integrated_cell":
                    cell.sequential = True
                    cell.clock_gate = True
                elif name == "clocked_on" and stack[-1] == "ff":
                    cell.clock_pin = value.lstrip("!")
                elif pin and stack[-1] in ("pin", "bus") and stack[-2] == "cell":
                    if name == "direction" and value == "input":
                        cell.inputs.append(pin)
                    elif name == "direction" and value in ("output", "inout"):
                        cell.outputs.setdefault(pin, None)
                    elif name == "function":
                        cell.outputs[pin] = parse_function(value)
    for cell in cells.values():
        for pin, tree in cell.outputs.items():
            if tree is not None and names_in(tree) <= set(cell.inputs):
                cell.evaluate[pin] = compile_function(tree, cell.inputs)
    return cells


# Liberty functions: ! and ' negate, * & and a space are and, + | or, ^ xor

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|(.))")


def parse_function(text):
    tokens = []
    for name, constant, symbol in FUNCTION_TOKEN.findall(text):
        tokens.append(("name", name) if name else ("const", int(constant)) if constant else ("op", symbol))
    tokens = [token for token in tokens if token != ("op", "")]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        tree = both()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            tree = ("or", tree, both())
        return tree

    def both():
        tree = exclusive()
        while peek() in (("op", "*"), ("op", "&")) or peek()[0] in ("name", "const") or peek() in (("op", "!"), ("op", "(")):
            if peek()[0] == "op" and peek()[1] in "*&":
                take()
            tree = ("and", tree, exclusive())
        return tree

    def exclusive():
        tree = unary()
        while peek() == ("op", "^"):
            take()
            tree = ("xor", tree, unary())
        return tree

    def unary():
        if peek() == ("op", "!"):
            take()
            return ("not", unary())
        kind, value = take()
        if kind == "name":
            tree = ("name", value)
        elif kind == "const":
            tree = ("const", value)
        elif (kind, value) == ("op", "("):
            tree = either()
            if take() != ("op", ")"):
                raise ValueError(f"unbalanced function '{text}'")
        else:
            raise ValueError(f"unexpected '{value}' in function '{text}'")
        while peek() == ("op", "'"):
            take()
            tree = ("not", tree)
        return tree

    tree = either()
    if peek()[0] != "end":
        raise ValueError(f"unread rest of function '{text}'")
    return tree


def names_in(tree):
    if tree[0] == "name":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(names_in(branch) for branch in tree[1:]))


def expression(tree, name, negate, operators):
    """Text of a function tree with the given spelling of names, negation and operators."""
    kind = tree[0]
    if kind == "name":
        return name(tree[1])
    if kind == "const":
        return operators["const"][tree[1]]
    if kind == "not":
        return negate(expression(tree[1], name, negate, operators))
    left = expression(tree[1], name, negate, operators)
    right = expression(tree[2], name, negate, operators)
    return f"({left} {operators[kind]} {right})"


PYTHON = {"and": "&", "or": "|", "xor": "^", "const": ("0", "ONES")}
VERILOG = {"and": "&", "or": "|", "xor": "^", "const": ("1'b0", "1'b1")}


def compile_function(tree, inputs):
    arguments = {pin: f"a{index}" for index, pin in enumerate(inputs)}
    body = expression(tree, arguments.get, lambda text: f"(ONES ^ {text})", PYTHON)
    return eval(f"lambda {', '.join(arguments.values())}: {body}", {"ONES": ONES})


# Netlists over the shared boundary

def connections(value):
    """Nets of one pin, a concatenation given from its top bit."""
    value = value.strip()
    if value.startswith("{"):
        return [plain(part) for part in reversed(value.strip("{}").split(","))]
    return [plain(value)]


def boundary_value(key, seed):
    return random.Random(f"{seed}:{key}").getrandbits(WIDTH)


def point_name(key):
    if key[0] == "port":
        return key[1]
    return f"{key[1]}/{key[2]}" + (f"[{key[3]}]" if key[3] else "")


def in_order(steps):
    """Steps (outputs, functions, inputs) ordered so that every input is computed first."""
    made = {net: position for position, (outputs, _, _) in enumerate(steps) for net in outputs}
    waiting = [0] * len(steps)
    readers = {}
    for position, (_, _, nets) in enumerate(steps):
        for net in set(nets):
            if net in made:
                waiting[position] += 1
                readers.setdefault(net, []).append(position)
    ready = [position for position, count in enumerate(waiting) if count == 0]
    order = []
    while ready:
        position = ready.pop()
        order.append(position)
        for net in steps[position][0]:
            for reader in readers.get(net, []):
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    ready.append(reader)
    if len(order) != len(steps):
        looped = next(position for position, count in enumerate(waiting) if count)
        raise SystemExit(f"combinational loop through {steps[looped][0]}")
    return order


class Design:
    """Gates between the boundary (input ports, register and macro outputs)
    and the compare points (register and macro inputs, output ports)."""

    def __init__(self, path, library, hold, inserted, seed):
        self.path = path
        self.hold = hold
        self.seed = seed
        netlist = Netlist(path)
        with open(path) as handle:
            declarations = PORT_DECLARATION.findall(handle.read())
        ports = {"input": [], "output": []}
        for direction, high, low, names in declarations:
            for name in (part.strip() for part in names.split(",")):
                bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)] if high else [name]
                ports.setdefault(direction, []).extend(bits)

        self.gates = []
        self.driver = {}
        self.loads = {}
        self.boundary = {}
        self.compare = {}
        self.load_key = {}
        self.registers = {}
        self.cells = netlist.cells
        for instance, (master, pins) in netlist.cells.items():
            cell = library.get(master)
            if cell is None:
                raise SystemExit(f"{path}: no Liberty cell {master} for {instance}")
            if not cell.outputs:
                continue
            if cell.combinational():
                missing = [pin for pin in cell.inputs if pin not in pins]
                if missing:
                    raise SystemExit(f"{path}: {instance} has pin {missing[0]} open")
                outputs = [(pin, pins[pin]) for pin in cell.outputs if pins.get(pin)]
                self.add_gate(instance, master, {pin: pins[pin] for pin in cell.inputs}, outputs, cell)
                continue
            key = REGISTER_SUFFIX.sub("", instance)
            self.registers[key] = instance
            for pin, value in pins.items():
                for bit, net in enumerate(connections(value)):
                    if net and pin in cell.outputs:
                        self.boundary[net] = ("q", key, pin, bit)
                    elif net:
                        self.compare[("d", key, pin, bit)] = net
                        self.load_key[(instance, pin, bit)] = ("d", key, pin, bit)
                        self.loads.setdefault(net, []).append((instance, pin, bit))
        for name in ports["input"]:
            self.boundary[name] = ("port", name)
        for name in ports["output"]:
            if any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in inserted):
                continue
            self.compare[("port", name)] = name
            self.load_key[("port", name, 0)] = ("port", name)
            self.loads.setdefault(name, []).append(("port", name, 0))
        self.index = {gate["name"]: position for position, gate in enumerate(self.gates)}
        self.order = in_order([([net for _, net in gate["outputs"]], None, list(gate["inputs"].values()))
                               for gate in self.gates])
        self.rank = {gate: position for position, gate in enumerate(self.order)}
        self.values, _ = self.simulate()

    def add_gate(self, instance, master, inputs, outputs, cell):
        position = len(self.gates)
        self.gates.append({"name": instance, "cell": master, "pins": cell.inputs, "inputs": inputs,
                           "outputs": outputs, "evaluate": [cell.evaluate[pin] for pin, _ in outputs]})
        for pin, net in inputs.items():
            self.loads.setdefault(net, []).append((instance, pin, 0))
        for _, net in outputs:
            if net in self.driver:
                raise SystemExit(f"{self.path}: net {net} has several drivers")
            self.driver[net] = position

    def start_value(self, net):
        key = self.boundary[net]
        if key[0] == "port" and key[1] in self.hold:
            return ONES if self.hold[key[1]] else 0
        return boundary_value(key, self.seed)

    def simulate(self, moves=None, patch_gates=(), given=None):
        """Values of every net, with loads moved to other nets (load: net),
        patch gates (output net, function, input nets) and nets of given value.
        Nets that nothing drives read 0. Also gives the net of each compare point."""
        moves = moves or {}
        inputs = {}
        for (instance, pin, _), net in moves.items():
            if instance in self.index:
                inputs.setdefault(self.index[instance], {})[pin] = net
        steps = []
        for position, gate in enumerate(self.gates):
            moved = inputs.get(position, {})
            steps.append(([net for _, net in gate["outputs"]], gate["evaluate"],
                          [moved.get(pin, gate["inputs"][pin]) for pin in gate["pins"]]))
        for output, evaluate, nets in patch_gates:
            steps.append(([output], [evaluate], list(nets)))
        order = self.order if not inputs and not patch_gates else in_order(steps)
        values = {net: self.start_value(net) for net in self.boundary}
        values.update(given or {})
        for position in order:
            outputs, evaluates, nets = steps[position]
            arguments = [values.get(net, 0) for net in nets]
            for net, evaluate in zip(outputs, evaluates):
                values[net] = evaluate(*arguments)
        compare = dict(self.compare)
        for load, net in moves.items():
            if load in self.load_key:
                compare[self.load_key[load]] = net
        return values, compare

    def adopt(self, instances):
        """Registers of the base that stand for registers of the new netlist
        (instance: key), so that both sides share their boundary and compare points."""
        for instance, key in instances.items():
            old = REGISTER_SUFFIX.sub("", instance)
            del self.registers[old]
            self.registers[key] = instance
            for net, point in list(self.boundary.items()):
                if point[0] == "q" and point[1] == old:
                    self.boundary[net] = ("q", key) + point[2:]
            for load, point in list(self.load_key.items()):
                if load[0] == instance:
                    self.load_key[load] = ("d", key) + point[2:]
                    self.compare[self.load_key[load]] = self.compare.pop(point)
        self.values, _ = self.simulate()

    def value(self, net):
        return self.values.get(net, 0)

    def point_value(self, key):
        return self.value(self.compare[key])

    def fanin(self, nets):
        """Nets in the cones of the given nets, down to the boundary."""
        seen, stack = set(), list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            position = self.driver.get(net)
            if position is not None:
                stack.extend(self.gates[position]["inputs"].values())
        return seen

    def fanout(self, nets, loads=None):
        """Gates and compare points that the given nets reach, by the given loads."""
        loads = loads or self.loads
        gates, points, seen, stack = set(), set(), set(), list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in loads.get(net, []):
                if load in self.load_key:
                    points.add(self.load_key[load])
                elif load[0] in self.index and self.index[load[0]] not in gates:
                    gates.add(self.index[load[0]])
                    stack.extend(net for _, net in self.gates[self.index[load[0]]]["outputs"])
        return gates, points


def check(base, new, moves, patch_gates):
    """Compare points of the patched base that differ from the new netlist,
    or, where only the base has them (scan), from the base itself."""
    values, compare = base.simulate(moves, patch_gates)
    wrong = []
    for key, net in compare.items():
        wanted = new.point_value(key) if key in new.compare else base.point_value(key)
        if values.get(net, 0) != wanted:
            wrong.append(key)
    return sorted(wrong)


def check_again(base, new, moves, patch_gates):
    """The check on the values of the search and then on a second draw.
    A patch net that matched a base net in the search can still differ from
    it in a rare input combination, such as one register address, and the
    second draw gives that another chance to show."""
    wrong = check(base, new, moves, patch_gates)
    if wrong:
        return wrong
    seed = base.seed
    for design in (base, new):
        design.seed = seed + 1
        design.values, _ = design.simulate()
    wrong = check(base, new, moves, patch_gates)
    for design in (base, new):
        design.seed = seed
        design.values, _ = design.simulate()
    return wrong


# Search for the base nets to replace

class Search:
    """Replacements found so far: loads of base nets moved onto nets that
    carry a value of the new netlist."""

    def __init__(self, base, new, spares):
        self.base = base
        self.new = new
        self.known = {}
        for net, value in base.values.items():
            position = base.driver.get(net)
            if value in (0, ONES) or position is not None and re.fullmatch(spares, base.gates[position]["name"]):
                continue
            self.known.setdefault(value, []).append(net)
        self.moves = {}
        self.given = {}
        self.loads = {net: list(loads) for net, loads in base.loads.items()}
        self.values = dict(base.values)
        self.compare = dict(base.compare)
        self.replacements = []

    def matched(self, value):
        return value in self.known or ONES ^ value in self.known

    def wanted(self, key):
        return self.new.point_value(key) if key in self.new.compare else self.base.point_value(key)

    def wrong(self, keys):
        return {key for key in keys if self.values.get(self.compare[key], 0) != self.wanted(key)}

    def cone(self, net, limit=SEARCH_COST):
        """Gates that a new net needs, down to nets of the same value (or its
        complement) in the base; None past the limit."""
        gates, seen, stack = set(), set(), [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            position = self.new.driver.get(current)
            if position is None or current != net and self.matched(self.new.value(current)):
                continue
            gates.add(position)
            if len(gates) > limit:
                return None
            stack.extend(self.new.gates[position]["inputs"].values())
        return gates

    def roots(self, net):
        """Base nets equal to this one or its complement that no buffer or
        inverter of another such net drives."""
        value = self.base.value(net)
        members = set(self.known.get(value, [])) | set(self.known.get(ONES ^ value, []))
        members = {member for member in members if self.loads.get(member)}
        roots = []
        for member in sorted(members):
            position = self.base.driver.get(member)
            gate = self.base.gates[position] if position is not None else None
            if gate and len(gate["inputs"]) == 1 and next(iter(gate["inputs"].values())) in members:
                continue
            roots.append(member)
        return roots

    def trial(self, roots, value, remaining):
        """Points fixed and broken when the loads of the roots read the value,
        or its complement where a root is the complement of the first root."""
        first = self.base.value(roots[0])
        reads = {root: value if self.base.value(root) == first else ONES ^ value for root in roots}
        gates, points = self.base.fanout(roots, self.loads)
        values = dict(reads)
        for position in sorted(gates, key=self.base.rank.get):
            gate = self.base.gates[position]
            arguments = []
            for pin in gate["pins"]:
                net = self.moves.get((gate["name"], pin, 0), gate["inputs"][pin])
                arguments.append(values.get(net, self.values.get(net, 0)))
            for (_, net), evaluate in zip(gate["outputs"], gate["evaluate"]):
                if net not in reads:
                    values[net] = evaluate(*arguments)
        fixed, broken = set(), set()
        for key in points:
            net = self.compare[key]
            equal = values.get(net, self.values.get(net, 0)) == self.wanted(key)
            if key in remaining and equal:
                fixed.add(key)
            elif key not in remaining and not equal:
                broken.add(key)
        return fixed, broken, reads

    def step(self, remaining):
        """The best single replacement: most points fixed, fewest gates, fewest loads moved.
        Classes of equal base nets are tried in the order of the changed points
        they reach, each with the new nets nearest in value."""
        reach = {}
        for key in remaining:
            classes = set()
            for net in self.base.fanin([self.compare[key]]):
                value = self.base.value(net)
                if self.base.driver.get(net) is not None and net in self.known.get(value, []):
                    classes.add(min(value, ONES ^ value))
            for value in classes:
                reach[value] = reach.get(value, 0) + 1

        candidates = []
        for net in self.new.fanin({self.new.compare[key] for key in remaining if key in self.new.compare}):
            value = self.new.value(net)
            if value in (0, ONES) or self.matched(value):
                continue
            gates = self.cone(net)
            if gates is not None:
                candidates.append((len(gates), net))

        best = None
        for value, count in sorted(reach.items(), key=lambda item: -item[1]):
            if best is not None and count < best[0][0]:
                break
            member = next(net for net in self.known.get(value, []) + self.known.get(ONES ^ value, []))
            roots = self.roots(member)
            if not roots:
                continue
            nearest = sorted(candidates, key=lambda candidate: min(
                (self.new.value(candidate[1]) ^ value).bit_count(), (self.new.value(candidate[1]) ^ ONES ^ value).bit_count()))
            for cost, net in nearest[:NEAREST]:
                for chosen in [roots] + ([[root] for root in roots] if len(roots) > 1 else []):
                    for inverted in (False, True):
                        wanted = self.new.value(net)
                        fixed, broken, reads = self.trial(chosen, ONES ^ wanted if inverted else wanted, remaining)
                        if broken or not fixed:
                            continue
                        score = (len(fixed), -cost, -sum(len(self.loads[root]) for root in chosen))
                        if best is None or score > best[0]:
                            best = (score, net, chosen, reads, fixed)
        return best

    def apply(self, net, roots, reads):
        for root in roots:
            virtual = f"eco:{len(self.replacements)}"
            self.replacements.append({"new_net": net, "inverted": reads[root] != self.new.value(net),
                                      "replaces": root, "loads": list(self.loads[root])})
            self.given[virtual] = reads[root]
            for load in list(self.loads[root]):
                self.move(load, virtual)
        self.values, self.compare = self.base.simulate(self.moves, given=self.given)

    def pin_fix(self, key):
        """The last resort: one compare point takes the new netlist's net."""
        load = next(load for load, point in self.base.load_key.items() if point == key)
        virtual = f"eco:{len(self.replacements)}"
        self.replacements.append({"new_net": self.new.compare[key], "inverted": False, "replaces": None,
                                  "loads": [load]})
        self.given[virtual] = self.new.point_value(key)
        self.move(load, virtual)
        self.values, self.compare = self.base.simulate(self.moves, given=self.given)

    def move(self, load, net):
        old = self.moves.get(load) or self.base.compare.get(self.base.load_key.get(load)) \
            or self.base.gates[self.base.index[load[0]]]["inputs"][load[1]]
        self.loads[old].remove(load)
        self.loads.setdefault(net, []).append(load)
        self.moves[load] = net


# The patch: gates of the new netlist behind the replacing nets

class Patch:
    def __init__(self, search):
        self.search = search
        base = search.base
        replaced = [entry["replaces"] for entry in search.replacements if entry["replaces"]]
        gates, _ = base.fanout(replaced)
        self.forbidden = {net for position in gates for _, net in base.gates[position]["outputs"]}
        self.inputs = {}
        self.wires = {}
        self.gates = []
        self.top = {entry["new_net"] for entry in search.replacements}
        self.outputs = []
        for number, entry in enumerate(search.replacements):
            wire = self.visit(entry["new_net"])
            self.outputs.append({"port": f"out{number}", "wire": wire, "inverted": entry["inverted"],
                                 "new_net": entry["new_net"], "replaces": entry["replaces"],
                                 "loads": [list(load) for load in entry["loads"]]})

    def representative(self, net):
        """A base net of the same value, or its complement, that no replaced net feeds."""
        value = self.search.new.value(net)
        base = self.search.base

        def preference(name):
            position = base.driver.get(name)
            repeated = position is not None and len(base.gates[position]["inputs"]) == 1
            return (position is not None, repeated, name)

        for inverted, wanted in ((False, value), (True, ONES ^ value)):
            for candidate in sorted(self.search.known.get(wanted, []), key=preference):
                if candidate not in self.forbidden:
                    return candidate, inverted
        return None, False

    def visit(self, net):
        if net in self.wires:
            return self.wires[net]
        new = self.search.new
        position = new.driver.get(net)

        # A tie cell of the new netlist, such as the inactive reset of a
        # register without one, becomes a spare tie net, inverted for a 1
        if position is not None and not new.gates[position]["pins"]:
            port = self.inputs.setdefault(TIE_LOW, f"in{len(self.inputs)}")
            self.wires[net] = port if new.value(net) == 0 else f"~{port}"
            return self.wires[net]
        candidate, inverted = self.representative(net) if net not in self.top or position is None else (None, False)
        if candidate is not None:
            port = self.inputs.setdefault(candidate, f"in{len(self.inputs)}")
            self.wires[net] = f"~{port}" if inverted else port
            return self.wires[net]
        if position is None:
            raise SystemExit(f"find: the base has no net for {net} of the new netlist")
        gate = new.gates[position]
        connected = {pin: self.visit(gate["inputs"][pin]) for pin in gate["pins"]}
        self.wires[net] = f"w{len(self.gates)}"
        self.gates.append({"name": gate["name"], "cell": gate["cell"], "inputs": connected,
                           "output": self.wires[net], "evaluate": gate["evaluate"][0], "pins": gate["pins"]})
        return self.wires[net]

    def base_net(self, wire):
        port = wire.lstrip("~")
        if port.startswith("w"):
            return f"patch:{port}"
        return next(net for net, name in self.inputs.items() if name == port)

    def simulation(self):
        """Patch gates over base nets, and the moved loads."""
        patch_gates = []
        for net, port in self.inputs.items():
            patch_gates.append((f"patch:~{port}", lambda value: ONES ^ value, [net]))
        for gate in self.gates:
            nets = [f"patch:{wire}" if wire.startswith("~") else self.base_net(wire)
                    for wire in (gate["inputs"][pin] for pin in gate["pins"])]
            patch_gates.append((f"patch:{gate['output']}", gate["evaluate"], nets))
        moves = {}
        for entry in self.outputs:
            net = f"patch:{entry['port']}"
            wire = entry["wire"]
            source = f"patch:{wire}" if wire.startswith("~") else self.base_net(wire)
            patch_gates.append((net, (lambda value: ONES ^ value) if entry["inverted"] else (lambda value: value), [source]))
            for load in entry["loads"]:
                moves[tuple(load)] = net
        return moves, patch_gates

    def verilog(self, library):
        lines = ["// Logic patch of the metal-only ECO, written by scripts/eco_patch.py", "module eco_patch ("]
        ports = [f"    input  wire {port}" for port in self.inputs.values()]
        ports += [f"    output wire {entry['port']}" for entry in self.outputs]
        lines.append(",\n".join(ports))
        lines.append(");")
        lines.append("")
        for net, port in self.inputs.items():
            lines.append(f"    // {port}: {'a spare tie net' if net == TIE_LOW else net}")
        for entry in self.outputs:
            lines.append(f"    // {entry['port']}: loads of {entry['replaces'] or point_load(entry)}")
        lines.append("")
        for gate in self.gates:
            lines.append(f"    wire {gate['output']};")
        for gate in self.gates:
            tree = next(iter(library[gate["cell"]].outputs.values()))
            text = expression(tree, gate["inputs"].get, lambda inner: f"~{inner}", VERILOG)
            lines.append(f"    assign {gate['output']} = {text};  // {gate['cell']} {gate['name']}")
        for entry in self.outputs:
            lines.append(f"    assign {entry['port']} = {'~' if entry['inverted'] else ''}{entry['wire']};")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"


def spare_inventory(design, library):
    """Masters of each spare kind, and the spares of each kind that are free:
    output open and every input on a net that a spare tie cell drives."""
    def tied(net):
        position = design.driver.get(net)
        return position is not None and SPARE_TIE.fullmatch(design.gates[position]["name"]) is not None

    masters, free = {}, {}
    for instance, (master, pins) in design.cells.items():
        match = SPARE.fullmatch(instance)
        cell = library[master]
        if not match or not cell.combinational() or not cell.inputs:
            continue
        kind = match.group(1)
        masters.setdefault(kind, set()).add(master)
        if not any(pins.get(pin) for pin in cell.outputs) and all(tied(pins.get(pin)) for pin in cell.inputs):
            free[kind] = free.get(kind, 0) + 1
    return {kind: sorted(names) for kind, names in masters.items() if kind in free}, free


def point_load(entry):
    instance, pin, bit = entry["loads"][0]
    return f"{instance}/{pin}"


def load_designs(liberty, hold, inserted, seed, base_path, new_path, flops=()):
    library = read_liberty(liberty)
    levels = {name: int(level) for name, _, level in (item.partition("=") for item in hold)}
    base = Design(base_path, library, levels, inserted, seed)
    new = Design(new_path, library, levels, inserted, seed)
    if flops:
        base.adopt({flop["spare"]: flop["register"] for flop in flops})
    return library, base, new


# Spare flops for the registers that the new netlist adds

def read_places(path):
    """Origin of every component and port of a DEF, in um."""
    places, scale, section, port = {}, 1000.0, None, None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS"):
                section = None
            elif section and words[0] == "-":
                port = words[1].replace("\\", "")
            if section and port and ("PLACED" in words or "FIXED" in words):
                at = words.index("(")
                places[(section, port)] = (int(words[at + 1]) / scale, int(words[at + 2]) / scale)
    return places


def read_spare_record(path):
    """Cluster domain of each spare cell in the spares stage's record."""
    domains, domain = {}, None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "cluster":
                domain = words[2]
            elif words:
                domains[words[0]] = domain
    return domains


def clock_name(design, value):
    for name, key in design.boundary.items():
        if key[0] == "port" and design.start_value(name) == value:
            return name
        if key[0] == "port" and design.start_value(name) == ONES ^ value:
            return f"the falling edge of {name}"
    return None


def clock_gate_behind(design, library, net):
    """The clock gate whose output reaches this clock net, if any."""
    for current in design.fanin([net]):
        key = design.boundary.get(current)
        if key and key[0] == "q":
            instance = design.registers.get(key[1])
            if instance and library[design.cells[instance][0]].clock_gate:
                return instance
    return None


def register_pins(design, library, instance):
    master, pins = design.cells[instance]
    cell = library[master]
    outputs = sorted(pin for pin in cell.outputs if pins.get(pin))
    inputs = sorted(pin for pin in cell.inputs if pins.get(pin))
    return cell, inputs, outputs


def connected_places(base, new, key, places):
    """Places in the base layout of the registers, macros and ports that feed
    the new register's data input and that its output reaches."""
    ends = set()
    data = [new.compare[point] for point in new.compare if point[:3] == ("d", key, "D")]
    for net in new.fanin(data):
        point = new.boundary.get(net)
        if point and point[0] == "port":
            ends.add(("PINS", point[1]))
        elif point and point[1] in base.registers:
            ends.add(("COMPONENTS", base.registers[point[1]]))
    outputs = [net for net, point in new.boundary.items() if point[0] == "q" and point[1] == key]
    _, points = new.fanout(outputs)
    for point in points:
        if point[0] == "port":
            ends.add(("PINS", point[1]))
        elif point[1] in base.registers:
            ends.add(("COMPONENTS", base.registers[point[1]]))
    return [places[end] for end in sorted(ends) if end in places]


def map_flops(base, new, library, only_new, def_path, record_path):
    """A free spare flop on the same clock for each new register, nearest the
    logic that the register connects to. Stops where none fits."""
    spares, free = {}, set()
    for instance, (master, pins) in base.cells.items():
        cell = library[master]
        if not SPARE.fullmatch(instance) or cell.clock_pin is None:
            continue
        spares[instance] = base.point_value(("d", REGISTER_SUFFIX.sub("", instance), cell.clock_pin, 0))
        tie = base.driver.get(pins.get("D"))
        if tie is not None and SPARE_TIE.fullmatch(base.gates[tie]["name"]):
            free.add(instance)
    if not spares:
        raise SystemExit(f"find: the new netlist adds {len(only_new)} registers, such as {only_new[0]}, "
                         f"and the base has no spare flop")
    spare_cell = library[base.cells[next(iter(spares))][0]]

    wanted = {}
    for key in only_new:
        instance = new.registers[key]
        cell, inputs, outputs = register_pins(new, library, instance)
        if cell.clock_gate or cell.clock_pin is None:
            raise SystemExit(f"find: {instance} is a {cell.name}, and a metal-only ECO can only add flip-flops")
        missing = [pin for pin in inputs + outputs if pin not in spare_cell.inputs and pin not in spare_cell.outputs]
        if missing:
            raise SystemExit(f"find: the new register {key} ({cell.name}) uses pin {missing[0]}, "
                             f"which the spare flop {spare_cell.name} lacks")
        clock_net = new.compare[("d", key, cell.clock_pin, 0)]
        clock = new.point_value(("d", key, cell.clock_pin, 0))
        if clock not in spares.values():
            gate = clock_gate_behind(new, library, clock_net)
            if gate:
                raise SystemExit(f"find: the new register {key} is clocked through the clock gate {gate}, "
                                 f"and every spare flop has an ungated clock")
            clocks = sorted({clock_name(base, value) or "an internal net" for value in spares.values()})
            raise SystemExit(f"find: the new register {key} is clocked by {clock_name(new, clock) or 'net ' + clock_net}, "
                             f"which no spare flop has (they are on {' and '.join(clocks)})")
        wanted.setdefault(clock, []).append(key)

    domains = read_spare_record(record_path)
    for clock, keys in wanted.items():
        left = sorted(spare for spare in free if spares[spare] == clock)
        if len(keys) > len(left):
            raise SystemExit(f"find: {len(keys)} new registers on {clock_name(new, clock)}, but the base has only "
                             f"{len(left)} free spare flops on that clock"
                             + (f" ({', '.join(left)})" if left else "")
                             + ", so the change can't be made in the metal alone")

    places = read_places(def_path)
    chosen = []
    for clock, keys in sorted(wanted.items(), key=lambda item: sorted(item[1])):
        left = sorted(spare for spare in free if spares[spare] == clock)
        for key in sorted(keys):
            ends = connected_places(base, new, key, places)
            if not ends:
                raise SystemExit(f"find: the new register {key} connects to no register or port of the base")
            x = sum(place[0] for place in ends) / len(ends)
            y = sum(place[1] for place in ends) / len(ends)
            distance, spare = min((abs(places[("COMPONENTS", spare)][0] - x) + abs(places[("COMPONENTS", spare)][1] - y),
                                   spare) for spare in left)
            left.remove(spare)
            chosen.append({"register": key, "instance": new.registers[key], "spare": spare,
                           "cluster": spare.split("_")[1], "domain": domains.get(spare),
                           "clock": clock_name(new, clock), "target": [round(x, 3), round(y, 3)],
                           "ends": len(ends), "distance_um": round(distance, 3)})
            print(f"find: new register {key} on {chosen[-1]['clock']} takes {spare} of cluster "
                  f"{chosen[-1]['cluster']} ({chosen[-1]['domain']}), {distance:.1f} um from the middle of the "
                  f"{len(ends)} base cells and ports that it connects to")
    return chosen


def drop_load(moves, step):
    """The load fault: the first moved load stays on its base net."""
    if not moves:
        raise SystemExit(f"{step}: the load fault needs a patch that moves a load, and this patch moves none")
    dropped = next(iter(moves))
    del moves[dropped]
    print(f"{step}: deliberate fault, {dropped[0]}/{dropped[1]} keeps its base net")


def find(arguments):
    library, base, new = load_designs(arguments.liberty, arguments.hold, arguments.inserted, arguments.seed,
                                      arguments.base, arguments.new)
    only_new = sorted(set(new.registers) - set(base.registers))
    only_base = sorted(key for key in set(base.registers) - set(new.registers) if not re.fullmatch(arguments.spares, key))
    if only_base or only_new and arguments.empty:
        raise SystemExit(f"find: {len(only_new)} registers only in the new netlist, {len(only_base)} only in the "
                         f"base, such as {(only_base + only_new)[0]}; a metal-only ECO keeps every register")
    flops = []
    if only_new:
        flops = map_flops(base, new, library, only_new, arguments.def_file, arguments.spare_record)
        base.adopt({flop["spare"]: flop["register"] for flop in flops})
    shared = set(base.compare) & set(new.compare)
    changed = {key for key in shared if base.point_value(key) != new.point_value(key)}
    print(f"find: {len(base.gates)} base gates, {len(new.gates)} new gates, {len(shared)} shared compare points, "
          f"{len(changed)} changed")
    if arguments.empty:
        if changed:
            raise SystemExit(f"find: no patch was given, but the new netlist differs from the base at {len(changed)} "
                             f"points, such as {point_name(sorted(changed)[0])}")
        write_empty(arguments)
        print(f"find: no patch, the new netlist equals the base at all {len(shared)} shared compare points")
        return
    if not changed:
        raise SystemExit("find: the new netlist computes what the base does, so there is nothing to patch")

    masters, free = spare_inventory(base, library)
    if not free:
        raise SystemExit(f"find: {arguments.base} has no free spare cell")
    print("find: free spares " + ", ".join(f"{count} {kind}" for kind, count in sorted(free.items())))

    search = Search(base, new, arguments.spares)
    remaining = set(changed)
    while remaining:
        best = search.step(remaining)
        if best is None:
            break
        (fixes, cost, loads), net, roots, reads, fixed = best
        print(f"find: the {-loads} loads of {', '.join(roots)} take {net} ({-cost} gates), {fixes} points fixed")
        search.apply(net, roots, reads)
        remaining = search.wrong(remaining)
    new_registers = {flop["register"] for flop in flops}
    for key in sorted(remaining):
        if key[0] == "d" and key[1] in new_registers:
            print(f"find: {point_name(key)} of the new register takes its whole cone")
        else:
            print(f"find: no base net fits {point_name(key)}, which takes its whole cone")
        search.pin_fix(key)

    patch = Patch(search)
    moves, patch_gates = patch.simulation()
    if arguments.fault == "load":
        drop_load(moves, "find")
    wrong = check_again(base, new, moves, patch_gates)
    if wrong:
        raise SystemExit(f"find: the patched base differs from the new netlist at {len(wrong)} points, "
                         f"such as {point_name(wrong[0])}")
    for flop in flops:
        if (flop["spare"], "D", 0) not in moves and not arguments.fault:
            raise SystemExit(f"find: the new register {flop['register']} keeps the tied data input of "
                             f"{flop['spare']}, so it holds a constant")
        flop["reset"] = "moved" if (flop["spare"], "RESET_B", 0) in moves else "kept"
        print(f"find: {flop['spare']} takes the data input of {flop['register']} and "
              + ("a reset of its own" if flop["reset"] == "moved" else "keeps the reset of its domain"))

    record = {
        "base": arguments.base, "new": arguments.new, "liberty": arguments.liberty, "hold": arguments.hold,
        "inserted": arguments.inserted, "seed": arguments.seed,
        "spare_masters": masters, "spare_free": free, "flops": flops,
        "changed": [point_name(key) for key in sorted(changed)],
        "inputs": [{"port": port, "net": net} for net, port in patch.inputs.items()],
        "gates": [{"name": gate["name"], "cell": gate["cell"], "inputs": gate["inputs"], "output": gate["output"]}
                  for gate in patch.gates],
        "outputs": patch.outputs,
    }
    with open(arguments.out, "w") as handle:
        json.dump(record, handle, indent=1)
    with open(arguments.verilog, "w") as handle:
        handle.write(patch.verilog(library))
    moved = sum(len(entry["loads"]) for entry in patch.outputs)
    print(f"find: {len(patch.gates)} gates, {len(patch.inputs)} base inputs, {len(patch.outputs)} outputs taking "
          f"{moved} base loads; the patched base equals the new netlist at all {len(shared)} shared compare points")


def write_empty(arguments):
    record = {
        "base": arguments.base, "new": arguments.new, "liberty": arguments.liberty, "hold": arguments.hold,
        "inserted": arguments.inserted, "seed": arguments.seed,
        "spare_masters": {}, "spare_free": {}, "flops": [], "changed": [], "inputs": [], "gates": [], "outputs": [],
    }
    with open(arguments.out, "w") as handle:
        json.dump(record, handle, indent=1)
    with open(arguments.verilog, "w") as handle:
        handle.write("// Empty logic patch of the metal-only ECO, written by scripts/eco_patch.py\n"
                     "module eco_patch ();\nendmodule\n")


# Mapping onto the spare kinds

def spares(arguments):
    with open(arguments.patch) as handle:
        record = json.load(handle)
    library, base, new = load_designs(record["liberty"], record["hold"], record["inserted"], record["seed"],
                                      record["base"], record["new"], record.get("flops", []))
    mapped = Netlist(arguments.mapped)
    inputs = {entry["port"]: entry["net"] for entry in record["inputs"]}

    def layout_net(name):
        name = mapped.aliases.get(name, name)
        return inputs.get(name, f"eco_{name.strip('_')}")

    gates, patch_gates, used = [], [], {}
    for instance, (master, pins) in sorted(mapped.cells.items()):
        kind = next((kind for kind, names in record["spare_masters"].items() if master in names), None)
        if kind is None:
            raise SystemExit(f"spares: {instance} is {master}, which is no master of a free spare")
        cell = library[master]
        output = next(iter(cell.outputs))
        connected = {pin: layout_net(pins[pin]) for pin in cell.inputs}
        gates.append({"kind": kind, "inputs": connected, "output_pin": output, "output": layout_net(pins[output])})
        patch_gates.append((gates[-1]["output"], cell.evaluate[output], list(connected.values())))
        used[kind] = used.get(kind, 0) + 1
    short = {kind: count - record["spare_free"].get(kind, 0) for kind, count in used.items()
             if count > record["spare_free"].get(kind, 0)}
    if short:
        raise SystemExit("spares: the base lacks free spares: " + ", ".join(f"{count} {kind}" for kind, count in short.items()))

    moves = {}
    for entry in record["outputs"]:
        for load in entry["loads"]:
            if load[0] == "port":
                raise SystemExit(f"spares: output port {load[1]} would change its driver")
            moves[tuple(load)] = layout_net(entry["port"])
    if arguments.fault == "load":
        drop_load(moves, "spares")
    wrong = check_again(base, new, moves, patch_gates)
    if wrong:
        raise SystemExit(f"spares: the mapped patch leaves {len(wrong)} points of the base wrong, "
                         f"such as {point_name(wrong[0])}")

    lines = ["# Spare gates and moved loads of the metal-only ECO, written by scripts/eco_patch.py",
             "# gate: kind, input pins with their nets, output pin and net", "set eco_gates {"]
    for gate in gates:
        pins = " ".join(f"{pin} {{{net}}}" for pin, net in gate["inputs"].items())
        lines.append(f"    {{{gate['kind']} {{{pins}}} {gate['output_pin']} {{{gate['output']}}}}}")
    lines += ["}", "", "# load: instance, pin, new net", "set eco_loads {"]
    for (instance, pin, _), net in sorted(moves.items()):
        lines.append(f"    {{{{{instance}}} {pin} {{{net}}}}}")
    lines.append("}")
    lines += ["", "# spare flop: instance, the new register that it takes", "set eco_flops {"]
    for flop in record.get("flops", []):
        lines.append(f"    {{{flop['spare']} {{{flop['register']}}}}}")
    lines.append("}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(used.items()))
    if record.get("flops"):
        summary += f"), {len(record['flops'])} spare flops ({', '.join(flop['spare'] for flop in record['flops'])}"
    print(f"spares: {len(gates)} spare gates ({summary}), {len(moves)} loads moved; "
          f"the mapped patch in the base equals the new netlist at every compare point")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    finder = commands.add_parser("find")
    finder.add_argument("--base", required=True)
    finder.add_argument("--new", required=True)
    finder.add_argument("--liberty", action="append", required=True)
    finder.add_argument("--hold", action="append", default=[], help="PORT=0 or PORT=1")
    finder.add_argument("--inserted", action="append", default=[], help="output ports that only the base drives")
    finder.add_argument("--spares", default="spare_.*", help="cells that only the base has")
    finder.add_argument("--def", dest="def_file", help="DEF of the base, for the places of spare flops")
    finder.add_argument("--spare-record", help="record of the spares stage")
    finder.add_argument("--seed", type=int, default=1)
    finder.add_argument("--fault", choices=["load"])
    finder.add_argument("--empty", action="store_true", help="no patch: the new netlist must equal the base")
    finder.add_argument("--out", required=True)
    finder.add_argument("--verilog", required=True)
    mapper = commands.add_parser("spares")
    mapper.add_argument("--patch", required=True)
    mapper.add_argument("--mapped", required=True)
    mapper.add_argument("--fault", choices=["load"])
    mapper.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "find":
        find(arguments)
    else:
        spares(arguments)


if __name__ == "__main__":
    main()
