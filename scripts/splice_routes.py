#!/usr/bin/env python3
"""Copies the routing of the listed nets from a scratch DEF into the ECO's DEF.

With --routes it also writes that routing as steps for the layout tool's wire encoder, one Tcl list a line:
net NAME, path LAYER, point X Y, via NAME, rect DX1 DY1 DX2 DY2. Any other wiring word is an error.
"""
import argparse
import re
import sys

NETS = re.compile(r"^NETS (\d+) ;\n(.*?)^END NETS\n", re.M | re.S)


def net_entries(text, path):
    match = NETS.search(text)
    if not match:
        sys.exit(f"splice: no NETS section in {path}")
    entries = {}
    order = []
    for entry in re.split(r"(?m)^(?=\s*- )", match.group(2)):
        if not entry.strip():
            continue
        name = entry.split()[1]
        entries[name] = entry
        order.append(name)
    if len(order) != int(match.group(1)):
        sys.exit(f"splice: {path} declares {match.group(1)} nets and holds {len(order)}")
    return match, entries, order


def pins(entry):
    head = entry.split("+ ROUTED")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def route_steps(name, entry):
    """The encoder's steps for one net's regular wiring, as DEF gives it."""
    steps = [f"net {{{name}}}"]
    route = entry.split("+ ROUTED", 1)[1]
    route = re.split(r"\s\+\s", route.replace(";", " "))[0]
    for part in re.split(r"\bNEW\b", route):
        words = re.findall(r"\(|\)|[^\s()]+", part)
        if not words:
            continue
        steps.append(f"path {words[0]}")
        index = 1
        last = None
        while index < len(words):
            word = words[index]
            if word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                if len(values) != 2:
                    sys.exit(f"splice: net {name}: a point of {len(values)} values")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                last = (x, y)
                steps.append(f"point {x} {y}")
                index = end + 1
            elif word == "RECT":
                end = words.index(")", index)
                values = words[index + 2:end]
                if len(values) != 4 or words[index + 1] != "(":
                    sys.exit(f"splice: net {name}: a patch that is not RECT ( dx1 dy1 dx2 dy2 )")
                steps.append("rect " + " ".join(values))
                index = end + 1
            elif re.fullmatch(r"[A-Za-z]\w*", word) and word not in {"TAPER", "TAPERRULE", "VIRTUAL", "MASK", "STYLE"}:
                steps.append(f"via {word}")
                index += 1
            else:
                sys.exit(f"splice: net {name}: the wiring word {word} is not handled")
    return steps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("scratch")
    parser.add_argument("nets")
    parser.add_argument("output")
    parser.add_argument("--routes", help="write the listed nets' wiring as steps for the wire encoder")
    args = parser.parse_args()

    base = open(args.base).read()
    match, entries, order = net_entries(base, args.base)
    _, scratch, _ = net_entries(open(args.scratch).read(), args.scratch)
    names = open(args.nets).read().split()
    for name in names:
        if name not in entries or name not in scratch:
            sys.exit(f"splice: net {name} is missing from one of the DEFs")
        if pins(entries[name]) != pins(scratch[name]):
            sys.exit(f"splice: net {name} has other pins in the scratch DEF")
        if "+ ROUTED" not in scratch[name]:
            sys.exit(f"splice: net {name} was not routed")
        entries[name] = scratch[name]
    if args.routes:
        with open(args.routes, "w") as routes:
            for name in names:
                routes.write("\n".join(route_steps(name, scratch[name])) + "\n")
    body = "".join(entries[name] for name in order)
    open(args.output, "w").write(base[:match.start(2)] + body + base[match.end(2):])
    print(f"splice: {len(names)} nets")


if __name__ == "__main__":
    main()
