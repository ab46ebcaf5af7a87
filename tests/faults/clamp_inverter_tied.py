#!/usr/bin/env python3
"""deliberate test bug: the top netlist with the inverter after clamp_open replaced by a tie-high, so that the
clamps never close."""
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
enable = dict(pins.findall(register.group(3)))["QN"]
inverter = next((m for m in instance.finditer(text)
                 if m.group(1).startswith("INV") and dict(pins.findall(m.group(3))).get("A") == enable), None)
if inverter is None:
    sys.exit(f"{path}: no inverter on {enable}")
output = dict(pins.findall(inverter.group(3)))["Y"]
tie = f" TIEHIx1_ASAP7_75t_R {inverter.group(2)} (.H({output}));\n"

# a new file moved into place, so that a hard link to the original keeps it
with open(path + ".edited", "w") as netlist:
    netlist.write(text[:inverter.start()] + tie + text[inverter.end():])
os.replace(path + ".edited", path)
print(f"{path}: {inverter.group(2).strip()} ({inverter.group(1)}) on {enable} now ties {output} high")
