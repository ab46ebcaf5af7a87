#!/usr/bin/env python3
"""deliberate test bug: the top's parasitics with the resistor into u_core's clock pin raised to 10 kohm."""
# usage: clock_pin_resistance.py TOP.spef
import os
import re
import sys

path = sys.argv[1]
text = open(path).read()
names = {name: index for index, name in re.findall(r"^\*(\d+) (\S+)$", text, re.M)}
if "u_core" not in names:
    sys.exit(f"{path}: no u_core in the name map")
pin = f"*{names['u_core']}:clk"

net = next((m for m in re.finditer(r"^\*D_NET .*?^\*END$", text, re.M | re.S) if f"\n*I {pin} " in m.group(0)), None)
if net is None:
    sys.exit(f"{path}: no net reaches {pin}")
body, count = re.subn(rf"^(\d+ \S+ {re.escape(pin)}) \S+$", r"\1 10000", net.group(0), flags=re.M)
if count != 1:
    sys.exit(f"{path}: {count} resistors end at {pin}")

# a new file moved into place, so that a hard link to the original keeps it
with open(path + ".edited", "w") as spef:
    spef.write(text[:net.start()] + body + text[net.end():])
os.replace(path + ".edited", path)
print(f"{path}: the resistor into {pin} ({pin.split(':')[0]} is u_core) raised to 10 kohm")
