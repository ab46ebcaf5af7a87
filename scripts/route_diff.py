#!/usr/bin/env python3
"""Compares the wiring of two DEFs of one design: the nets rerouted and the layers whose shapes changed.

Fails if a net outside the allowed list changed, if cells or their places differ, or if a layer outside the
allowed set gained or lost a shape. Vias count on their cut layer and on both metal layers they join.
"""
import argparse
import collections
import re
import sys

SECTION = r"^{0} (\d+) ;\n(.*?)^END {0}\n"


def section(text, name, path):
    match = re.search(SECTION.format(name), text, re.M | re.S)
    if not match:
        sys.exit(f"route diff: no {name} section in {path}")
    entries = [e for e in re.split(r"(?m)^(?=\s*- )", match.group(2)) if e.strip()]
    if len(entries) != int(match.group(1)):
        sys.exit(f"route diff: {path} declares {match.group(1)} {name} and holds {len(entries)}")
    return entries


def wiring(entry):
    route = entry.split("+ ROUTED", 1)[1] if "+ ROUTED" in entry else ""
    shapes = collections.Counter()
    for part in re.split(r"\bNEW\b", route):
        part = " ".join(part.replace(";", " ").split())
        part = re.split(r"\s\+\s", part)[0].strip()
        if part:
            shapes[part] += 1
    return shapes


def via_layers(vias_text):
    """Cut and metal layers of each via the DEF defines."""
    layers = {}
    for entry in vias_text:
        name = entry.split()[1]
        found = re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
        if found:
            layers[name] = set(found[0])
        else:
            layers[name] = set(re.findall(r"\+ RECT (\S+)", entry))
    return layers


def shape_layers(shape, vias):
    words = shape.split()
    layers = {words[0]}
    via = words[-1]
    if not via.endswith(")") and via != "*":
        if via in vias:
            layers |= vias[via]
        else:
            match = re.fullmatch(r"VIA(\d)(\d)", via)
            if not match:
                sys.exit(f"route diff: unknown via {via}")
            lower, upper = match.groups()
            layers |= {f"M{lower}", f"V{lower}", f"M{upper}"}
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--nets", required=True, help="file of the nets that may change")
    parser.add_argument("--layers", required=True, help="layers that may change, comma separated")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    texts = {path: open(path).read() for path in (args.start, args.final)}
    vias = {}
    for path, text in texts.items():
        vias.update(via_layers(section(text, "VIAS", path)))
    allowed_nets = set(open(args.nets).read().split())
    allowed_layers = set(args.layers.split(","))

    failures = []
    components = [section(texts[p], "COMPONENTS", p) for p in (args.start, args.final)]
    if components[0] != components[1]:
        failures.append("the components or their places differ")

    nets = []
    for path in (args.start, args.final):
        entries = {}
        for entry in section(texts[path], "NETS", path):
            entries[entry.split()[1]] = entry
        nets.append(entries)
    specials = [section(texts[p], "SPECIALNETS", p) for p in (args.start, args.final)]
    if specials[0] != specials[1]:
        failures.append("the special nets differ")

    changed = []
    layer_counts = collections.Counter()
    for name in sorted(set(nets[0]) | set(nets[1])):
        before = nets[0].get(name, "")
        after = nets[1].get(name, "")
        if before == after:
            continue
        added = wiring(after) - wiring(before)
        removed = wiring(before) - wiring(after)
        layers = set()
        for shape in list(added) + list(removed):
            layers |= shape_layers(shape, vias)
        changed.append((name, sum(added.values()), sum(removed.values()), sorted(layers)))
        for layer in layers:
            layer_counts[layer] += 1
        if name not in allowed_nets:
            failures.append(f"net {name} changed but is not the change's")
        outside = layers - allowed_layers
        if outside:
            failures.append(f"net {name} changed {', '.join(sorted(outside))}")

    with open(args.report, "w") as report:
        report.write("net,shapes_added,shapes_removed,layers\n")
        for name, added, removed, layers in changed:
            report.write(f"{name},{added},{removed},{' '.join(layers)}\n")
    order = sorted(layer_counts, key=lambda l: (int(l[1:]), l[0] == "V"))
    print(f"route diff: {len(changed)} nets rerouted; layers changed: "
          + ", ".join(f"{l} ({layer_counts[l]} nets)" for l in order))
    for failure in failures:
        print(f"route diff: FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("route diff: PASS")


if __name__ == "__main__":
    main()
