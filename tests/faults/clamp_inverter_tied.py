#!/usr/bin/env python3
"""deliberate test bug: the top netlist with the clamp_open register's output held at open by a tie cell, so
that the clamps never close."""
# usage: clamp_inverter_tied.py TOP.v
import os
import re
import sys

path = sys.argv[1]
text = open(path).read()
instance = re.compile(r"^ (\S+) (\\\S+ |\S+) \((.*?)\);\n", re.M | re.S)
pins = re.compile(r"\.(\w+)\(([^)]*)\)")

register = next((m for m in instance.finditer(text) if m.group(2).startswith("\\u_seq.clamp_open")), None)
if register is None:
    sys.exit(f"{path}: no clamp_open register")
connections = dict(pins.findall(register.group(3)))
if "QN" not in connections:
    sys.exit(f"{path}: the clamp_open register has no QN")
output = connections["QN"]

# The register's QN is cut off and tied low, so clamp_open reads 1 (open) in every cycle. A new file is moved
# into place, so that a hard link to the original keeps it.
body = register.group(0).replace(f".QN({output})", ".QN(fault_clamp_open_cut)")
tie = f" wire fault_clamp_open_cut;\n TIELOx1_ASAP7_75t_R fault_clamp_open_tie (.L({output}));\n"
with open(path + ".edited", "w") as netlist:
    netlist.write(text[:register.start()] + tie + body + text[register.end():])
os.replace(path + ".edited", path)
print(f"{path}: {register.group(2).strip()} cut from {output}, which a tie holds low")
