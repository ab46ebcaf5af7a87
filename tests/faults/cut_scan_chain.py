#!/usr/bin/env python3
"""deliberate test bug: a chain list with the last flop of one chain cut off, its count lowered to match."""
# usage: cut_scan_chain.py CHAINS.txt BIT
import os
import re
import sys

path, bit = sys.argv[1], sys.argv[2]
lines = open(path).read().splitlines()
for index, line in enumerate(lines):
    words = line.split(None, 4)
    if len(words) == 5 and words[0] == "chain" and words[1] == bit:
        members = re.findall(r"\{[^}]*\}|\S+", words[4])
        lines[index] = " ".join(words[:3] + [str(int(words[3]) - 1)] + members[:-1])
        break
else:
    sys.exit(f"{path}: no chain {bit}")

# a new file moved into place, so that a hard link to the original keeps it
with open(path + ".edited", "w") as chains:
    chains.write("\n".join(lines) + "\n")
os.replace(path + ".edited", path)
print(f"{path}: chain {bit} cut to {int(words[3]) - 1} flops")
