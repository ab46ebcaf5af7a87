#!/usr/bin/env python3
"""Picture of a placed DEF with chosen cells in colour.

Usage: highlight_picture.py DEF PREFIX[,PREFIX...] OUT.png LEF [LEF ...]
Cells whose names start with a prefix are red, decap cells blue, macros and blocks outlined, all other cells
grey. Needs the klayout Python module.
"""
import re
import sys

import klayout.db as kdb
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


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


def main():
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    def_path, prefixes, out, *lefs = sys.argv[1:]
    prefixes = tuple(prefixes.split(","))
    size_of = sizes(lefs)
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(["cell", "macro", "marked", "decap", "die"])}

    units = 1000
    with open(def_path) as design:
        text = design.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = int(match.group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise SystemExit(f"highlight_picture: no DIEAREA in {def_path}")
    x0, y0, x1, y1 = (int(value) * 1000 // units for value in die.groups())
    top.shapes(layers["die"]).insert(kdb.Box(x0, y0, x1, y1))

    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    counted = {"marked": 0, "decap": 0}
    for line in section.split(";"):
        match = COMPONENT.search(line.replace("\n", " "))
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master not in size_of or master.startswith(("FILLER", "TAPCELL")):
            continue
        width, height = size_of[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) * 1000 // units, int(y) * 1000 // units
        box = kdb.Box(left, bottom, left + int(width * 1000), bottom + int(height * 1000))
        if master.startswith("DECAP"):
            kind = "decap"
        elif name.startswith(prefixes):
            kind = "marked"
        elif width > 20 or height > 20:
            kind = "macro"
        else:
            kind = "cell"
        if kind in counted:
            counted[kind] += 1
        top.shapes(layers[kind]).insert(box)
    if not counted["marked"]:
        raise SystemExit(f"highlight_picture: no cell starts with {prefixes}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    styles = {"die": (0x000000, False), "macro": (0x606060, False), "cell": (0xc8c8c8, True),
              "marked": (0xd01010, True), "decap": (0x1040d0, True)}
    for name, (colour, filled) in styles.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layers[name]}/0@{index + 1}"
        properties.source_layer_index = layers[name]
        properties.frame_color = colour
        properties.fill_color = colour
        properties.dither_pattern = 0 if filled else 1
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(out, 1600, int(1600 * (y1 - y0) / (x1 - x0)))
    print(f"highlight_picture: {counted['marked']} cells in red and {counted['decap']} decap cells in blue")


if __name__ == "__main__":
    main()
