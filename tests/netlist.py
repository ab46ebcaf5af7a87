"""Instances of a flat Verilog netlist, as the layout writes it."""
import re

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def instances(path):
    """Map of instance name (escapes removed) to cell name."""
    cells = {}
    with open(path) as netlist:
        text = netlist.read()
    for cell, name in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        cells[name.lstrip("\\")] = cell
    return cells


def layout_name(name):
    """A name as the layout database prints it, with escaped brackets, in the form a netlist uses."""
    return name.replace("\\[", "[").replace("\\]", "]")


def verilog_reference(name):
    """A hierarchical path element for a flat instance name."""
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        return name
    return "\\" + name + " "


SPARE_FLOP = re.compile(r"^\s*SDF\w+\s+(spare_([a-z]+_\d+)_sdff_\d+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def idle_spare_flops(path):
    """Names of spare flops whose every input is on their cluster's tie nets and whose output is open."""
    with open(path) as netlist:
        text = netlist.read()
    idle = set()
    for name, cluster, body in SPARE_FLOP.findall(text):
        pins = dict(CONNECTION.findall(body))
        ties = {f"spare_{cluster}_lo", f"spare_{cluster}_hi"}
        inputs_tied = all(pins.get(pin, "").strip() in ties for pin in ("CLK", "D", "SE", "SI"))
        if inputs_tied and not pins.get("QN", "").strip():
            idle.add(name)
    return idle
