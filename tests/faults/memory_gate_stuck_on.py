#!/usr/bin/env python3
"""deliberate test bug: a final netlist with the ENA of one memory's clock gate tied high, so that the gate
never closes."""
# usage: memory_gate_stuck_on.py NETLIST.v MEMORY
import os
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "gating"))
import clock_tree  # noqa: E402

path, memory = sys.argv[1:3]
level = clock_tree.Level(path)
level.link({})
if not clock_tree.is_memory(level.cells.get(memory, "")):
    sys.exit(f"{path}: no memory {memory}")
kind, gate, buffers = level.source(level.pins[memory].get("clk", ""))
if kind != "gate":
    sys.exit(f"{path}: the clock of {memory} comes from no clock gate")

# a tie cell on a net of its own, placed just ahead of the gate
start, end = level.spans[gate]
text = level.text
body, count = re.subn(r"\.ENA\(\s*[^()]*?\s*\)", ".ENA(memory_gate_enable_tied)", text[start:end], count=1)
if count != 1:
    sys.exit(f"{path}: gate {gate} has no ENA pin")
tie = " wire memory_gate_enable_tied;\n TIEHIx1_ASAP7_75t_R memory_gate_enable_tie (.H(memory_gate_enable_tied));\n"

# a new file moved into place, so that a hard link to the original keeps it
with open(path + ".edited", "w") as netlist:
    netlist.write(text[:start] + tie + body + text[end:])
os.replace(path + ".edited", path)
print(f"{path}: ENA of {gate}, the clock gate of {memory}, tied high")
