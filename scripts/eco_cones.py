#!/usr/bin/env python3
"""The cones that a functional ECO carries from a new synthesis into a routed database.

New registers are those that the old synthesized netlist lacks; changed ones are named by regular expressions.
The gates behind each one's data input, back to registers, ports, macros and constants, are written as a Tcl
file, drivers first, with the leaf that each input net stands for. Registers are matched by name.

Usage: eco_cones.py --lef LEF [--lef LEF ...] [--changed REGEX ...] OLD_SYNTH NEW_SYNTH OUT_TCL
"""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
CONSTANTS = {"1'b0": "0", "1'b1": "1", "1'h0": "0", "1'h1": "1"}
REGISTER = re.compile(r"^(DFFHQN|SDFH)x\d+_ASAP7")


def lef_outputs(paths):
    """Output pins of every master in the LEF files."""
    outputs = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    outputs.setdefault(master, set())
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    outputs[master].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs


def net_name(text):
    text = text.strip()
    if text in CONSTANTS:
        return "const:" + CONSTANTS[text]
    return text.lstrip("\\").strip()


class Netlist:
    def __init__(self, path, outputs):
        with open(path) as source:
            text = source.read()
        self.cells = {}
        self.driver = {}
        self.inputs = set()
        self.outputs = set()
        for direction, msb, lsb, names in PORT.findall(text):
            for name in (n.strip() for n in names.split(",")):
                bits = [f"{name}[{b}]" for b in range(int(lsb), int(msb) + 1)] if msb else [name]
                (self.inputs if direction == "input" else self.outputs).update(bits)
        for master, name, body in INSTANCE.findall(text):
            if master in KEYWORDS:
                continue
            name = name.lstrip("\\")
            pins = {}
            for pin, net in CONNECTION.findall(body):
                net = net.strip()
                if net.startswith("{"):
                    bits = [bit for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = net_name(bit)
                elif net:
                    pins[pin] = net_name(net)
            if master not in outputs:
                raise SystemExit(f"eco_cones: no LEF master {master} for {name} in {path}")
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in outputs[master]:
                    if net in self.driver:
                        raise SystemExit(f"eco_cones: net {net} has two drivers in {path}")
                    self.driver[net] = (name, pin)
        self.output_pins = outputs

    def is_gate(self, name):
        master = self.cells[name][0]
        return not REGISTER.match(master) and master in GATE_MASTERS

    def registers(self):
        return {name for name, (master, _) in self.cells.items() if REGISTER.match(master)}


GATE_MASTERS = set()


def leaf(netlist, net):
    """The leaf that a net stands for, or None where a gate drives it."""
    if net.startswith("const:"):
        return net
    if net in netlist.inputs:
        return "port:" + net
    if net not in netlist.driver:
        return "undriven:" + net
    name, pin = netlist.driver[net]
    if netlist.is_gate(name):
        return None
    if REGISTER.match(netlist.cells[name][0]):
        return f"register:{name}:{pin}"
    return f"macro:{name}:{pin}"


def cone_gates(netlist, net, seen, order):
    """Gates behind a net, each after the gates that drive it."""
    if leaf(netlist, net) is not None:
        return
    name = netlist.driver[net][0]
    if name in seen:
        return
    seen.add(name)
    master, pins = netlist.cells[name]
    for pin, other in pins.items():
        if pin not in netlist.output_pins[master]:
            cone_gates(netlist, other, seen, order)
    order.append(name)


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--changed", action="append", default=[])
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("out")
    args = parser.parse_args()

    outputs = lef_outputs(args.lef)
    for master in outputs:
        if not master.startswith(("fakeram", "kv_core", "TAPCELL", "FILLER", "DECAP")):
            GATE_MASTERS.add(master)
    old = Netlist(args.old, outputs)
    new = Netlist(args.new, outputs)
    sys.setrecursionlimit(100000)

    removed = sorted(old.registers() - new.registers())
    if removed:
        raise SystemExit(f"eco_cones: registers gone from the new netlist: {removed[:10]}")
    added = sorted(new.registers() - old.registers())
    changed = []
    for pattern in args.changed:
        matches = sorted(name for name in new.registers() if re.fullmatch(pattern, name))
        if not matches:
            raise SystemExit(f"eco_cones: no register matches {pattern}")
        changed += [name for name in matches if name not in changed and name not in added]

    # the gates of every cone to rebuild, drivers first
    targets = added + changed
    seen, order = set(), []
    for name in targets:
        cone_gates(new, new.cells[name][1]["D"], seen, order)
    leaves = set()
    for name in order:
        master, pins = new.cells[name]
        for pin, net in pins.items():
            if pin not in outputs[master]:
                form = leaf(new, net)
                if form is not None:
                    leaves.add((net, form))
    for name in targets:
        form = leaf(new, new.cells[name][1]["D"])
        if form is not None:
            leaves.add((new.cells[name][1]["D"], form))
    undriven = sorted(form for _, form in leaves if form.startswith("undriven:"))
    if undriven:
        raise SystemExit(f"eco_cones: undriven nets in the new cones: {undriven[:10]}")

    with open(args.out, "w") as tcl:
        tcl.write(f"# written by scripts/eco_cones.py from {args.old} and {args.new}\n")
        tcl.write("set eco_new_registers {\n")
        for name in added:
            master, pins = new.cells[name]
            tcl.write(f"    {{{tcl_word(name)} {master} {tcl_word(pins['QN'])} {tcl_word(pins['D'])}}}\n")
        tcl.write("}\nset eco_changed_registers {\n")
        for name in changed:
            tcl.write(f"    {{{tcl_word(name)} {tcl_word(new.cells[name][1]['D'])}}}\n")
        tcl.write("}\nset eco_gates {\n")
        for name in order:
            master, pins = new.cells[name]
            connections = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()))
            tcl.write(f"    {{{tcl_word(name)} {master} {{{connections}}}}}\n")
        tcl.write("}\nset eco_leaves {\n")
        for net, form in sorted(leaves):
            kind, _, rest = form.partition(":")
            if kind in ("register", "macro"):
                inst, _, pin = rest.rpartition(":")
                tcl.write(f"    {{{tcl_word(net)} {kind} {tcl_word(inst)} {pin}}}\n")
            else:
                tcl.write(f"    {{{tcl_word(net)} {kind} {tcl_word(rest)}}}\n")
        tcl.write("}\n")
    print(f"eco_cones: {len(added)} new registers, {len(changed)} changed, {len(order)} gates, "
          f"{len(leaves)} leaves")
    for name in changed:
        print(f"eco_cones: changed {name}")


if __name__ == "__main__":
    main()
