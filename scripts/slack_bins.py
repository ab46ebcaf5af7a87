#!/usr/bin/env python3
"""Endpoints by setup slack for each unit, from the endpoint lists of scripts/timing_record.tcl.

Usage: slack_bins.py ENDPOINTS.csv [...]. Prints an RST table for each list: the unit, its endpoints in the bins
0 to 100 ps, 0 to -25, -25 to -50, -50 to -75 and below -75, and its worst slack.
"""
import csv
import sys

BINS = [(0, 100), (-25, 0), (-50, -25), (-75, -50), (float("-inf"), -75)]
HEAD = ["unit", "0..100", "-25..0", "-50..-25", "-75..-50", "< -75", "worst ps"]


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: slack_bins.py ENDPOINTS.csv [...]")
    for path in sys.argv[1:]:
        title = ""
        units = {}
        with open(path) as file:
            for row in csv.reader(file):
                if row[0].startswith("#"):
                    title = row[0].lstrip("# ")
                    continue
                if row[0] == "unit":
                    continue
                if len(row) != 4:
                    sys.exit(f"slack_bins: cannot parse {row} in {path}")
                unit = row[0].split("[")[0] if row[0].startswith(("u_core/g_", "u_core/rotate_slots")) else row[0]
                if "$" in unit:
                    unit = "u_core (own registers)" if unit.startswith("u_core/") else "top (own registers)"
                slack = float(row[2])
                entry = units.setdefault(unit, [0] * len(BINS) + [slack])
                for index, (low, high) in enumerate(BINS):
                    if low <= slack < high:
                        entry[index] += 1
                entry[-1] = min(entry[-1], slack)
        if not units:
            sys.exit(f"slack_bins: no endpoints in {path}")
        rows = [HEAD] + [[unit] + [str(n) for n in entry[:-1]] + [f"{entry[-1]:.1f}"]
                         for unit, entry in sorted(units.items(), key=lambda item: item[1][-1])]
        widths = [max(len(row[i]) for row in rows) for i in range(len(HEAD))]
        rule = " ".join("=" * w for w in widths)
        print(title)
        print()
        print(rule)
        for index, row in enumerate(rows):
            print(" ".join(cell.ljust(w) for cell, w in zip(row, widths)).rstrip())
            if index == 0:
                print(rule)
        print(rule)
        print()


if __name__ == "__main__":
    main()
