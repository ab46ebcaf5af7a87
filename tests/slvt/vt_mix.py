#!/usr/bin/env python3
"""SLVT share of instances and utilization of each placed level, from its DEF."""
# Seen to fail on a copy of kv_core's DEF with every RVT cell renamed to SLVT (runs/checks.rst).
import argparse
import re
import sys

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        with open(path) as lef:
            text = lef.read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)), "CLASS BLOCK" in body)
    return sizes


def read_def(path, sizes):
    with open(path) as def_file:
        text = def_file.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise ValueError(f"{path}: no rows")
    site_height = {site: sizes[site][1] if site in sizes else 0.27 for site, *_ in rows}
    x0 = min(int(r[1]) for r in rows) / units
    y0 = min(int(r[2]) for r in rows) / units
    x1 = max((int(r[1]) + int(r[3]) * int(r[5])) / units for r in rows)
    y1 = max(int(r[2]) / units + site_height[r[0]] * int(r[4]) for r in rows)
    core = (x1 - x0) * (y1 - y0)

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    counts = {"R": 0, "L": 0, "SL": 0}
    cell_area = 0.0
    macro_area = 0.0
    physical = 0
    missing = set()
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section, re.M):
        if master not in sizes:
            missing.add(master)
            continue
        width, height, block = sizes[master]
        if block:
            macro_area += width * height
            continue
        # Fillers only close the gaps of a routed row, so they count neither as cells nor as area.
        if master.startswith("FILLER"):
            physical += 1
            continue
        cell_area += width * height
        if master.startswith(PHYSICAL):
            physical += 1
            continue
        threshold = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if threshold is None:
            missing.add(master)
            continue
        counts[threshold.group(1)] += 1
    if missing:
        raise ValueError(f"{path}: no size or threshold for {sorted(missing)[:5]}")
    return counts, physical, cell_area, macro_area, core


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--max-share", type=float, required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("defs", nargs="+")
    arguments = parser.parse_args()

    try:
        sizes = macro_sizes(arguments.lef)
        levels = [(path, *read_def(path, sizes)) for path in arguments.defs]
    except (OSError, ValueError, AttributeError) as error:
        print(error)
        print("check-slvt: FAIL (a DEF or LEF could not be read)")
        return 1

    failed = False
    total = {"R": 0, "L": 0, "SL": 0}
    print(f"{'level':36} {'cells':>7} {'RVT':>7} {'LVT':>7} {'SLVT':>7} {'SLVT %':>7} {'util %':>7} {'rows %':>7}")
    for path, counts, physical, cell_area, macro_area, core in levels:
        cells = sum(counts.values())
        share = counts["SL"] / cells if cells else 1.0
        utilization = (cell_area + macro_area) / core
        density = cell_area / (core - macro_area)
        for key in total:
            total[key] += counts[key]
        failed |= share > arguments.max_share or not 0.0 < utilization <= 1.0
        print(f"{path:36} {cells:7} {counts['R']:7} {counts['L']:7} {counts['SL']:7} {100 * share:7.1f} "
              f"{100 * utilization:7.1f} {100 * density:7.1f}")
    cells = sum(total.values())
    share = total["SL"] / cells
    failed |= share > arguments.max_share
    print(f"{'both levels':36} {cells:7} {total['R']:7} {total['L']:7} {total['SL']:7} {100 * share:7.1f}")
    print("util: cells and macros over the core; rows: cells over the core less the macros; "
          f"taps and other physical cells are not counted as instances, and fillers not as area either")
    verdict = "FAIL" if failed else "PASS"
    print(f"check-slvt: {verdict} (SLVT {100 * share:.1f}% of {cells} instances, limit {100 * arguments.max_share:.0f}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
