"""Connectivity of a flat layout netlist, enough to follow clock nets through buffers and clock gates."""
import re

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[\d+:\d+\]\s*)?(\\\S+|\w+)\s*;", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]']+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
CLOCK_GATE = re.compile(r"ICGx\w*_ASAP7_75t_\w+$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out"}


def net_name(text):
    return text.strip().lstrip("\\").strip()


def is_buffer(cell):
    return cell.startswith(("BUF", "HB"))


def is_clock_gate(cell):
    return bool(CLOCK_GATE.match(cell))


def is_flop(cell):
    return cell.startswith(("DFF", "SDF"))


def is_memory(cell):
    return cell.startswith("fakeram7_")


class Level:
    """One level's module: its cells, their pins, the driver and the loads of every net."""

    def __init__(self, path):
        with open(path) as netlist:
            text = netlist.read()
        header = re.match(r"\s*module\s+(\w+)", text)
        if not header:
            raise ValueError(f"{path}: no module")
        self.name = header.group(1)
        self.path = path
        self.ports = {net_name(name): kind for kind, name in PORT.findall(text)}
        self.cells = {}
        self.pins = {}
        self.spans = {}
        for match in INSTANCE.finditer(text):
            cell, name = match.group(1), match.group(2)
            if cell in KEYWORDS:
                continue
            name = net_name(name)
            self.cells[name] = cell
            self.pins[name] = {pin: net_name(net) for pin, net in CONNECTION.findall(match.group(3))
                               if net.strip() and "{" not in net}
            self.spans[name] = match.span()
        self.assigns = [(net_name(left), net_name(right)) for left, right in ASSIGN.findall(text)]
        if not self.cells:
            raise ValueError(f"{path}: no cells")
        self.text = text
        self.outputs_of = {}
        self.drivers = {}
        self.loads = {}

    def link(self, levels):
        """Drivers and loads, with the output ports of lower levels taken from their own netlists."""
        for name, cell in self.cells.items():
            lower = levels.get(cell)
            for pin, net in self.pins[name].items():
                output = lower.ports.get(pin) == "output" if lower else pin in OUTPUT_PINS
                if output:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for left, right in self.assigns:
            self.drivers[left] = ("assign", right)
            self.loads.setdefault(right, []).append(("assign", left))

    def source(self, net):
        """Where a clock net comes from, through buffers: (kind, name, buffers) with kind gate, port or cell."""
        buffers = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in self.ports and self.ports[net] == "input":
                return "port", net, buffers
            driver = self.drivers.get(net)
            if driver is None:
                return "none", net, buffers
            name, pin = driver
            if name == "assign":
                net = pin
                continue
            cell = self.cells[name]
            if is_clock_gate(cell) and pin == "GCLK":
                return "gate", name, buffers
            if is_buffer(cell) and "A" in self.pins[name]:
                buffers += 1
                net = self.pins[name]["A"]
                continue
            return "cell", f"{name} ({cell})", buffers
        return "loop", net, buffers


def clocked(levels, level, net):
    """Flops, memories and clock gates that a clock net reaches through buffers, into lower levels too."""
    flops = 0
    memories = []
    gates = []
    pending = [(level, net)]
    seen = set()
    while pending:
        here, net = pending.pop()
        if (here.name, net) in seen:
            continue
        seen.add((here.name, net))
        for name, pin in here.loads.get(net, []):
            if name == "assign":
                pending.append((here, pin))
                continue
            cell = here.cells[name]
            if is_buffer(cell) and pin == "A" and "Y" in here.pins[name]:
                pending.append((here, here.pins[name]["Y"]))
            elif is_flop(cell) and pin == "CLK":
                flops += 1
            elif is_clock_gate(cell) and pin == "CLK":
                gates.append((here.name, name))
            elif is_memory(cell) and pin == "clk":
                memories.append((here.name, name))
            elif cell in levels and levels[cell].ports.get(pin) == "input":
                pending.append((levels[cell], pin))
    return flops, memories, gates


def read_levels(paths):
    levels = {}
    for path in paths:
        level = Level(path)
        levels[level.name] = level
    for level in levels.values():
        level.link(levels)
    return levels
