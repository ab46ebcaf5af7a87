#!/usr/bin/env python3
"""Signal pins of a DEF as absolute rectangles, one line a pin: NAME LAYER X0 Y0 X1 Y1 (database units).

Usage: pins_from_def.py DEF OUT [HEADER_LINE ...]
"""
import re
import sys

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*?);\s*$", re.M | re.S)
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: pins_from_def.py DEF OUT [HEADER_LINE ...]")
    text = open(sys.argv[1]).read()
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit(f"pins_from_def: no PINS section in {sys.argv[1]}")
    lines = []
    for name, body in PIN.findall(section.group(2)):
        if "SPECIAL" in body or re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        layers = LAYER.findall(body)
        placed = PLACED.search(body)
        if len(layers) != 1 or not placed:
            sys.exit(f"pins_from_def: pin {name} has {len(layers)} shapes or no place")
        layer, x0, y0, x1, y1 = layers[0]
        px, py, orient = placed.groups()
        if orient != "N":
            sys.exit(f"pins_from_def: pin {name} is turned {orient}")
        px, py = int(px), int(py)
        lines.append(f"{name} {layer} {px + int(x0)} {py + int(y0)} {px + int(x1)} {py + int(y1)}")
    if not lines:
        sys.exit("pins_from_def: no signal pin")
    with open(sys.argv[2], "w") as out:
        for header in sys.argv[3:]:
            out.write(f"# {header}\n")
        out.write("\n".join(lines) + "\n")
    print(f"pins_from_def: {len(lines)} pins")


if __name__ == "__main__":
    main()
