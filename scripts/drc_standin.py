#!/usr/bin/env python3
"""The ASAP7 platform's DRC deck, run on clips of named 10 um windows of a GDS that sign-off's drc draws never reach."""
import argparse
import concurrent.futures
import csv
import os
import pathlib
import re
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from drc_windows import Grid, Unreadable, die_area  # noqa: E402

PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
DECK = PLATFORM / "drc" / "asap7.lydrc"

# Each shape that comes within MARGIN_UM of the window is written whole and flat, so that no cut edge reads as a
# fault and a row-long via array brings only its cuts near the window. Only markers that touch the window itself
# are judged, because the margin lacks its own neighbours.
MARGIN_UM = 1.0

# The latch-up rule wants a tap within 30 um of every device, so tap cells are taken from that far.
TAP_REACH_UM = 31.0
TAP_CELL = re.compile(r"^TAPCELL_")

# Rules that the kit's own cells and the router's via shapes break in every block. Sign-off's passing draws of
# both levels show markers in exactly these and judges none of them. We count them, and fail on any other rule.
STOCK_RULES = {
    "GATE.S.1", "LIG.LISD.S.7", "LIG.S.4-5", "M1.S.2", "M4.S.3", "M4.S.4", "M4.S.5", "M5.S.5", "V0.S.1",
    "V2.M3.AUX.2", "V4.M5.AUX.2", "V5.M6.AUX.2", "V6.M7.AUX.2", "V7.M8.AUX.2",
}

# The deck's last rule before its optional grid section. A report without it is of a deck that stopped early.
LAST_RULE = "V9.AUX.1"


class Failed(Exception):
    pass


def rule_name(category):
    # One rule of the deck has a blank name and its name only in the text, and a few pass their name and text as
    # one string, so that the name comes out doubled.
    name = category.name().split(" : ", 1)[0].strip() or category.description.split(" : ", 1)[0].strip()
    half = len(name) // 2
    if len(name) % 2 == 0 and name[:half] == name[half:]:
        return name[:half]
    return name


# Clipping
def collect(layout, top, zone, tap_zone, clip):
    """Copy into clip, flat, every shape that touches zone, whole, and every tap cell that touches tap_zone."""
    for layer in layout.layer_indexes():
        shape = top.begin_shapes_rec_touching(layer, zone)
        while not shape.at_end():
            clip.shapes(layer).insert(shape.shape(), shape.trans())
            shape.next()

    # A tap that reaches into zone is in the clip already.
    instance = top.begin_instances_rec_touching(tap_zone)
    while not instance.at_end():
        child = instance.inst_cell()
        placed = instance.trans() * instance.inst_trans()
        if TAP_CELL.match(child.name) and not child.bbox().transformed(placed).touches(zone):
            clip.insert(db.CellInstArray(child.cell_index(), placed))
        instance.next()


def write_clip(layout, top, grid, window, path):
    column, row = window
    box = grid.box(column, row)
    zone = box.enlarged(MARGIN_UM, MARGIN_UM).to_itype(layout.dbu)
    tap_zone = box.enlarged(TAP_REACH_UM, TAP_REACH_UM).to_itype(layout.dbu)
    clip = layout.create_cell(f"{top.name}_c{column}_r{row}")
    try:
        collect(layout, top, zone, tap_zone, clip)
        options = db.SaveLayoutOptions()
        options.select_cell(clip.cell_index())
        layout.write(str(path), options)
        shapes = sum(clip.shapes(layer).size() for layer in layout.layer_indexes()) + clip.child_instances()
    finally:
        layout.delete_cell(clip.cell_index())
    return box, shapes


# Running the deck and reading its report
def run_deck(deck, clip, report, log):
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"in_gds={clip}", "-rd", f"report_file={report}"]
    started = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.time() - started
    if result.returncode != 0:
        raise Failed(f"{clip.name}: the deck exited with {result.returncode} (see {log})")
    if not report.exists() or report.stat().st_size == 0:
        raise Failed(f"{clip.name}: the deck wrote no report (see {log})")
    return seconds


def read_report(report, window_box):
    database = rdb.ReportDatabase("")
    try:
        database.load(str(report))
    except RuntimeError as error:
        raise Failed(f"{report}: unreadable ({error})") from None

    rules = {}
    for category in database.each_category():
        rules[category.rdb_id()] = rule_name(category)
    if LAST_RULE not in rules.values():
        raise Failed(f"{report}: {len(rules)} rules and no {LAST_RULE}, so the deck did not finish")
    missing = STOCK_RULES - set(rules.values())
    if missing:
        raise Failed(f"{report}: the deck did not run {' '.join(sorted(missing))}")

    judged, stock, outside = [], {}, 0
    for item in database.each_item():
        rule = rules.get(item.category_id())
        if rule is None:
            raise Failed(f"{report}: a marker of an unknown rule")
        boxes = [marker_box(value) for value in item.each_value()]
        boxes = [box for box in boxes if box is not None]
        if not boxes:
            raise Failed(f"{report}: a {rule} marker with no shape")
        box = boxes[0]
        for other in boxes[1:]:
            box += other
        if not box.touches(window_box):
            outside += 1
            continue
        if rule in STOCK_RULES:
            stock[rule] = stock.get(rule, 0) + 1
        else:
            judged.append((rule, box))
    return len(rules), judged, stock, outside


def marker_box(value):
    for test, get in (("is_box", "box"), ("is_polygon", "polygon"), ("is_edge", "edge"), ("is_edge_pair", "edge_pair"),
                      ("is_path", "path")):
        if getattr(value, test)():
            return getattr(value, get)().bbox()
    return None


# Choosing the windows
def windows_from(arguments, grid):
    chosen = []
    for text in arguments.window or []:
        column, row = (int(part) for part in text.split(","))
        chosen.append((column, row))
    if arguments.never_drawn:
        with open(arguments.never_drawn, newline="") as handle:
            for line in csv.DictReader(handle):
                if int(line["draws"]) == 0:
                    chosen.append((int(line["column"]), int(line["row"])))
    for column, row in chosen:
        if not (0 <= column < grid.columns and 0 <= row < grid.rows):
            raise Failed(f"window {column},{row} is outside the {grid.columns} by {grid.rows} grid")
    if not chosen:
        raise Failed("no windows named")
    return sorted(set(chosen), key=lambda window: (window[1], window[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="DEF giving DIEAREA, for the window grid")
    parser.add_argument("--window", action="append", metavar="COLUMN,ROW")
    parser.add_argument("--never-drawn", metavar="CSV", help="drc_windows.py --csv output; its windows with 0 draws")
    parser.add_argument("--deck", default=str(DECK))
    parser.add_argument("--work", required=True, help="folder for the clips, reports and logs")
    parser.add_argument("--jobs", type=int, default=1, help="deck runs at once")
    parser.add_argument("--list", action="store_true", help="print the windows and stop")
    arguments = parser.parse_args()

    work = pathlib.Path(arguments.work)
    deck = pathlib.Path(arguments.deck)
    failures = []
    try:
        if not deck.is_file():
            raise Failed(f"no deck at {deck}")
        grid = Grid(die_area(arguments.def_path))
        windows = windows_from(arguments, grid)
        print(f"{len(windows)} windows of {len(grid)} ({grid.columns} columns by {grid.rows} rows "
              f"of {grid.width:.3f} x {grid.height:.3f} um)")
        if arguments.list:
            for window in windows:
                print(f"  {window[0]},{window[1]} {grid.box(*window)}")
            return 0

        layout = db.Layout()
        layout.read(arguments.gds)
        tops = layout.top_cells()
        if len(tops) != 1:
            raise Failed(f"{arguments.gds}: {len(tops)} top cells, expected one")
        top = tops[0]
        if abs(top.dbbox().width() - grid.die.width()) > 0.01 or abs(top.dbbox().height() - grid.die.height()) > 0.01:
            raise Failed(f"{arguments.gds}: top cell {top.dbbox()} does not match the die {grid.die}")
        work.mkdir(parents=True, exist_ok=True)
    except (Failed, Unreadable, OSError) as error:
        print(f"drc_standin: {error}", file=sys.stderr)
        return 1

    # Clips are written one by one from the single copy of the layout, then the deck runs on them side by side.
    clips = {}
    for window in windows:
        name = f"c{window[0]}_r{window[1]}"
        clip = work / f"{name}.gds"
        try:
            box, shapes = write_clip(layout, top, grid, window, clip)
        except (Failed, RuntimeError, OSError) as error:
            failures.append(f"{name}: {error}")
            print(f"window {window[0]},{window[1]}: FAILED, {error}", flush=True)
            continue
        (work / f"{name}.lyrdb").unlink(missing_ok=True)
        clips[window] = (name, clip, box, shapes)

    def check(window):
        name, clip, box, shapes = clips[window]
        report = work / f"{name}.lyrdb"
        seconds = run_deck(deck, clip, report, work / f"{name}.log")
        return (seconds,) + read_report(report, box)

    totals = {}
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        futures = {pool.submit(check, window): window for window in clips}
        for future in concurrent.futures.as_completed(futures):
            column, row = window = futures[future]
            name, _, box, shapes = clips[window]
            try:
                seconds, count, judged, stock, outside = future.result()
            except (Failed, RuntimeError, OSError) as error:
                failures.append(f"{name}: {error}")
                print(f"window {column},{row}: FAILED, {error}", flush=True)
                continue
            for rule, number in stock.items():
                totals[rule] = totals.get(rule, 0) + number
            verdict = "pass" if not judged else "FAIL"
            print(f"window {column},{row} ({box.left:.2f},{box.bottom:.2f} to {box.right:.2f},{box.top:.2f} um): "
                  f"{verdict}, {len(judged)} violations, {sum(stock.values())} stock markers, "
                  f"{outside} markers outside, {shapes} shapes and cells, {count} rules, {seconds:.0f} s", flush=True)
            for rule, marker in judged[:20]:
                print(f"  {rule} at {marker.left:.3f},{marker.bottom:.3f} to {marker.right:.3f},{marker.top:.3f} um")
            if judged:
                failures.append(f"{name}: {len(judged)} violations")

    print("\nstock markers not judged: " + (", ".join(f"{rule} {totals[rule]}" for rule in sorted(totals)) or "none"))
    if failures:
        print(f"drc_standin: FAIL, {len(failures)} of {len(windows)} windows", file=sys.stderr)
        for failure in failures:
            print(f"  {failure}", file=sys.stderr)
        return 1
    print(f"drc_standin: PASS, {len(windows)} windows, 0 violations")
    return 0


if __name__ == "__main__":
    sys.exit(main())
