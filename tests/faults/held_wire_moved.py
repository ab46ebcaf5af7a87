#!/usr/bin/env python3
"""Moves one wire segment of the first routed net whose name starts with net1 by one track, in place."""
import re
import sys

path = sys.argv[1]
text = open(path).read()
match = re.search(r"^(\s*- net1\d* .*?\+ ROUTED M(\d) \( (\d+) (\d+) \))", text, re.M | re.S)
if not match:
    sys.exit("held_wire_moved: no routed net1* in " + path)
x = int(match.group(3)) + 36
moved = match.group(1)[: match.start(3) - match.start(1)] + str(x) + match.group(1)[match.end(3) - match.start(1):]
open(path, "w").write(text[: match.start(1)] + moved + text[match.end(1):])
print(f"held_wire_moved: first point of {match.group(1).split()[1]} moved by 36 units")
