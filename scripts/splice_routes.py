#!/usr/bin/env python3
"""Copies the routing of the listed nets from a scratch DEF into the ECO's DEF."""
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("scratch")
    parser.add_argument("nets")
    parser.add_argument("output")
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
    body = "".join(entries[name] for name in order)
    open(args.output, "w").write(base[:match.start(2)] + body + base[match.end(2):])
    print(f"splice: {len(names)} nets")


if __name__ == "__main__":
    main()
