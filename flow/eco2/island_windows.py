#!/usr/bin/env python3
"""Counts the islands whose spare cells stand in the DRC windows that sign-off runs drew, from the squares that
flow/check/drc_windows.py listed for those runs.

usage: island_windows.py WINDOWS DEF ISLANDS
WINDOWS is the output of drc_windows.py; its first line gives the grid, the lines under each run its squares.
"""
import math
import re
import sys


def main():
    windows_file, def_file, islands_file = sys.argv[1:4]
    lines = open(windows_file).read().splitlines()
    grid = re.match(r"outline \((-?[\d.]+),(-?[\d.]+);(-?[\d.]+),(-?[\d.]+)\), (\d+) x (\d+) = \d+ squares", lines[0])
    if not grid:
        sys.exit(f"island_windows: {windows_file} does not start with the grid line")
    left, bottom, right, top = (float(value) for value in grid.groups()[:4])
    columns, rows = int(grid.group(5)), int(grid.group(6))
    width, height = (right - left) / columns, (top - bottom) / rows
    runs = {}
    name = None
    for line in lines[1:]:
        found = re.match(r"(\S+): (\d+) windows, (\d+) placed", line)
        if found:
            name = found.group(1)
            runs[name] = set()
        elif line.startswith("  ") and not line.startswith("  between") and name:
            runs[name] |= {tuple(int(v) for v in square.split(",")) for square in line.split()}
    if not runs:
        sys.exit(f"island_windows: {windows_file} lists no run")

    island_of = {}
    islands = 0
    for line in open(islands_file):
        words = line.split()
        if words[:1] == ["spare"]:
            island_of[words[1]] = int(words[4])
        elif words[:1] == ["island"]:
            islands += 1
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    squares = {}
    for found in re.finditer(r"-\s+(spare_\d+_\d+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body,
                             re.S):
        x, y = int(found.group(2)) / units, int(found.group(3)) / units
        square = (math.floor((x - left) / width), math.floor((y - bottom) / height))
        squares.setdefault(island_of[found.group(1)], set()).add(square)
    if len(squares) != islands:
        sys.exit(f"island_windows: {len(squares)} islands have placed spares, the report lists {islands}")
    union = set()
    for name, drawn in runs.items():
        union |= drawn
        hit = sorted(index for index, places in squares.items() if places & drawn)
        print(f"{name}: {len(drawn)} placed windows take spares of {len(hit)} of {islands} islands")
    hit = sorted(index for index, places in squares.items() if places & union)
    missed = sorted(set(squares) - set(hit))
    spare_squares = set().union(*squares.values())
    print(f"together: {len(union)} placed windows of {columns * rows}; spares of {len(hit)} of {islands} islands; "
          f"{len(spare_squares & union)} of the {len(spare_squares)} squares that hold spares")
    print("islands in no window: " + (" ".join(str(index) for index in missed) or "none"))


if __name__ == "__main__":
    main()
