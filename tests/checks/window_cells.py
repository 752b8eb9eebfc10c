#!/usr/bin/env python3
"""Decap and spare cells in given DRC windows"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--summary", required=True, help="coverage summary of tests/checks/drc_coverage.py")
    args = parser.parse_args()

    # Read the die grid and the unchecked windows from the summary
    summary = open(args.summary).read()
    grid = re.search(r"Die ([0-9.]+) x ([0-9.]+) um, (\d+) x (\d+) = \d+ windows", summary)
    unchecked = re.search(r"^Unchecked: (.*)$", summary, re.M)
    if not grid or not unchecked:
        sys.exit("WINDOWS FAIL %s gives no die grid or no unchecked windows" % args.summary)
    width, height, columns, rows = float(grid[1]), float(grid[2]), int(grid[3]), int(grid[4])
    windows = set() if unchecked[1].strip() == "none" else {int(n) for n in unchecked[1].split()}

    # Count the components whose origin lies in an unchecked window
    text = open(args.def_path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not body:
        sys.exit("WINDOWS FAIL %s has no units or components" % args.def_path)
    scale = float(units[1])
    counts = {"decap": [0, 0], "spare": [0, 0]}
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for match in pattern.finditer(body[1]):
        name, master, x, y = match[1], match[2], int(match[3]) / scale, int(match[4]) / scale
        kind = "decap" if master.startswith("DECAP") else "spare" if name.startswith("spare_") else None
        if kind is None:
            continue
        column = min(columns - 1, int(x / (width / columns)))
        row = min(rows - 1, int(y / (height / rows)))
        counts[kind][1] += 1
        if row * columns + column in windows:
            counts[kind][0] += 1
    for kind, (inside, total) in counts.items():
        if total == 0:
            sys.exit("WINDOWS FAIL no %s cells in %s" % (kind, args.def_path))
        print("WINDOWS %s cells in the %d unchecked windows: %d of %d" % (kind, len(windows), inside, total))


if __name__ == "__main__":
    main()
