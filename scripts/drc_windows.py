#!/usr/bin/env python3
"""Coverage of a die's DRC windows by sign-off's drc draws, from the window clips each draw wrote."""
import argparse
import csv
import json
import math
import pathlib
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0
DRAWN = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


class Unreadable(Exception):
    pass


class Grid:
    """The die cut into ceil(size / 10 um) equal columns and rows, as the deck counts its windows."""

    def __init__(self, die):
        self.die = die
        self.columns = max(1, math.ceil(die.width() / WINDOW_UM - 1e-6))
        self.rows = max(1, math.ceil(die.height() / WINDOW_UM - 1e-6))
        self.width = die.width() / self.columns
        self.height = die.height() / self.rows

    def __len__(self):
        return self.columns * self.rows

    def box(self, column, row):
        left = self.die.left + column * self.width
        bottom = self.die.bottom + row * self.height
        return db.DBox(left, bottom, left + self.width, bottom + self.height)

    def windows(self):
        return [(column, row) for row in range(self.rows) for column in range(self.columns)]


def die_area(def_path):
    text = pathlib.Path(def_path).read_text(errors="replace")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    area = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not units or not area:
        raise Unreadable(f"{def_path}: no UNITS or DIEAREA")
    scale = int(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return db.DBox(min(xs), min(ys), max(xs), max(ys))


# Placing a clip
# A clip holds each shape that comes within about 0.6 um of its window, whole, so wires, straps and the die
# outline run far past it, and a cell or black box that touches it comes in with all its shapes. The clip's
# window is the one that nearly every shape comes within 1 um of. Each shape votes for every window it reaches,
# summed over the grid with a difference table.
MARGIN_UM = 1.0
SHARE = 0.95


def place(path, grid):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Unreadable(f"{path}: {error}") from None
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f"{path}: {len(tops)} top cells, expected one")
    top = tops[0]

    votes = [[0] * (grid.columns + 1) for _ in range(grid.rows + 1)]
    shapes = 0
    for layer in layout.layer_indexes():
        shape = top.begin_shapes_rec(layer)
        while not shape.at_end():
            box = shape.shape().dbbox().transformed(shape.dtrans())
            shape.next()
            if box.empty():
                continue
            shapes += 1
            first_column = max(0, math.floor((box.left - MARGIN_UM - grid.die.left) / grid.width))
            last_column = min(grid.columns - 1, math.floor((box.right + MARGIN_UM - grid.die.left) / grid.width))
            first_row = max(0, math.floor((box.bottom - MARGIN_UM - grid.die.bottom) / grid.height))
            last_row = min(grid.rows - 1, math.floor((box.top + MARGIN_UM - grid.die.bottom) / grid.height))
            if first_column > last_column or first_row > last_row:
                continue
            votes[first_row][first_column] += 1
            votes[first_row][last_column + 1] -= 1
            votes[last_row + 1][first_column] -= 1
            votes[last_row + 1][last_column + 1] += 1
    if shapes == 0:
        raise Unreadable(f"{path}: no shapes")

    counts = {}
    for row in range(grid.rows):
        for column in range(grid.columns):
            if row:
                votes[row][column] += votes[row - 1][column]
            if column:
                votes[row][column] += votes[row][column - 1]
            if row and column:
                votes[row][column] -= votes[row - 1][column - 1]
            counts[(column, row)] = votes[row][column]
    ranked = sorted(counts, key=counts.get, reverse=True)
    best, second = (counts[window] / shapes for window in ranked[:2]) if len(ranked) > 1 else (1.0, 0.0)
    if best < SHARE:
        raise Unreadable(f"{path}: no window is within {MARGIN_UM} um of {SHARE:.0%} of its {shapes} shapes "
                         f"(best {ranked[0]} with {best:.1%})")
    if second >= SHARE:
        raise Unreadable(f"{path}: windows {ranked[0]} and {ranked[1]} both fit its shapes")
    return ranked[0]


# Reading a draw
def run_folder(folder):
    folder = pathlib.Path(folder)
    if folder.name == "drc" and (folder.parent / "report.json").exists():
        folder = folder.parent
    return folder


def read_report(folder):
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
        check = report["checks"]["drc"]
    except (OSError, ValueError, KeyError) as error:
        raise Unreadable(f"{path}: no finished drc check ({error.__class__.__name__}: {error})") from None
    figures = report.get("figures", {})
    failed = [item["name"] for item in check.get("items", []) if item.get("status") != "pass"]
    counted = None
    for note in check.get("notes", []):
        match = DRAWN.search(note)
        if match:
            counted = (int(match.group(1)), int(match.group(2)))
    return {
        "status": check.get("status", "?"),
        "seconds": check.get("seconds"),
        "violations": figures.get("drc_violations"),
        "stock": figures.get("drc_stock_markers"),
        "failed": failed,
        "counted": counted,
    }


def read_draw(label, folder, def_path):
    folder = run_folder(folder)
    report = read_report(folder)
    die = die_area(def_path or folder / "layout" / "final.def")
    grid = Grid(die)

    clips = sorted((folder / "drc").glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem) or 0))
    if not clips:
        raise Unreadable(f"{folder / 'drc'}: no window clips")
    windows = {}
    for clip in clips:
        window = place(clip, grid)
        if window in windows:
            raise Unreadable(f"{clip.name} and {windows[window].name} both fall in window {window}")
        windows[window] = clip

    # The deck's own count must agree with the grid and the clips, or the grid is not the deck's.
    if report["counted"]:
        drawn, total = report["counted"]
        if total != len(grid):
            raise Unreadable(f"{folder}: the deck counts {total} windows, the die's grid has {len(grid)}")
        if drawn != len(windows):
            raise Unreadable(f"{folder}: the deck ran on {drawn} windows, {len(windows)} clips were found")
    elif len(windows) != len(grid):
        raise Unreadable(f"{folder}: {len(windows)} clips and no count from the deck for a die of {len(grid)}")

    return {"label": label, "folder": folder, "grid": grid, "windows": set(windows), **report}


# Printing
def spans(numbers):
    numbers = sorted(numbers)
    groups = []
    start = previous = numbers[0]
    for number in numbers[1:] + [None]:
        if number is not None and number == previous + 1:
            previous = number
            continue
        groups.append(f"{start}" if start == previous else f"{start}-{previous}")
        if number is not None:
            start = previous = number
    return ", ".join(groups)


def verdict(draw):
    text = f"drc {draw['status']}, {draw['violations']} violations"
    if draw["stock"] is not None:
        text += f" ({draw['stock']} stock markers not judged)"
    if draw["failed"]:
        text += f", failing items: {' '.join(draw['failed'])}"
    if draw["seconds"] is not None:
        text += f", {draw['seconds']:.0f} s"
    return text


def write_csv(path, grid, draws):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["column", "row", "left_um", "bottom_um", "right_um", "top_um"]
                        + [draw["label"] for draw in draws] + ["draws"])
        for column, row in grid.windows():
            box = grid.box(column, row)
            marks = [int((column, row) in draw["windows"]) for draw in draws]
            writer.writerow([column, row] + [f"{value:.3f}" for value in (box.left, box.bottom, box.right, box.top)]
                            + marks + [sum(marks)])


def main():
    parser = argparse.ArgumentParser(description="Coverage of a die's DRC windows by sign-off's drc draws.")
    parser.add_argument("draws", nargs="+", metavar="LABEL=FOLDER",
                        help="the --out folder of a drc draw, oldest first, all of one die")
    parser.add_argument("--def", dest="def_path", help="DEF giving DIEAREA (default: each draw's layout/final.def)")
    parser.add_argument("--csv", help="write one row a window, with a column a draw")
    parser.add_argument("--nets", help="file of rerouted nets: the windows their wire crosses must all be drawn")
    parser.add_argument("--layout", help="the DEF whose wiring of --nets is read")
    parser.add_argument("--start", help="a DEF before the change: only the wiring of --nets that differs from it counts")
    arguments = parser.parse_args()
    if bool(arguments.nets) != bool(arguments.layout):
        parser.error("--nets and --layout go together")

    draws = []
    try:
        for argument in arguments.draws:
            label, separator, folder = argument.partition("=")
            if not separator:
                label, folder = pathlib.Path(argument).name, argument
            draws.append(read_draw(label, folder, arguments.def_path))
    except (Unreadable, OSError) as error:
        print(f"drc_windows: {error}", file=sys.stderr)
        return 1

    grid = draws[0]["grid"]
    for draw in draws[1:]:
        if draw["grid"].die != grid.die:
            print(f"drc_windows: {draw['label']} is of die {draw['grid'].die}, {draws[0]['label']} of {grid.die}",
                  file=sys.stderr)
            return 1

    print(f"die {grid.die.width():.2f} x {grid.die.height():.2f} um: {grid.columns} columns by {grid.rows} rows "
          f"of {grid.width:.3f} x {grid.height:.3f} um, {len(grid)} windows (column,row from the lower left)")
    covered = set()
    for draw in draws:
        new = draw["windows"] - covered
        covered |= draw["windows"]
        print(f"{draw['label']}: {len(draw['windows'])} windows, {len(new)} new, {len(covered)} of {len(grid)} "
              f"covered ({100 * len(covered) / len(grid):.1f}%); {verdict(draw)}")

    print("\ndraws a window was in (. never, + over 9):")
    for row in reversed(range(grid.rows)):
        counts = [sum((column, row) in draw["windows"] for draw in draws) for column in range(grid.columns)]
        print(f"{row:3d} " + "".join("." if count == 0 else "+" if count > 9 else str(count) for count in counts))
    print("    " + "".join(str(column % 10) for column in range(grid.columns)))

    missing = [window for window in grid.windows() if window not in covered]
    print(f"\nnever drawn: {len(missing)} of {len(grid)} windows")
    for row in reversed(range(grid.rows)):
        columns = [column for column, row_of in missing if row_of == row]
        if columns:
            bottom = grid.die.bottom + row * grid.height
            print(f"  row {row} (y {bottom:.2f} to {bottom + grid.height:.2f} um): columns {spans(columns)}")

    if arguments.csv:
        write_csv(arguments.csv, grid, draws)
        print(f"\ncoverage written to {arguments.csv}")

    if arguments.nets:
        try:
            names = pathlib.Path(arguments.nets).read_text().split()
            needed = crossed_windows(arguments.layout, names, grid, arguments.start)
        except (Unreadable, OSError) as error:
            print(f"drc_windows: {error}", file=sys.stderr)
            return 1
        undrawn = sorted(needed - covered)
        kind = "changed wiring of the" if arguments.start else "wiring of the"
        print(f"\nwindows crossed by the {kind} {len(names)} rerouted nets: "
              f"{len(needed)}, drawn {len(needed) - len(undrawn)}")
        for column, row in sorted(needed, key=lambda window: (window[1], window[0])):
            box = grid.box(column, row)
            draws_in = [draw["label"] for draw in draws if (column, row) in draw["windows"]]
            print(f"  window {column},{row} (x {box.left:.2f} to {box.right:.2f}, y {box.bottom:.2f} to "
                  f"{box.top:.2f} um): {', '.join(draws_in) if draws_in else 'never drawn'}")
        if undrawn:
            print(f"drc_windows: FAIL: {len(undrawn)} windows crossed by rerouted nets never drawn")
            return 1
        print("drc_windows: PASS: every window crossed by a rerouted net was drawn")
    return 0


def net_parts(def_path, names, missing_ok=False):
    """Each named net's wiring statements in a DEF, as normalised text."""
    text = pathlib.Path(def_path).read_text(errors="replace")
    scale = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        raise Unreadable(f"{def_path}: no NETS section")
    entries = {}
    for entry in re.split(r"(?m)^(?=\s*- )", nets.group(1)):
        if entry.strip():
            entries[entry.split()[1]] = entry
    parts = {}
    for name in names:
        if name not in entries:
            if missing_ok:
                parts[name] = []
                continue
            raise Unreadable(f"{def_path}: net {name} is missing")
        route = entries[name].split("+ ROUTED", 1)[1] if "+ ROUTED" in entries[name] else ""
        parts[name] = [" ".join(re.sub(r"RECT\s*\([^)]*\)", "", part).replace(";", " ").split())
                       for part in re.split(r"\bNEW\b", route)]
    return scale, parts


def crossed_windows(def_path, names, grid, start_path=None):
    """Windows that the wiring of the named nets reaches, from their segments and vias in the DEF; with a start DEF,
    only the statements that one of the two has and the other has not."""
    scale, parts = net_parts(def_path, names)
    if not all(any(parts[name]) for name in names):
        raise Unreadable(f"{def_path}: a net of the list is unrouted")
    statements = [part for name in names for part in parts[name] if part]
    if start_path:
        _, before = net_parts(start_path, names, missing_ok=True)
        statements = []
        for name in names:
            old, new = set(before[name]), set(parts[name])
            statements += [part for part in (new - old) | (old - new) if part]
    windows = set()
    for part in statements:
        points = []
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", part):
            last_x, last_y = points[-1] if points else (None, None)
            points.append((last_x if x == "*" else int(x) / scale, last_y if y == "*" else int(y) / scale))
        if not points:
            raise Unreadable(f"{def_path}: unread wiring: {part.strip()[:60]}")
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        box = db.DBox(min(xs), min(ys), max(xs), max(ys))
        for column, row in grid.windows():
            if grid.box(column, row).touches(box):
                windows.add((column, row))
    return windows


if __name__ == "__main__":
    sys.exit(main())
