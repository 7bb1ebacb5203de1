import re
from pathlib import Path

FLOP = re.compile(r"(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"ICG")
REPEATER = re.compile(r"(BUF|INV|HB)\w*_ASAP7_")


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "").strip()


# LEF PINS
# {cell: {pin: (direction, use)}}
def read_lef(paths):
    cells = {}
    for path in paths:
        if not Path(path).is_file():
            raise Unreadable(f"{path} is missing")
        cell = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = words[1]
                cells[cell] = {}
            elif words[0] == "PIN" and cell:
                pin = words[1]
                cells[cell][pin] = ["INPUT", "SIGNAL"]
            elif words[0] == "DIRECTION" and pin:
                cells[cell][pin][0] = words[1]
            elif words[0] == "USE" and pin:
                cells[cell][pin][1] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == cell:
                    cell = None
    return cells


# NETLIST
# The flat netlists of the flow: ports, wires and one instance a statement,
# without assigns.
class Netlist:
    def __init__(self, path):
        path = Path(path)
        if not path.is_file():
            raise Unreadable(f"{path} is missing")
        text = re.sub(r"//[^\n]*", "", path.read_text())
        self.path = path
        self.inputs = set()
        self.instances = {}
        modules = re.findall(r"\bmodule\b", text)
        if len(modules) != 1:
            raise Unreadable(f"{path} holds {len(modules)} modules, not one flat module")
        body = text.split(");", 1)[1]
        for statement in body.split(";"):
            words = statement.split()
            if not words or words[0] in ("wire", "output", "endmodule"):
                continue
            if words[0] == "input":
                self.inputs.add(plain(words[-1]))
                continue
            match = re.fullmatch(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*", statement, re.S)
            if not match:
                raise Unreadable(f"{path}: cannot read the statement '{' '.join(words)[:120]}'")
            cell, name, connections = match.groups()
            pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections)}
            self.instances[plain(name)] = (cell, pins)

    def check_cells(self, lef):
        missing = sorted({cell for cell, _ in self.instances.values() if cell not in lef})
        if missing:
            raise Unreadable(f"{self.path}: no LEF names the pins of {', '.join(missing)}")

    # {net: (instance, pin)} of every output pin
    def drivers(self, lef):
        found = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if net and lef[cell].get(pin, ("INPUT",))[0] == "OUTPUT":
                    found[net] = (name, pin)
        return found

    # Clock pins: the library's USE CLOCK pins and the named pins of macros
    def clock_pins(self, lef, named):
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if lef[cell].get(pin, ("", ""))[1] == "CLOCK" or f"{cell}/{pin}" in named:
                    yield name, cell, pin, net

    # From a clock pin's net back through buffers and inverters to the
    # first clock gate's output or a port. Returns the source ("port NAME"
    # or "gate INSTANCE") and the repeaters passed, or None and the reason.
    def trace(self, net, drivers, clock_ports):
        passed = []
        while True:
            if net in clock_ports and net in self.inputs:
                return f"port {net}", passed, None
            if net not in drivers:
                return None, passed, f"net {net} has no driver that is a cell or a clock port"
            name, pin = drivers[net]
            cell, pins = self.instances[name]
            if CLOCK_GATE.match(cell):
                return f"gate {name}", passed, None
            if not REPEATER.match(cell) or "A" not in pins:
                return None, passed, f"net {net} is driven by {name} ({cell}), which is no buffer, inverter or clock gate"
            if name in passed:
                return None, passed, f"net {net} lies on a loop through {name}"
            passed.append(name)
            net = pins["A"]
