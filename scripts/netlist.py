"""Reader of flat structural Verilog netlists, for the project's own checks."""

import re

STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def plain(name):
    """A name without Verilog's escape, as tools print it."""
    name = name.strip()
    return name[1:].rstrip() if name.startswith("\\") else name


class Netlist:
    """Cells with their pin connections, and the driver of each net."""

    def __init__(self, path):
        self.cells = {}
        self.aliases = {}
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        for statement in re.split(r";(?=\s)", text):
            statement = statement.replace("endmodule", "").strip()
            match = ASSIGN.match(statement)
            if match:
                self.aliases[plain(match.group(1))] = plain(match.group(2))
                continue
            match = STATEMENT.match(statement)
            if not match or match.group(1) in KEYWORDS:
                continue
            pins = {pin: plain(net) for pin, net in PIN.findall(match.group(3)) if net.strip()}
            self.cells[plain(match.group(2))] = (match.group(1), pins)
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS or pin.endswith("DOUT"):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def driver(self, net):
        """The cell and pin that drive a net, following assigns; None at a port."""
        seen = set()
        while net not in self.drivers and net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return self.drivers.get(net)


OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def is_flop(master):
    return re.match(r"sg13g2_s?df", master) is not None
