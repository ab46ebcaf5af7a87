#!/usr/bin/env python3
"""Power of one level at the workload by unit and by kind, from sign-off's per-instance table and the final netlist."""
import argparse
import collections
import csv
import json
import os
import pathlib
import re
import sys

PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
CELL_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_64x256.lef", "fakeram7_128x64.lef",
             "fakeram7_256x32.lef"]

# Units by hierarchical name, first match wins. A third entry gives the unit of the logic that drives the
# instance's pins, where that differs from the instance's own row (a memory's pins are driven by the muxes
# of the unit around it). "{name}" stands for the instance, "{0}" for the first group of the pattern.
UNITS = {
    "kv_core": [
        (r"u_ingress\.", "ingress"),
        (r"u_rotate\.g_pair\[(\d+)\]\.u_phase\.(cos|sin)_", "rotation lane {0}, table"),
        (r"u_rotate\.g_pair\[(\d+)\]\.u_phase\.", "rotation lane {0}, phase"),
        (r"u_rotate\.g_pair\[(\d+)\]\.u_pair\.", "rotation lane {0}, rotator"),
        (r"u_rotate\.", "rotation slots"),
        (r"u_compress\.u_stats\.", "group statistics"),
        (r"u_compress\.u_scale\.", "scale"),
        (r"u_compress\.u_buffer\.", "group buffer"),
        (r"u_compress\.u_quantizer\.", "quantizer"),
        (r"u_packer\.", "packer"),
        (r"g_stage\[\d+\]\.u_page\.u_ram$", "memory {name}", "stage-page control"),
        (r"g_stage\[\d+\]\.u_page\.", "stage-page control"),
        (r"g_outlier\[(\d+)\]\.u_list\.u_sram\.u_ram$", "memory {name}", "outlier list {0}"),
        (r"g_outlier\[(\d+)\]\.u_list\.", "outlier list {0}"),
        (r"u_egress\.", "egress"),
        (r"(rotate_slots|kv_idle)\b", "idle detect"),
    ],
    "calypso_kvc": [
        (r"u_core$", "kv_core macro", "kv_core ports"),
        (r"u_paging\.u_table\.g_bank\[\d+\]\.u_ram\.u_ram$", "memory {name}", "page table control"),
        (r"u_paging\.u_table\.", "page table control"),
        (r"u_paging\.u_free\.u_ram\d\.u_ram$", "memory {name}", "free list"),
        (r"u_paging\.u_free\.", "free list"),
        (r"u_paging\.", "paging"),
        (r"u_apb\.", "APB bridge"),
        (r"u_regs\.", "registers"),
        (r"u_seq\.", "sequencer"),
        (r"u_kv_cg\.", "partition clock gate"),
        (r"u_pass\.stage1\b", "pass-through stage 1"),
        (r"u_pass\.stage2\b", "pass-through stage 2"),
        (r"(rst_n_q|presetn_q)\b", "reset registers"),
    ],
}

# Layout cells by name. Repair buffers are walked like logic, the classes get rows of their own.
REPAIR = re.compile(r"(rebuffer|load_slew|port_buffer_|max_length|split|wire)\d+$")
CLASSES = [
    (re.compile(r"clkbuf_"), "clock tree"),
    (re.compile(r"hold\d+$"), "hold"),
    (re.compile(r"spare_"), "spares"),
    (re.compile(r"decap_"), "decap"),
    (re.compile(r"(FILLER_|TAP_|PHY_EDGE_)"), "fill and taps"),
]
ANONYMOUS = re.compile(r"_\d+_$")
BUFFER_CELL = re.compile(r"(BUF|HB|INV)")

# Every-cycle power of a memory from the specification, which sign-off adds on top of Liberty
MEMORY_MW = {"fakeram7_64x256": 4.0, "fakeram7_128x64": 2.0, "fakeram7_256x32": 2.0}

KINDS = ["clock", "sequential", "combinational", "macro"]
REPORT_KEYS = {"total": "power_mw", "clock": "clock_power_mw", "sequential": "sequential_power_mw",
               "combinational": "combinational_power_mw", "macro": "macro_power_mw",
               "leakage": "leakage_power_mw"}
TOLERANCE = 0.001


class InputError(Exception):
    pass


def plain(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def read_lefs(paths):
    macros = {}
    for path in paths:
        if not path.is_file():
            raise InputError(f"{path}: missing")
        macro = None
        pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"class": "CORE", "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif words[0] == "PIN":
                pin = re.sub(r"\[\d+\]$", "", words[1])
                macro["pins"].setdefault(pin, {"direction": "INPUT", "use": "SIGNAL"})
            elif words[0] == "DIRECTION" and pin:
                macro["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                macro["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1 and re.sub(r"\[\d+\]$", "", words[1]) == pin:
                pin = None
    return macros


def expand(expression, widths):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise InputError(f"unparsed concatenation {expression[:60]}")
        nets = []
        for part in re.findall(r"\\\S+|[^,\s]+", expression[1:-1]):
            nets += expand(part, widths)
        return nets
    if re.match(r"\d*'[bdhBDH]", expression):
        return [None]
    name = plain(expression)
    selected = re.match(r"(.+)\[(\d+):(\d+)\]$", name)
    if selected:
        base, high, low = selected.group(1), int(selected.group(2)), int(selected.group(3))
        step = -1 if high >= low else 1
        return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


CONNECTION = re.compile(r"\s*\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)\s*(,|$)", re.S)


def read_netlist(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", path.read_text(), flags=re.S)
    module = None
    ports = {}
    widths = {}
    instances = []
    aliases = []
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            if statement and module:
                raise InputError(f"{path}: more than one module, the netlist must be flat")
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head == "module":
            if module:
                raise InputError(f"{path}: more than one module, the netlist must be flat")
            module = re.match(r"module\s+(\S+?)\s*\(", statement).group(1)
        elif head in ("input", "output", "inout", "wire"):
            declared = re.match(r"(\w+)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
            for name in re.findall(r"\\\S+|[^,\s]+", declared.group(4)):
                name = plain(name)
                if declared.group(2) is not None:
                    widths[name] = (int(declared.group(2)), int(declared.group(3)))
                if head != "wire":
                    ports[name] = head
        elif head == "assign":
            assigned = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if not assigned:
                raise InputError(f"{path}: unparsed statement: {statement[:80]}")
            aliases.append((assigned.group(1), assigned.group(2)))
        else:
            instance = re.match(r"(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise InputError(f"{path}: unparsed statement: {statement[:80]}")
            body = instance.group(3)
            connections = []
            position = 0
            while position < len(body.rstrip()):
                connection = CONNECTION.match(body, position)
                if not connection:
                    raise InputError(f"{path}: unparsed connection in {plain(instance.group(2))}: "
                                     f"{body[position:position + 60]}")
                connections.append((connection.group(1), connection.group(2)))
                position = connection.end()
            instances.append((plain(instance.group(2)), instance.group(1), connections))
    if module is None:
        raise InputError(f"{path}: no module")
    return module, ports, widths, instances, aliases


def read_table(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    rows = {}
    with path.open() as table:
        first = table.readline().rstrip("\n").split("\t")
        if first != header:
            raise InputError(f"{path}:1: header is not {' '.join(header)}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not fields[0] or not fields[1]:
                    raise ValueError
                power = [float(field) for field in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse: {line.rstrip()[:100]}") from None
            if abs(power[0] + power[1] + power[2] - power[3]) > 1e-9 + 1e-6 * abs(power[3]):
                raise InputError(f"{path}:{number}: total is not the sum of its parts: {line.rstrip()[:100]}")
            if fields[0] in rows:
                raise InputError(f"{path}:{number}: {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], [value * 1e3 for value in power])
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def read_def(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    places = {}
    die = None
    scale = 1000.0
    inside = False
    pending = ""
    with path.open() as layout:
        for line in layout:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                    die = [value / scale for value in numbers[:4]]
                elif line.startswith("COMPONENTS"):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            pending += line
            if ";" not in line:
                continue
            placed = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                              pending, re.S)
            if placed:
                places[placed.group(1).replace("\\", "")] = (int(placed.group(2)) / scale,
                                                           int(placed.group(3)) / scale)
            pending = ""
    if not places:
        raise InputError(f"{path}: no placed components")
    return places, die


def read_rtl_ports(folder, module):
    """Top ports of a level by the instance that they connect to in its RTL."""
    path = folder / f"{module}.v"
    if not path.is_file():
        raise InputError(f"{path}: missing")
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", path.read_text(), flags=re.S)
    header = re.search(rf"module\s+{module}\s*\((.*?)\);", text, re.S)
    if not header:
        raise InputError(f"{path}: no module {module}")
    ports = set(re.findall(r"(?:input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[[^]]*\]\s*)?(\w+)", header.group(1)))
    owners = {}
    for instance in re.finditer(r"\b(\w+)\s+(u_\w+)\s*\((.*?)\);", text, re.S):
        for _, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", instance.group(3)):
            for word in re.findall(r"[A-Za-z_]\w*", expression):
                if word in ports:
                    owners.setdefault(word, instance.group(2))
    return owners


class Design:
    """Flat netlist as a graph of instances and nets, with pin directions from LEF."""

    def __init__(self, ports, widths, instances, aliases, macros):
        self.names = []
        self.cells = []
        self.index = {}
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                parent[net] = parent.get(parent[net], parent[net])
                net = parent[net]
            return net

        for left, right in aliases:
            for target, source in zip(expand(left, widths), expand(right, widths)):
                if target and source:
                    parent[root(target)] = root(source)

        self.drivers = collections.defaultdict(list)
        self.sinks = collections.defaultdict(list)
        self.inputs = []
        self.outputs = []
        missing = set()
        for name, cell, connections in instances:
            number = len(self.names)
            self.names.append(name)
            self.cells.append(cell)
            self.index[name] = number
            inputs, outputs = [], []
            macro = macros.get(cell)
            if macro is None:
                missing.add(cell)
                self.inputs.append(inputs)
                self.outputs.append(outputs)
                continue
            for pin, expression in connections:
                description = macro["pins"].get(pin)
                if description is None:
                    raise InputError(f"{name}: pin {pin} not in the LEF of {cell}")
                for net in expand(expression, widths):
                    if net is None:
                        continue
                    net = root(net)
                    if description["direction"] == "OUTPUT":
                        self.drivers[net].append((number, pin))
                        outputs.append((pin, net))
                    else:
                        self.sinks[net].append((number, pin))
                        inputs.append((pin, net))
            self.inputs.append(inputs)
            self.outputs.append(outputs)
        if missing:
            raise InputError(f"no LEF for {', '.join(sorted(missing))}")

        self.port_in = collections.defaultdict(list)
        self.port_out = collections.defaultdict(list)
        for name, direction in ports.items():
            for net in expand(name, widths):
                if direction == "input":
                    self.port_in[root(net)].append(net)
                elif direction == "output":
                    self.port_out[root(net)].append(net)
        self.macros = macros
        self.clocked = {}

    def is_block(self, number):
        return self.macros[self.cells[number]]["class"].startswith("BLOCK")

    def clock_pins(self, number):
        cell = self.cells[number]
        if cell not in self.clocked:
            block = self.is_block(number)
            self.clocked[cell] = {pin for pin, description in self.macros[cell]["pins"].items()
                                  if description["use"] == "CLOCK" or (block and pin.lower() == "clk")}
        return self.clocked[cell]


def unit_table(level):
    return [(re.compile(entry[0]), entry[1], entry[2] if len(entry) > 2 else entry[1]) for entry in UNITS[level]]


def match_unit(table, name):
    for position, (pattern, unit, sink) in enumerate(table):
        found = pattern.match(name)
        if found:
            return unit.format(*found.groups(), name=name), sink.format(*found.groups(), name=name), position
    return None


def classify(design, level):
    """Row of every instance by its name: a unit, a class of layout cells, or None for logic to walk."""
    table = unit_table(level)
    positions = {}
    rows, sinks, kinds = [], [], []
    for number, name in enumerate(design.names):
        cell = design.cells[number]
        row = sink = None
        kind = "named"
        if cell.startswith(("FILLER", "TAPCELL")):
            row, kind = "fill and taps", "class"
        elif cell.startswith("DECAP"):
            row, kind = "decap", "class"
        else:
            for pattern, label in CLASSES:
                if pattern.match(name):
                    row, kind = label, "class"
                    break
        if row is None:
            if ANONYMOUS.match(name) or REPAIR.match(name):
                kind = "logic"
            else:
                found = match_unit(table, name)
                if found:
                    row, sink, position = found
                    positions.setdefault(row, position)
                    positions.setdefault(sink, position)
                else:
                    row, kind = "other", "other"
        rows.append(row)
        sinks.append(sink or row)
        kinds.append(kind)
    return rows, sinks, kinds, positions


def find_clock_network(design):
    """Instances that pass a clock, found forward from the ports that reach clock pins."""
    sources = set()
    seen = set()
    stack = []
    for number in range(len(design.names)):
        for pin, net in design.inputs[number]:
            if pin in design.clock_pins(number):
                stack.append(net)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in design.port_in:
            sources.add(net)
        for number, _ in design.drivers.get(net, []):
            clocked = design.clock_pins(number)
            if design.is_block(number):
                continue
            if design.cells[number].startswith("ICG"):
                stack += [inner for pin, inner in design.inputs[number] if pin in clocked]
            elif not clocked:
                stack += [inner for _, inner in design.inputs[number]]

    network = set()
    stack = list(sources)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for number, pin in design.sinks.get(net, []):
            if design.is_block(number):
                continue
            clocked = design.clock_pins(number)
            if clocked and not design.cells[number].startswith("ICG"):
                continue
            if clocked and pin not in clocked:
                continue
            network.add(number)
            stack += [inner for _, inner in design.outputs[number]]
    return network, sources


class Walker:
    """Units of unnamed logic, forward to the registers, memories and ports it reaches, else backward."""

    def __init__(self, design, rows, sinks, kinds, order, owners):
        self.design = design
        self.owners = owners
        self.rows = rows
        self.sinks = sinks
        self.kinds = kinds
        self.order = order
        self.walkable = [kind == "logic" or row == "hold" for kind, row in zip(kinds, rows)]
        self.sequential = [bool(design.clock_pins(number)) for number in range(len(design.names))]
        self.forward_memo = {}
        self.backward_memo = {}
        self.port_units = {}

    def anchor_unit(self, anchor):
        kind, key = anchor
        if kind == "cell":
            return self.sinks[key]
        if kind == "port":
            return self.port_units.get(key, "output port " + key)
        return "input port " + key

    def _walk(self, start, memo, step):
        # iterative post-order over the unnamed logic; a loop, if any, is cut where it closes
        if start in memo:
            return memo[start]
        active = set()
        steps = {}
        stack = [start]
        while stack:
            number = stack[-1]
            if number in memo:
                stack.pop()
                continue
            if number not in steps:
                steps[number] = step(number)
            children, anchors = steps[number]
            if number not in active:
                active.add(number)
                pending = [child for child in children if child not in memo and child not in active]
                if pending:
                    stack += pending
                    continue
            found = set(anchors)
            depth = {}
            for anchor in anchors:
                depth[self.anchor_unit(anchor)] = 1
            for child in children:
                result = memo.get(child)
                if result is None:
                    continue
                found |= result[0]
                for unit, level in result[1].items():
                    if level + 1 < depth.get(unit, 1 << 30):
                        depth[unit] = level + 1
            memo[number] = (frozenset(found), depth)
            active.discard(number)
            del steps[number]
            stack.pop()
        return memo[start]

    def forward_step(self, number):
        children, anchors = [], []
        for _, net in self.design.outputs[number]:
            for sink, _ in self.design.sinks.get(net, []):
                if self.walkable[sink] and not self.sequential[sink]:
                    children.append(sink)
                elif self.kinds[sink] in ("named", "other"):
                    anchors.append(("cell", sink))
            for port in self.design.port_out.get(net, []):
                anchors.append(("port", port))
        return children, anchors

    def backward_step(self, number):
        children, anchors = [], []
        for _, net in self.design.inputs[number]:
            for driver, _ in self.design.drivers.get(net, []):
                if self.walkable[driver] and not self.sequential[driver]:
                    children.append(driver)
                elif self.kinds[driver] in ("named", "other"):
                    anchors.append(("cell", driver))
            for port in self.design.port_in.get(net, []):
                anchors.append(("input", port))
        return children, anchors

    def forward(self, number):
        return self._walk(number, self.forward_memo, self.forward_step)

    def backward(self, number):
        return self._walk(number, self.backward_memo, self.backward_step)

    def pick(self, anchors, depth):
        """Majority of distinct anchors, then the least depth, then the order of the unit table."""
        votes = collections.Counter()
        nearest = {}
        for anchor in anchors:
            unit = self.anchor_unit(anchor)
            votes[unit] += 1
            nearest[unit] = depth.get(unit, 1 << 30)
        if not votes:
            return None, 0, False
        ranked = sorted(votes, key=lambda unit: (-votes[unit], nearest[unit], self.order.get(unit, 999), unit))
        tied = len(ranked) > 1 and votes[ranked[0]] == votes[ranked[1]]
        return ranked[0], len(votes), tied

    def resolve_ports(self):
        # an output port takes the unit of the registers behind it
        for net, names in self.design.port_out.items():
            anchors, depth = set(), {}
            for driver, _ in self.design.drivers.get(net, []):
                if self.walkable[driver] and not self.sequential[driver]:
                    found, levels = self.backward(driver)
                    anchors |= {anchor for anchor in found if anchor[0] == "cell"}
                    for unit, level in levels.items():
                        depth[unit] = min(depth.get(unit, 1 << 30), level)
                elif self.kinds[driver] in ("named", "other"):
                    anchors.add(("cell", driver))
                    depth[self.sinks[driver]] = 0
            unit, _, _ = self.pick(anchors, depth)
            for name in names:
                base = re.sub(r"\[\d+\]$", "", name)
                # a port driven by a constant takes the unit of the instance that drives it in the RTL
                if unit is None and base in self.owners:
                    unit = self.owners[base]
                self.port_units[name] = unit or "output port " + base

    def unit_of(self, number):
        anchors, depth = self.forward(number)
        unit, spread, tied = self.pick(anchors, depth)
        if unit is not None:
            return unit, "forward", spread, tied
        anchors, depth = self.backward(number)
        unit, spread, tied = self.pick({anchor for anchor in anchors if anchor[0] == "cell"}, depth)
        if unit is not None:
            return unit, "backward", spread, tied
        unit, spread, tied = self.pick(anchors, depth)
        return unit, "backward", spread, tied


def isolation_clamps(design, rows, walker):
    """Gates that take a kv_core output, directly or through buffers, and are not buffers themselves."""
    clamps = set()
    for number, row in enumerate(rows):
        if row != "kv_core macro":
            continue
        stack = [net for _, net in design.outputs[number]]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for sink, _ in design.sinks.get(net, []):
                if not walker.walkable[sink]:
                    continue
                if BUFFER_CELL.match(design.cells[sink]):
                    stack += [inner for _, inner in design.outputs[sink]]
                else:
                    clamps.add(sink)
    return clamps


def group_of(name):
    """Register array of a hierarchical name, without bit and cell suffix."""
    return re.sub(r"(\[\d+\])+$", "", re.sub(r"\$.*$", "", name))


def millis(value):
    return f"{value:.3f}"


def simple_table(header, lines):
    widths = [max(len(str(row[column])) for row in [header] + lines) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                            for column, (cell, width) in enumerate(zip(header, widths))), rule]
    for row in lines:
        text.append("  ".join(str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                              for column, (cell, width) in enumerate(zip(row, widths))))
    text.append(rule)
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", type=pathlib.Path, help="sign-off's instances.tsv")
    parser.add_argument("netlist", type=pathlib.Path, help="final netlist of the level (flat Verilog)")
    parser.add_argument("layout", type=pathlib.Path, help="routed DEF of the level")
    parser.add_argument("--rtl", type=pathlib.Path, default=pathlib.Path(__file__).resolve().parent.parent / "rtl",
                        help="RTL folder, for the ports that the netlist ties")
    parser.add_argument("--lef", type=pathlib.Path, action="append", default=[],
                        help="further LEF, for a hardened block in the level")
    parser.add_argument("--report", type=pathlib.Path, help="sign-off's report.json, for its kind figures")
    parser.add_argument("--signoff", action="append", default=[], metavar="KIND=MW",
                        help="a sign-off figure (total, clock, sequential, combinational, macro, leakage)")
    parser.add_argument("--macro-run", action="append", default=[], metavar="INSTANCE=MW|REPORT",
                        help="power that sign-off counts for a hardened block from that block's own run")
    parser.add_argument("--rst", type=pathlib.Path, help="write the record's tables as reStructuredText")
    parser.add_argument("--csv", type=pathlib.Path, help="write the by-unit rows")
    parser.add_argument("--largest", type=int, default=12, help="lines in each printed list")
    arguments = parser.parse_args()

    try:
        record(arguments)
    except InputError as error:
        print(f"power_record: {error}", file=sys.stderr)
        return 1
    return 0


def record(arguments):
    for path in (arguments.table, arguments.netlist, arguments.layout):
        if not path.is_file():
            raise InputError(f"{path}: missing")
    table = read_table(arguments.table)
    module, ports, widths, instances, aliases = read_netlist(arguments.netlist)
    if module not in UNITS:
        raise InputError(f"{arguments.netlist}: no unit table for module {module}")
    macros = read_lefs([PLATFORM / "lef" / name for name in CELL_LEFS] + arguments.lef)
    design = Design(ports, widths, instances, aliases, macros)
    places, die = read_def(arguments.layout)

    signoff = {}
    given = []
    if arguments.report:
        if not arguments.report.is_file():
            raise InputError(f"{arguments.report}: missing")
        figures = json.loads(arguments.report.read_text()).get("figures", {})
        for kind, key in REPORT_KEYS.items():
            if key in figures:
                signoff[kind] = float(figures[key])
    for item in arguments.signoff:
        kind, _, value = item.partition("=")
        if kind not in REPORT_KEYS or not re.match(r"^\d+(\.\d*)?$", value):
            raise InputError(f"--signoff {item}: must be KIND=MW with a kind of {', '.join(REPORT_KEYS)}")
        signoff[kind] = float(value)
        given.append(kind)

    # table against netlist
    unknown = [name for name in table if name not in design.index]
    if unknown:
        raise InputError(f"{len(unknown)} instances of the table are not in the netlist, e.g. {unknown[0]}")
    # A table cut short at a line end still parses, so every instance must have its line.
    unlisted = [name for name in design.names if name not in table]
    if unlisted:
        raise InputError(f"{len(unlisted)} instances of the netlist have no line in the table, e.g. {unlisted[0]}")

    zero = [0.0] * 4
    power_mw = [table[name][1] if name in table else zero for name in design.names]

    rows, sinks, kinds, order = classify(design, module)
    table_units = unit_table(module)
    owners = {}
    for port, instance in read_rtl_ports(arguments.rtl, module).items():
        found = match_unit(table_units, instance + ".")
        if found:
            owners[port] = found[1]
    walker = Walker(design, rows, sinks, kinds, order, owners)
    walker.resolve_ports()
    clamps = isolation_clamps(design, rows, walker)
    network, clock_sources = find_clock_network(design)

    # every instance to a row
    attributed = {}
    served = {}
    ties = collections.Counter()
    spread_mw = 0.0
    tie_mw = 0.0
    backward_mw = 0.0
    unattributed = []
    for number, name in enumerate(design.names):
        power = power_mw[number]
        if walker.walkable[number]:
            unit, direction, spread, tied = walker.unit_of(number)
            if rows[number] == "hold":
                served[number] = unit or "no unit"
                attributed[number] = f"hold cells, {unit or 'no unit'}"
            elif number in clamps:
                attributed[number] = "isolation clamps"
                served[number] = unit
            elif unit is None:
                attributed[number] = "other"
                unattributed.append(number)
            else:
                attributed[number] = unit
                served[number] = unit
            if unit is not None and spread > 1:
                spread_mw += power[3]
            if tied:
                ties[direction] += 1
                tie_mw += power[3]
            if direction == "backward" and unit is not None:
                backward_mw += power[3]
        else:
            attributed[number] = rows[number]

    # kinds as sign-off groups them
    kind_of = {}
    for number in range(len(design.names)):
        if design.is_block(number):
            kind_of[number] = "macro"
        elif number in network:
            kind_of[number] = "clock"
        elif design.clock_pins(number) and not design.cells[number].startswith("ICG"):
            kind_of[number] = "sequential"
        else:
            kind_of[number] = "combinational"

    # sums
    totals = collections.OrderedDict()
    counts = collections.Counter()
    kind_mw = collections.Counter()
    kind_cells = collections.Counter()
    table_mw = [0.0] * 4
    for name, (cell, power) in table.items():
        number = design.index[name]
        row = attributed[number]
        totals.setdefault(row, [0.0] * 4)
        for column in range(4):
            totals[row][column] += power[column]
            table_mw[column] += power[column]
        counts[row] += 1
        kind_mw[kind_of[number]] += power[3]
        kind_mw["leakage"] += power[2]
        kind_cells[kind_of[number]] += 1

    rows_mw = sum(values[3] for values in totals.values())
    if abs(rows_mw - table_mw[3]) > TOLERANCE * table_mw[3]:
        raise InputError(f"rows add up to {rows_mw:.4f} mW, the table to {table_mw[3]:.4f} mW")

    # power outside the table
    outside = []
    memory_count = collections.Counter()
    for number, cell in enumerate(design.cells):
        if cell in MEMORY_MW:
            memory_count[cell] += 1
    for cell, count in sorted(memory_count.items()):
        outside.append((f"every-cycle figure, {count} {cell}", count * MEMORY_MW[cell],
                        f"the specification's every-cycle figure of {count} {cell}, {MEMORY_MW[cell]:.1f} mW each"))
    for item in arguments.macro_run:
        instance, _, source = item.partition("=")
        if instance not in design.index:
            raise InputError(f"--macro-run {item}: no instance {instance}")
        path = pathlib.Path(source)
        if re.match(r"^[0-9.]+$", source):
            value = float(source)
        elif path.is_file():
            value = float(json.loads(path.read_text())["figures"]["power_mw"])
        else:
            raise InputError(f"--macro-run {item}: {source} is neither a figure nor a file")
        outside.append((f"{instance}, its own run", value - table[instance][1][3],
                        f"{instance} ({design.cells[design.index[instance]]}) with the {value:.3f} mW of its own "
                        f"run, in place of its {table[instance][1][3]:.3f} mW line in the table"))
    outside_mw = sum(entry[1] for entry in outside)
    level_mw = table_mw[3] + outside_mw
    kind_mw["macro"] += outside_mw

    # by-unit rows in a fixed order
    def rank(row):
        if row.startswith("memory ") or row == "kv_core macro":
            return (1, 0, row)
        if row in ("isolation clamps", "kv_core ports"):
            return (0, 900 + len(row), row)
        if row in walker.order:
            # the rows of one lane or list stay together
            family = row.split(",")[0]
            return (0, min(position for unit, position in walker.order.items() if unit.split(",")[0] == family),
                    row)
        for position, label in enumerate(["clock tree", "hold cells",
                                          "spares", "decap", "fill and taps"]):
            if row.startswith(label):
                return (2, position, row)
        if row == "other":
            return (4, 0, row)
        return (0, 999, row)

    unit_rows = []
    for row in sorted(totals, key=rank):
        internal, switching, leakage, total = totals[row]
        unit_rows.append([row, counts[row], internal, switching, leakage, total, 100 * total / level_mw])

    # printed summary
    width = max(len(row[0]) for row in unit_rows)
    print(f"level {module}: {len(table)} instances in the table, {table_mw[3]:.4f} mW "
          f"(internal {table_mw[0]:.4f}, switching {table_mw[1]:.4f}, leakage {table_mw[2]:.4f})")
    for _, value, text in outside:
        print(f"outside the table: {text}: {value:.4f} mW")
    print(f"level total {level_mw:.4f} mW")
    if "total" in signoff:
        residual = signoff["total"] - table_mw[3]
        verdict = "accounted for" if abs(residual - outside_mw) <= TOLERANCE * signoff["total"] else \
            "NOT accounted for"
        print(f"sign-off total {signoff['total']:.4f} mW, {residual:.4f} mW above the table, of which "
              f"{outside_mw:.4f} mW are the figures above: {verdict}")
    print()
    print(f"{'unit':{width}}  cells  internal  switching  leakage    total  share")
    for row in unit_rows:
        print(f"{row[0]:{width}}  {row[1]:5d}  {row[2]:8.4f}  {row[3]:9.4f}  {row[4]:7.4f}  {row[5]:7.4f}  "
              f"{row[6]:4.1f}%")
    for label, value, _ in outside:
        print(f"{label:{width}}         {'':8}  {'':9}  {'':7}  {value:7.4f}  {100 * value / level_mw:4.1f}%")

    print()
    print(f"{'kind':14}  cells  this record  sign-off  difference")
    kind_lines = []
    for kind in KINDS + ["leakage"]:
        mine = kind_mw[kind]
        theirs = signoff.get(kind)
        cells = kind_cells[kind] if kind != "leakage" else len(table)
        # rounded first, so that no "-0.0000" is printed
        difference = "" if theirs is None else \
            f"{round(mine - theirs, 4) + 0.0:+.4f} ({round(100 * (mine - theirs) / theirs, 2) + 0.0:+.2f}%)"
        kind_lines.append((kind, cells, mine, theirs, difference))
        print(f"{kind:14}  {cells:5d}  {mine:11.4f}  {'' if theirs is None else f'{theirs:8.4f}'}  {difference}")
    print(f"clock sources: {', '.join(sorted(name for net in clock_sources for name in design.port_in[net]))}")

    # the largest names that no unit claims
    others = sorted((number for number, row in attributed.items() if row == "other"),
                    key=lambda number: -power_mw[number][3])
    print()
    print(f"other: {len(others)} instances, {totals.get('other', [0.0] * 4)[3]:.4f} mW")
    for number in others[:arguments.largest]:
        name = design.names[number]
        reason = "no unit reached" if number in unattributed else "no unit for the name"
        print(f"  {name}  {design.cells[number]}  {power_mw[number][3]:.5f} mW  ({reason})")

    print()
    print(f"attribution: {spread_mw:.4f} mW in cells reaching more than one unit, by majority; "
          f"{tie_mw:.4f} mW in {sum(ties.values())} cells with a tied majority, by depth; "
          f"{backward_mw:.4f} mW found backward")

    # register arrays with the logic that ends at them
    arrays = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    for number, name in enumerate(design.names):
        if kinds[number] == "named":
            entry = arrays[group_of(name)]
            entry[0] += 1
            entry[1] += power_mw[number][3]
    for number in served:
        if rows[number] == "hold" or number in clamps:
            continue
        anchors, depth = walker.forward(number)
        groups = collections.Counter(group_of(design.names[key]) for kind, key in anchors if kind == "cell")
        if groups:
            best = min(groups, key=lambda group: (-groups[group], group))
            arrays[best][2] += 1
            arrays[best][3] += power_mw[number][3]
    print()
    print("largest register arrays and memories, with the unnamed logic whose endpoints are mostly theirs")
    for group, (cells, power, logic_cells, logic_mw) in sorted(arrays.items(),
                                                               key=lambda item: -(item[1][1] + item[1][3])
                                                               )[:arguments.largest]:
        print(f"  {group}: {cells} cells {power:.4f} mW, logic {logic_cells} cells {logic_mw:.4f} mW")

    # hold cells by what they drive
    hold_pins = collections.Counter()
    hold_pin_mw = collections.Counter()
    for number in served:
        if rows[number] != "hold":
            continue
        power = power_mw[number][3]
        pins = set()
        for _, net in design.outputs[number]:
            for sink, pin in design.sinks.get(net, []):
                pins.add(pin if walker.sequential[sink] or design.is_block(sink) else "logic")
            if net in design.port_out:
                pins.add("port")
        label = "+".join(sorted(pins)) or "nothing"
        hold_pins[label] += 1
        hold_pin_mw[label] += power
    if hold_pins:
        print()
        print("hold cells by the pins they drive (register or memory pin, else logic or port)")
        for label, count in hold_pins.most_common(arguments.largest):
            print(f"  {label}: {count} cells, {hold_pin_mw[label]:.4f} mW")

    describe_cells(design, power_mw, walker, places, die, arguments.largest,
                   [number for number in attributed if rows[number] == "hold"],
                   "hold cells", attributed)
    describe_cells(design, power_mw, walker, places, die, arguments.largest,
                   [number for number in attributed if walker.walkable[number] and rows[number] != "hold"
                    and number not in clamps and BUFFER_CELL.match(design.cells[number])],
                   "buffers and inverters without a unit in their name", attributed)

    if arguments.csv:
        with arguments.csv.open("w", newline="") as output:
            writer = csv.writer(output)
            writer.writerow(["unit", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "share_pct"])
            for row in unit_rows:
                writer.writerow([row[0], row[1]] + [f"{value:.5f}" for value in row[2:6]] + [f"{row[6]:.2f}"])
            for label, value, _ in outside:
                writer.writerow([label, "", "", "", "", f"{value:.5f}", f"{100 * value / level_mw:.2f}"])
            writer.writerow(["total", len(table), f"{table_mw[0]:.5f}", f"{table_mw[1]:.5f}",
                             f"{table_mw[2]:.5f}", f"{level_mw:.5f}", "100.00"])

    if arguments.rst:
        write_rst(arguments, module, table_mw, level_mw, outside, unit_rows, kind_lines, signoff, given,
                  spread_mw, tie_mw)


def describe_cells(design, power_mw, walker, places, die, largest, chosen, title, attributed):
    """Cells by the units behind and ahead of them, with their types, names and place."""
    def label(anchor):
        kind, key = anchor
        if kind == "cell":
            return walker.rows[key]
        return ("input " if kind == "input" else "output ") + re.sub(r"\[\d+\]$", "", key)

    def family(name):
        return "synthesis" if ANONYMOUS.match(name) else re.sub(r"_?\d+$", "", name)

    paths = collections.defaultdict(lambda: [0, 0.0, collections.Counter(), collections.Counter(), []])
    types = collections.defaultdict(lambda: [0, 0.0, collections.Counter()])
    for number in chosen:
        name = design.names[number]
        power = power_mw[number][3]
        ahead, _ = walker.forward(number)
        behind, _ = walker.backward(number)
        sources = {label(anchor) for anchor in behind}
        targets = {label(anchor) for anchor in ahead}
        source = "+".join(sorted(sources)) if len(sources) < 4 else f"{len(sources)} units"
        target = "+".join(sorted(targets)) if len(targets) < 4 else f"{len(targets)} units"
        cell = re.sub(r"_ASAP7.*$", "", design.cells[number])
        entry = paths[(source or "nothing", target or "nothing")]
        entry[0] += 1
        entry[1] += power
        entry[2][cell] += 1
        entry[3][family(name)] += 1
        if name in places:
            entry[4].append(places[name][0])
        kind = types[cell]
        kind[0] += 1
        kind[1] += power
        kind[2][(source or "nothing", target or "nothing")] += power
    total = sum(entry[1] for entry in paths.values())
    count = sum(entry[0] for entry in paths.values())
    print()
    print(f"{title}: {count} cells, {total:.4f} mW; "
          f"by the units behind and ahead of them (x in um{'' if not die else f', die {die[2]:.0f} wide'})")
    for (source, target), (cells, power, kinds, families, xs) in sorted(paths.items(),
                                                                      key=lambda item: -item[1][1])[:largest]:
        cells_text = ", ".join(f"{cell} {number}" for cell, number in kinds.most_common(4))
        names_text = ", ".join(f"{name} {number}" for name, number in families.most_common())
        where = f"x {min(xs):.0f} to {max(xs):.0f}, mean {sum(xs) / len(xs):.0f}" if xs else "not placed"
        print(f"  {source} -> {target}: {cells} cells, {power:.4f} mW ({cells_text}; named {names_text}; {where})")
    print("by cell type, with the paths that hold most of their power")
    for cell, (cells, power, where) in sorted(types.items(), key=lambda item: -item[1][1])[:6]:
        spots = "; ".join(f"{source} -> {target} {value:.4f}" for (source, target), value in where.most_common(3))
        print(f"  {cell}: {cells} cells, {power:.4f} mW ({spots})")
    biggest = sorted(chosen, key=lambda number: -power_mw[number][3])
    print("largest of them")
    for number in biggest[:largest]:
        name = design.names[number]
        nets = ", ".join(net for _, net in design.outputs[number])
        fanout = sum(len(design.sinks.get(net, [])) + len(design.port_out.get(net, []))
                     for _, net in design.outputs[number])
        print(f"  {name} {design.cells[number]} {power_mw[number][3]:.5f} mW, drives {nets} (fanout {fanout}), "
              f"row {attributed[number]}")


def write_rst(arguments, module, table_mw, level_mw, outside, unit_rows, kind_lines, signoff, given, spread_mw,
              tie_mw):
    lines = []
    lines.append(f"The power of {module} at the workload comes to {level_mw:.2f} mW. Sign-off's per-instance "
                 f"table holds {table_mw[3]:.2f} mW of it, and the rest is the power that sign-off adds "
                 f"outside the table:")
    lines.append("")
    for _, value, text in outside:
        lines.append(f"- {text}: {value:.2f} mW")
    if "total" in signoff:
        lines.append("")
        lines.append(f"Sign-off gives {signoff['total']:.3f} mW for the level, "
                     f"{signoff['total'] - table_mw[3]:.3f} mW above the sum of the table, and these figures "
                     f"make up {level_mw - table_mw[3]:.3f} mW of that.")
    if signoff:
        origin = f"Sign-off's figures are read from {arguments.report}" if arguments.report else \
            "Sign-off's figures are given on the command line"
        if arguments.report and given:
            origin += f", except {' and '.join(sorted(set(given)))}, which are given on the command line"
        lines.append("")
        lines.append(origin + ".")
    lines.append("")
    lines.append("Each instance with a unit in its hierarchical name is counted in that unit. Anonymous "
                 "logic and the buffers that the layout added are followed forward through logic and buffers "
                 "to the registers, memories and output ports they reach, and take the unit with most of "
                 "these endpoints. A tie goes to the unit reached in fewer logic levels, then to the one "
                 "listed first. Logic that reaches no endpoint takes the unit of the registers behind it. "
                 "The logic on a memory's pins counts in the unit that muxes them, so the memory's own row "
                 "holds only its Liberty power. Clock-tree, hold, spare, decap and fill cells have rows of "
                 "their own, and hold cells are also split by the unit they serve.")
    if module == "calypso_kvc":
        lines.append("")
        lines.append("At the top, a gate fed by a kv_core output (directly or through buffers) counts as an "
                     "isolation clamp, and logic whose only endpoints are kv_core's inputs counts as kv_core "
                     "ports.")
    lines.append("")
    lines.append(f"Of the table's power, {spread_mw:.2f} mW is in cells that reach more than one unit and "
                 f"{tie_mw:.3f} mW in cells whose majority was tied.")
    lines.append("")
    header = ["Unit", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share"]
    body = [[row[0], row[1], millis(row[2]), millis(row[3]), millis(row[4]), millis(row[5]), f"{row[6]:.1f} %"]
            for row in unit_rows]
    for label, value, _ in outside:
        body.append([f"{label} (outside the table)", "", "", "", "", millis(value), f"{100 * value / level_mw:.1f} %"])
    body.append(["Total", sum(row[1] for row in unit_rows), millis(table_mw[0]), millis(table_mw[1]),
                 millis(table_mw[2]), millis(level_mw), "100.0 %"])
    lines.append(f".. table:: Power of {module} by unit")
    lines.append("")
    lines += ["   " + line for line in simple_table(header, body).splitlines()]
    lines.append("")
    lines.append("By kind, a memory or hardened block is a macro, an instance that passes a clock "
                 "(found forward from the clock ports through buffers, gates and clock gates) is clock, "
                 "a register or latch is sequential, and the rest is combinational (a spare clock gate, "
                 "which passes no clock, among it). Leakage is "
                 "the sum over all kinds and is already inside them.")
    lines.append("")
    header = ["Kind", "Cells", "This record (mW)", "Sign-off (mW)", "Difference (mW)"]
    body = []
    for kind, cells, mine, theirs, difference in kind_lines:
        body.append([kind, cells, millis(mine), "" if theirs is None else millis(theirs), difference or ""])
    lines.append(f".. table:: Power of {module} by kind")
    lines.append("")
    lines += ["   " + line for line in simple_table(header, body).splitlines()]
    lines.append("")
    arguments.rst.write_text("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
