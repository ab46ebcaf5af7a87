#!/usr/bin/env python3
"""Picture of a metal-only change's region: the used spares, the other spares and cells, and the rerouted wires.

Usage: eco_picture.py DEF SPARES.csv NETS.txt OUT.png LEF [LEF ...]
SPARES.csv lists the used spares (cell first), NETS.txt the rerouted nets. Used spares are red, idle spares
orange, other cells grey; the rerouted nets' wires are drawn by layer (M1 and M2 green, M3 blue, M4 purple), and
the picture spans them with 3 um around. Needs the klayout Python module.
"""
import csv
import re
import sys

import klayout.db as kdb
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
WIDTHS = {"M1": 18, "M2": 18, "M3": 18, "M4": 24}
STYLES = {"cell": (0xd8d8d8, True), "spare": (0xf0a030, True), "used": (0xd01010, True),
          "M1": (0x20a040, False), "M2": (0x20a040, False), "M3": (0x2050d0, False), "M4": (0x9030c0, False),
          "via": (0x000000, True)}


def sizes(paths):
    found = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    found[master] = (float(words[1]), float(words[3]))
    return found


def wires(text, names, units):
    """Segments and via points of the named nets, in nm."""
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S).group(1)
    entries = {entry.split()[1]: entry for entry in re.split(r"(?m)^(?=\s*- )", nets) if entry.strip()}
    segments, vias = [], []
    for name in names:
        if name not in entries or "+ ROUTED" not in entries[name]:
            raise SystemExit(f"eco_picture: net {name} is missing or unrouted")
        for part in re.split(r"\bNEW\b", entries[name].split("+ ROUTED", 1)[1]):
            part = re.sub(r"RECT\s*\([^)]*\)", "", part).replace(";", " ")
            words = part.split()
            if not words:
                continue
            points = []
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", part):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x) * 1000 // units,
                               last[1] if y == "*" else int(y) * 1000 // units))
            if not points:
                continue
            if words[-1] != ")":
                vias.append(points[-1])
            if len(points) >= 2 and words[0] in WIDTHS:
                segments.append((words[0], points[0], points[1]))
    return segments, vias


def main():
    if len(sys.argv) < 6:
        raise SystemExit(__doc__)
    def_path, spares_path, nets_path, out, *lefs = sys.argv[1:]
    with open(spares_path) as spares:
        used = {row[0] for row in csv.reader(spares) if row and row[0] != "cell"}
    names = open(nets_path).read().split()
    size_of = sizes(lefs)
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(STYLES)}

    segments, vias = wires(text, names, units)
    region = kdb.Box()
    for layer, start, end in segments:
        half = WIDTHS[layer] // 2
        box = kdb.Box(min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                      max(start[0], end[0]) + half, max(start[1], end[1]) + half)
        top.shapes(layers[layer]).insert(box)
        region += box
    for x, y in vias:
        top.shapes(layers["via"]).insert(kdb.Box(x - 12, y - 12, x + 12, y + 12))
    region = region.enlarged(3000, 3000)

    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    found = 0
    for line in section.split(";"):
        match = COMPONENT.search(line.replace("\n", " "))
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master not in size_of or master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        width, height = size_of[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) * 1000 // units, int(y) * 1000 // units
        box = kdb.Box(left, bottom, left + int(width * 1000), bottom + int(height * 1000))
        if not box.touches(region) or width > 20 or height > 20:
            continue
        kind = "used" if name in used else "spare" if name.startswith("spare_") else "cell"
        found += kind == "used"
        top.shapes(layers[kind]).insert(box)
    if found != len(used):
        raise SystemExit(f"eco_picture: {found} of the {len(used)} used spares found in {def_path}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    for name, (colour, filled) in STYLES.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layers[name]}/0@{index + 1}"
        properties.source_layer_index = layers[name]
        properties.frame_color = colour
        properties.fill_color = colour
        properties.dither_pattern = 0 if filled else 1
        properties.width = 1 if filled else 3
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(kdb.DBox(region.left / 1000, region.bottom / 1000, region.right / 1000, region.top / 1000))
    view.save_image(out, 1600, int(1600 * region.height() / region.width()))
    print(f"eco_picture: {found} used spares, {len(segments)} wire segments of {len(names)} nets, region "
          f"{region.width() / 1000:.1f} x {region.height() / 1000:.1f} um")


if __name__ == "__main__":
    main()
