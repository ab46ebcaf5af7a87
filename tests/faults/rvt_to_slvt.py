#!/usr/bin/env python3
"""deliberate test bug: a DEF with every RVT cell renamed to its SLVT twin, taps and fillers aside."""
# usage: rvt_to_slvt.py LEVEL.def
import os
import re
import sys

path = sys.argv[1]
text = open(path).read()
component = re.compile(r"^(\s*-\s+\S+\s+)(?!TAPCELL|FILLER|DECAP)(\S+)_ASAP7_75t_R\b", re.M)
text, count = component.subn(r"\1\2_ASAP7_75t_SL", text)
if count == 0:
    sys.exit(f"{path}: no RVT cell")

# a new file moved into place, so that a hard link to the original keeps it
with open(path + ".edited", "w") as edited:
    edited.write(text)
os.replace(path + ".edited", path)
print(f"{path}: {count} RVT cells made SLVT")
