#!/usr/bin/env python3
"""Power density of one placed level at the workload, drawn as a PNG from sign-off's per-instance table."""
import argparse
import math
import os
import pathlib
import re
import struct
import sys
import zlib

import numpy

PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
CELL_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_64x256.lef", "fakeram7_128x64.lef",
             "fakeram7_256x32.lef"]
UNPOWERED = ("FILLER", "TAPCELL", "DECAP")
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

LONG_SIDE = 800
MARGIN = 12
TEXT_ZOOM = 2
TEXT_PX = 8 * TEXT_ZOOM

# Colour scale from no power (white) to the --max figure and above (dark purple)
SCALE = [(0.00, (255, 255, 255)), (0.08, (255, 247, 196)), (0.25, (254, 210, 100)), (0.45, (253, 146, 60)),
         (0.65, (230, 40, 30)), (0.82, (160, 0, 55)), (1.00, (64, 0, 72))]
MACRO_FILL = (200, 208, 222)
MACRO_EDGE = (40, 44, 64)
INK = (0, 0, 0)


# 5 x 7 glyphs, a hex byte for each row from the top and bit 4 the left column, with an eighth row
# for the tails of g, j, p, q, y and the comma
GLYPHS = {
    " ": "00000000000000", "%": "18190204081303", "(": "02040808080402", ")": "08040202020408",
    "+": "0004041F040400", ",": "00000000000C0408", "-": "0000001F000000", ".": "00000000000C0C",
    "/": "00010204081000", ":": "000C0C000C0C00", ";": "00000C0C000C0408", "=": "00001F001F0000",
    "'": "0C040800000000", "<": "02040810080402", "?": "0E110102040004", ">": "08040201020408",
    "[": "0E08080808080E", "]": "0E02020202020E", "_": "0000000000001F", "~": "00000815020000",
    "0": "0E11131519110E", "1": "040C040404040E", "2": "0E11010204081F", "3": "1F02040201110E",
    "4": "02060A121F0202", "5": "1F101E0101110E", "6": "0608101E11110E", "7": "1F010204080808",
    "8": "0E11110E11110E", "9": "0E11110F01020C",
    "A": "0E1111111F1111", "B": "1E11111E11111E", "C": "0E11101010110E", "D": "1C12111111121C",
    "E": "1F10101E10101F", "F": "1F10101E101010", "G": "0E11101711110F", "H": "1111111F111111",
    "I": "0E04040404040E", "J": "0702020202120C", "K": "11121418141211", "L": "1010101010101F",
    "M": "111B1515111111", "N": "11111915131111", "O": "0E11111111110E", "P": "1E11111E101010",
    "Q": "0E11111115120D", "R": "1E11111E141211", "S": "0F10100E01011E", "T": "1F040404040404",
    "U": "1111111111110E", "V": "11111111110A04", "W": "1111111515150A", "X": "11110A040A1111",
    "Y": "1111110A040404", "Z": "1F01020408101F",
    "a": "00000E010F110F", "b": "1010161911111E", "c": "00000E1010110E", "d": "01010D1311110F",
    "e": "00000E111F100E", "f": "0609081C080808", "g": "00000F11110F010E", "h": "10101619111111",
    "i": "04000C0404040E", "j": "020006020202120C", "k": "10101214181412", "l": "0C04040404040E",
    "m": "00001A15151111", "n": "00001619111111", "o": "00000E1111110E", "p": "00001E11111E1010",
    "q": "00000F11110F0101", "r": "00001619101010", "s": "00000E100E011E", "t": "08081C08080906",
    "u": "0000111111130D", "v": "00001111110A04", "w": "0000111115150A", "x": "0000110A040A11",
    "y": "00001111110F010E", "z": "00001F0204081F",
}


class InputError(Exception):
    pass


def read_lefs(paths):
    macros = {}
    for path in paths:
        if not path.is_file():
            raise InputError(f"{path}: missing")
        name = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                macros[name] = {"class": None, "size": None}
            elif name is None:
                continue
            elif words[0] == "CLASS" and macros[name]["class"] is None:
                macros[name]["class"] = words[1]
            elif words[0] == "SIZE" and len(words) >= 4:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and words[1:2] == [name]:
                name = None
    return macros


def read_table(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    rows = {}
    with path.open() as table:
        if table.readline().rstrip("\n").split("\t") != HEADER:
            raise InputError(f"{path}:1: header is not {' '.join(HEADER)}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(HEADER) or not fields[0] or not fields[1]:
                    raise ValueError
                power = [float(field) for field in fields[2:]]
                if not all(math.isfinite(value) for value in power):
                    raise ValueError
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse: {line.rstrip()[:100]}") from None
            if abs(sum(power[:3]) - power[3]) > 1e-12 + 1e-6 * abs(power[3]):
                raise InputError(f"{path}:{number}: total is not the sum of its parts: {line.rstrip()[:100]}")
            if fields[0] in rows:
                raise InputError(f"{path}:{number}: {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], power[3] * 1e3)
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


PLACED = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", re.S)


def read_def(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    design = None
    scale = None
    die = None
    placed = {}
    unplaced = set()
    inside = False
    ended = False
    statement = ""
    with path.open() as layout:
        for line in layout:
            if not inside:
                words = line.split()
                if words[:1] == ["DESIGN"] and len(words) > 1:
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    scale = float(words[3])
                elif words[:1] == ["DIEAREA"]:
                    die = [float(value) for value in re.findall(r"-?\d+", line)]
                elif words[:1] == ["COMPONENTS"]:
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                ended = True
                break
            statement += line
            if ";" not in line:
                continue
            found = PLACED.match(statement.strip())
            if found:
                name, master, x, y, orient = found.groups()
                placed[name.replace("\\", "")] = (master, int(x), int(y), orient)
            else:
                head = statement.split()
                if len(head) > 1:
                    unplaced.add(head[1].replace("\\", ""))
            statement = ""
    if scale is None or die is None or len(die) != 4:
        raise InputError(f"{path}: no UNITS or no rectangular DIEAREA")
    if not ended:
        raise InputError(f"{path}: no COMPONENTS section, or one cut short")
    die = [value / scale for value in die]
    placed = {name: (master, x / scale, y / scale, orient) for name, (master, x, y, orient) in placed.items()}
    return design, die, placed, unplaced


def block_power(text):
    if re.fullmatch(r"\d+(\.\d*)?", text):
        return float(text), "given"
    path = pathlib.Path(text)
    rows = read_table(path)
    return sum(power for _, power in rows.values()), f"sum of {path}"


def colours(values):
    stops = numpy.array([stop for stop, _ in SCALE])
    table = numpy.array([colour for _, colour in SCALE], dtype=float)
    values = numpy.clip(values, 0.0, 1.0)
    return numpy.stack([numpy.interp(values, stops, table[:, channel]) for channel in range(3)],
                       axis=-1).astype(numpy.uint8)


def text_mask(text, rotate=False):
    """Dots of a line of text, rows from the top."""
    mask = numpy.zeros((8, 6 * len(text)))
    for position, character in enumerate(text):
        glyph = GLYPHS.get(character, GLYPHS["?"]).ljust(16, "0")
        for row in range(8):
            bits = int(glyph[2 * row:2 * row + 2], 16)
            for column in range(5):
                if bits & (0x10 >> column):
                    mask[row, 6 * position + column] = 1.0
    mask = numpy.kron(mask[:, :-1], numpy.ones((TEXT_ZOOM, TEXT_ZOOM)))
    return numpy.rot90(mask) if rotate else mask


def paint_text(image, text, left, top, colour=INK, rotate=False):
    mask = text_mask(text, rotate)
    rows, columns = mask.shape
    top, left = int(round(top)), int(round(left))
    bottom, right = min(image.shape[0], top + rows), min(image.shape[1], left + columns)
    if top < 0 or left < 0 or bottom <= top or right <= left:
        return
    mask = mask[:bottom - top, :right - left] > 0
    image[top:bottom, left:right][mask] = colour


def text_size(text):
    return (6 * len(text) - 1) * TEXT_ZOOM, 8 * TEXT_ZOOM


def write_png(path, image):
    rows, columns, _ = image.shape
    data = image.astype(numpy.int16)
    lines = []
    previous = numpy.zeros_like(data[0])
    for row in data:
        # per-row filter by the usual smallest-sum rule; the bins repeat, so most rows go as "up"
        left = numpy.zeros_like(row)
        left[1:] = row[:-1]
        candidates = [(0, row), (1, row - left), (2, row - previous)]
        kind, filtered = min(candidates, key=lambda item: int(numpy.abs((item[1] + 128) % 256 - 128).sum()))
        lines.append(bytes([kind]) + (filtered % 256).astype(numpy.uint8).tobytes())
        previous = row

    def chunk(tag, payload):
        return (struct.pack(">I", len(payload)) + tag + payload
                + struct.pack(">I", zlib.crc32(tag + payload) & 0xffffffff))

    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)))
        picture.write(chunk(b"IDAT", zlib.compress(b"".join(lines), 9)))
        picture.write(chunk(b"IEND", b""))


def power_label(power_mw):
    return f"{power_mw:.1f} mW" if power_mw >= 10 else f"{power_mw:.2f} mW"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", type=pathlib.Path, help="sign-off's power/instances.tsv of the level")
    parser.add_argument("layout", type=pathlib.Path, help="routed DEF of the level")
    parser.add_argument("picture", type=pathlib.Path, help="PNG to write")
    parser.add_argument("--max", type=float, required=True, metavar="MW_PER_MM2",
                        help="density at the top of the colour scale, in mW/mm2")
    parser.add_argument("--lef", type=pathlib.Path, action="append", default=[],
                        help="further LEF, for a hardened block in the level")
    parser.add_argument("--block", action="append", default=[], metavar="INSTANCE=TABLE|MW",
                        help="power of a hardened block from its own run, as its table or a figure in mW")
    parser.add_argument("--bin", type=float, default=1.0, metavar="UM", help="grid pitch")
    parser.add_argument("--title", help="title line, the DEF's design name by default")
    arguments = parser.parse_args()
    try:
        draw(arguments)
    except InputError as error:
        print(f"power_picture: {error}", file=sys.stderr)
        return 1
    return 0


def draw(arguments):
    if not arguments.max > 0 or not arguments.bin > 0:
        raise InputError("--max and --bin must be positive")
    for path in (arguments.table, arguments.layout):
        if not path.is_file():
            raise InputError(f"{path}: missing")
    macros = read_lefs([PLATFORM / "lef" / name for name in CELL_LEFS] + arguments.lef)
    table = read_table(arguments.table)
    design, die, placed, unplaced = read_def(arguments.layout)

    # table against layout
    powered = {name: row for name, row in table.items() if not row[0].startswith(UNPOWERED)}
    missing = [name for name in powered if name not in placed]
    if missing:
        where = "listed unplaced in" if missing[0] in unplaced else "not in"
        raise InputError(f"{len(missing)} instances of the table are not placed by the DEF, "
                         f"e.g. {missing[0]} ({where} {arguments.layout})")
    changed = [name for name, (cell, _) in powered.items() if placed[name][0] != cell]
    if changed:
        name = changed[0]
        raise InputError(f"{len(changed)} instances have another cell in the DEF than in the table, "
                         f"e.g. {name}: {placed[name][0]} against {table[name][0]}")
    # A table cut short at a line end still parses, so every powered cell of the DEF must have its line.
    unlisted = [name for name, (master, *_) in placed.items()
                if name not in table and not master.startswith(UNPOWERED)]
    if unlisted:
        raise InputError(f"{len(unlisted)} placed instances have no line in the table, e.g. {unlisted[0]}")
    unknown = sorted({cell for cell, _ in powered.values() if macros.get(cell, {}).get("size") is None})
    if unknown:
        raise InputError(f"no LEF size for {', '.join(unknown[:5])}")

    blocks = {}
    for item in arguments.block:
        instance, _, source = item.partition("=")
        if instance not in powered or not source:
            raise InputError(f"--block {item}: must be INSTANCE=TABLE|MW with an instance of the table")
        if not (macros[powered[instance][0]]["class"] or "").startswith("BLOCK"):
            raise InputError(f"--block {item}: {instance} is not a macro")
        blocks[instance] = block_power(source)

    # boxes in um
    lefts, bottoms, widths, heights, powers = [], [], [], [], []
    macro_boxes = []
    for name, (cell, power_mw) in powered.items():
        _, x, y, orient = placed[name]
        width, height = macros[cell]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if (macros[cell]["class"] or "").startswith("BLOCK"):
            shown = blocks[name][0] if name in blocks else power_mw
            macro_boxes.append((name, cell, x, y, width, height, power_mw, shown))
            continue
        lefts.append(x)
        bottoms.append(y)
        widths.append(width)
        heights.append(height)
        powers.append(power_mw)
    lefts = numpy.array(lefts)
    bottoms = numpy.array(bottoms)
    widths = numpy.array(widths)
    heights = numpy.array(heights)
    powers = numpy.array(powers)

    # grid
    die_left, die_bottom, die_right, die_top = die
    columns = max(1, int(round((die_right - die_left) / arguments.bin)))
    rows = max(1, int(round((die_top - die_bottom) / arguments.bin)))
    pitch_x = (die_right - die_left) / columns
    pitch_y = (die_top - die_bottom) / rows
    grid = numpy.zeros((rows, columns))
    density = powers / (widths * heights)
    first_x = numpy.floor((lefts - die_left) / pitch_x).astype(int)
    first_y = numpy.floor((bottoms - die_bottom) / pitch_y).astype(int)
    span_x = int(numpy.ceil(widths.max() / pitch_x)) + 1 if len(widths) else 0
    span_y = int(numpy.ceil(heights.max() / pitch_y)) + 1 if len(heights) else 0
    for step_x in range(span_x):
        column = first_x + step_x
        overlap_x = (numpy.minimum(lefts + widths, die_left + (column + 1) * pitch_x)
                     - numpy.maximum(lefts, die_left + column * pitch_x)).clip(0)
        for step_y in range(span_y):
            row = first_y + step_y
            overlap_y = (numpy.minimum(bottoms + heights, die_bottom + (row + 1) * pitch_y)
                         - numpy.maximum(bottoms, die_bottom + row * pitch_y)).clip(0)
            share = density * overlap_x * overlap_y
            keep = (share > 0) & (column >= 0) & (column < columns) & (row >= 0) & (row < rows)
            numpy.add.at(grid, (row[keep], column[keep]), share[keep])
    cell_mw = float(powers.sum())
    if abs(grid.sum() - cell_mw) > 1e-6 + 1e-4 * cell_mw:
        raise InputError(f"the grid holds {grid.sum():.4f} mW of the cells' {cell_mw:.4f} mW, "
                         "so some cells stand outside the die")
    bin_mm2 = pitch_x * pitch_y * 1e-6
    grid_density = grid / bin_mm2

    # figures
    total_mw = sum(power for _, power in table.values())
    macro_mw = sum(box[6] for box in macro_boxes)
    peak = numpy.unravel_index(numpy.argmax(grid_density), grid_density.shape)
    peak_density = float(grid_density[peak])
    hottest = int(math.ceil(0.1 * rows * columns))
    hottest_mw = float(numpy.sort(grid.ravel())[::-1][:hottest].sum())
    over = int((grid_density > arguments.max).sum())
    upper = float(numpy.percentile(grid_density[grid_density > 0], 99)) if cell_mw > 0 else 0.0
    level = arguments.title or design or arguments.layout.stem
    print(f"power_picture: {level}: {len(powered)} powered instances, {len(macro_boxes)} macros, "
          f"grid {columns} x {rows} of {pitch_x:.3f} x {pitch_y:.3f} um")
    print(f"power_picture: level total {total_mw:.3f} mW in the table, {cell_mw:.3f} mW in cells "
          f"and {macro_mw:.3f} mW in macros")
    for instance, (value, source) in blocks.items():
        print(f"power_picture: {instance} drawn with {value:.3f} mW from its own run ({source}) in place of "
              f"its {table[instance][1]:.3f} mW line, level with it {total_mw - table[instance][1] + value:.3f} mW")
    print(f"power_picture: peak bin {peak_density:.0f} mW/mm2 at ({die_left + (peak[1] + 0.5) * pitch_x:.1f}, "
          f"{die_bottom + (peak[0] + 0.5) * pitch_y:.1f}) um, average over the die "
          f"{cell_mw / ((die_right - die_left) * (die_top - die_bottom) * 1e-6):.0f} mW/mm2 (cells only)")
    print(f"power_picture: the hottest 10% of the die's area ({hottest} bins) holds {hottest_mw:.3f} mW, "
          f"{100 * hottest_mw / cell_mw if cell_mw else 0:.1f}% of the cells' power "
          f"and {100 * hottest_mw / total_mw if total_mw else 0:.1f}% of the table's total")
    print(f"power_picture: 99% of the bins with cells are below {upper:.0f} mW/mm2, "
          f"{over} bins above the scale's {arguments.max:g} mW/mm2")

    # layout of the picture
    zoom = max(1, (LONG_SIDE - 2 * MARGIN) // max(rows, columns))
    title_height = TEXT_PX + 10
    bar_height = 12
    # a block drawn from its own run's table lacks the every-cycle memory figures that sign-off adds outside it
    from_table = [name for name, (_, source) in blocks.items() if source != "given"]
    legend_height = TEXT_PX + bar_height + (3 + bool(from_table)) * (TEXT_PX + 6) + 8
    map_left = MARGIN
    map_top = MARGIN + title_height
    width = columns * zoom + 2 * MARGIN
    height = map_top + rows * zoom + legend_height + MARGIN
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    # density map, north up
    heat = colours(grid_density[::-1] / arguments.max)
    heat = numpy.repeat(numpy.repeat(heat, zoom, axis=0), zoom, axis=1)
    image[map_top:map_top + rows * zoom, map_left:map_left + columns * zoom] = heat

    def to_pixel(x, y):
        return (map_left + (x - die_left) / pitch_x * zoom, map_top + (die_top - y) / pitch_y * zoom)

    # macros with their own power
    for name, cell, x, y, box_width, box_height, _, shown in macro_boxes:
        left, top = to_pixel(x, y + box_height)
        right, bottom = to_pixel(x + box_width, y)
        left, top, right, bottom = (int(round(value)) for value in (left, top, right, bottom))
        image[top:bottom, left:right] = MACRO_FILL
        for edge in (image[top:top + 2, left:right], image[bottom - 2:bottom, left:right],
                     image[top:bottom, left:left + 2], image[top:bottom, right - 2:right]):
            edge[...] = MACRO_EDGE
        label = power_label(shown)
        if not cell.startswith("fakeram"):
            label = f"{cell} {label}" + (", own run" if name in blocks else "")
        label_width, label_height = text_size(label)
        if label_width > right - left - 6 and bottom - top > right - left:
            paint_text(image, label, (left + right - label_height) / 2, (top + bottom - label_width) / 2,
                       rotate=True)
        else:
            paint_text(image, label, (left + right - label_width) / 2, (top + bottom - label_height) / 2)

    # die outline
    image[map_top - 1, map_left - 1:map_left + columns * zoom + 1] = INK
    image[map_top + rows * zoom, map_left - 1:map_left + columns * zoom + 1] = INK
    image[map_top - 1:map_top + rows * zoom + 1, map_left - 1] = INK
    image[map_top - 1:map_top + rows * zoom + 1, map_left + columns * zoom] = INK

    # title
    title = f"{level}: {total_mw:.2f} mW in the table"
    paint_text(image, title, MARGIN, MARGIN)

    # colour bar with its scale
    bar_top = map_top + rows * zoom + TEXT_PX
    bar_left = MARGIN + 4
    bar_width = min(columns * zoom * 2 // 5, 260)
    ramp = colours(numpy.linspace(0, 1, bar_width))
    image[bar_top:bar_top + bar_height, bar_left:bar_left + bar_width] = ramp[None, :, :]
    image[bar_top - 1, bar_left - 1:bar_left + bar_width + 1] = INK
    image[bar_top + bar_height, bar_left - 1:bar_left + bar_width + 1] = INK
    image[bar_top - 1:bar_top + bar_height + 1, bar_left - 1] = INK
    image[bar_top - 1:bar_top + bar_height + 1, bar_left + bar_width] = INK
    for part in range(5):
        value = arguments.max * part / 4
        tick = bar_left + int(round(part * (bar_width - 1) / 4))
        image[bar_top + bar_height:bar_top + bar_height + 4, tick] = INK
        label = f"{value:g}" + ("+" if part == 4 else "")
        label_width, _ = text_size(label)
        paint_text(image, label, tick - label_width / 2, bar_top + bar_height + 5)
    paint_text(image, f"mW/mm2, cells in {pitch_x:.2f} x {pitch_y:.2f} um bins", bar_left + bar_width + 40,
               bar_top)
    paint_text(image, "blue-grey: macro with its own mW, left out of the density", MARGIN,
               bar_top + bar_height + TEXT_PX + 10)
    paint_text(image, f"peak bin {peak_density:.0f} mW/mm2, hottest 10% of the die: "
               f"{100 * hottest_mw / cell_mw if cell_mw else 0:.0f}% of cell power", MARGIN,
               bar_top + bar_height + 2 * TEXT_PX + 16)
    if from_table:
        paint_text(image, "own run: its table, without its every-cycle memory figures", MARGIN,
                   bar_top + bar_height + 3 * TEXT_PX + 22)

    arguments.picture.parent.mkdir(parents=True, exist_ok=True)
    write_png(arguments.picture, image)
    print(f"power_picture: wrote {arguments.picture} ({width} x {height} px, "
          f"{arguments.picture.stat().st_size // 1024} kB)")


if __name__ == "__main__":
    sys.exit(main())
