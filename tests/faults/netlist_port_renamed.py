#!/usr/bin/env python3
"""deliberate test bug: the top's final netlist with one port renamed, out of step with its database."""
# usage: netlist_port_renamed.py TOP.v PORT NEW_NAME
import os
import re
import sys

path, port, new = sys.argv[1:4]
text = open(path).read()
# the port itself, not a longer name or a hierarchical one that ends in it
text, count = re.subn(rf"(?<![\w.$\\]){re.escape(port)}(?![\w$\[])", new, text)
if count < 2:
    sys.exit(f"{path}: port {port} found {count} times")

# a new file moved into place, so that a hard link to the original keeps it
with open(path + ".edited", "w") as netlist:
    netlist.write(text)
os.replace(path + ".edited", path)
print(f"{path}: {port} renamed {new} in {count} places")
