#!/usr/bin/env python3
"""Which 10 um windows of the die each DRC run of sign-off checked, from the markers of each window's report.

Usage: drc_windows.py LABEL=DRC_FOLDER [LABEL=DRC_FOLDER ...]
Prints one line a run: its windows, those that no run before it drew, and the lower-left corners in um. A window
is placed by the median of its markers (stock blocks' markers lie in every window with cells); one without any
marker is counted apart.
"""
import pathlib
import re
import statistics
import sys

POINT = re.compile(r"(-?\d+(?:\.\d+)?),(-?\d+(?:\.\d+)?)")


def corners(folder):
    found = []
    empty = 0
    reports = sorted(pathlib.Path(folder).glob("window*.lyrdb"))
    if not reports:
        raise SystemExit(f"drc_windows: no window report in {folder}")
    for path in reports:
        points = [(float(x), float(y)) for value in re.findall(r"<value>([^<]*)</value>", path.read_text())
                  for x, y in POINT.findall(value)]
        if not points:
            empty += 1
            continue
        x = statistics.median(point[0] for point in points)
        y = statistics.median(point[1] for point in points)
        found.append((int(x // 10) * 10, int(y // 10) * 10))
    return found, empty


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    seen = set()
    for argument in sys.argv[1:]:
        label, _, folder = argument.partition("=")
        windows, empty = corners(folder)
        new = set(windows) - seen
        seen.update(windows)
        listed = " ".join(f"{x},{y}" for x, y in sorted(set(windows)))
        print(f"{label}: {len(set(windows))} windows placed, {empty} without markers, {len(new)} new, "
              f"{len(seen)} placed so far: {listed}")


if __name__ == "__main__":
    main()
