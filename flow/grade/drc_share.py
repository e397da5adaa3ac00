#!/usr/bin/env python3
"""The share of a level's die that a sign-off run's DRC draw took, from the window list that
flow/check/drc_windows.py writes for that run.

usage: drc_share.py LEVEL WINDOWS DEF

A grid square of the list belongs to the die where its centre lies inside the DEF's die area, so that the top's
notch is left out. The squares of the die that hold no placed window are unchecked by the draw. A window between
two squares, or without a via, is counted apart and places nothing.
"""
import re
import sys


def inside(x, y, points):
    crossings = 0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings += 1
    return crossings % 2 == 1


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.split("\n\n")[1])
    level, windows_file, def_file = sys.argv[1:]
    try:
        lines = open(windows_file).read().splitlines()
        text = open(def_file).read()
    except OSError as error:
        sys.exit(f"fault: {error}")

    grid = re.match(r"outline \((-?[\d.]+),(-?[\d.]+);(-?[\d.]+),(-?[\d.]+)\), (\d+) x (\d+) = \d+ squares$",
                    lines[0] if lines else "")
    runs = [found for found in map(re.compile(
        r"(\S+): (\d+) windows, (\d+) placed, \d+ of them also in \S+; (\d+) between squares, (\d+) without a via$")
        .match, lines) if found]
    together = [found for found in map(re.compile(r"together: (\d+) distinct placed windows of (\d+) ").match, lines)
                if found]
    if not grid or len(runs) != 1 or len(together) != 1:
        sys.exit(f"fault: {windows_file} is not the list of one run with its grid and closing count")
    left, bottom, right, top = (float(value) for value in grid.groups()[:4])
    columns, rows = int(grid.group(5)), int(grid.group(6))
    width, height = (right - left) / columns, (top - bottom) / rows
    drawn, placed, between, empty = (int(value) for value in runs[0].groups()[1:])

    taken = set()
    for line in lines[1:]:
        if line.startswith("  ") and not line.startswith("  between"):
            taken |= {tuple(int(value) for value in square.split(",")) for square in line.split()}
    if len(taken) != int(together[0].group(1)) or len(taken) != placed:
        sys.exit(f"fault: {windows_file} lists {len(taken)} squares, against {placed} placed windows and a closing "
                 f"count of {together[0].group(1)}")

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    area = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
    if not units or not area:
        sys.exit(f"fault: no units or die area in {def_file}")
    points = [(int(x) / int(units.group(1)), int(y) / int(units.group(1)))
              for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    die = {(column, row) for column in range(columns) for row in range(rows)
           if inside(left + (column + 0.5) * width, bottom + (row + 0.5) * height, points)}
    outside = sorted(taken - die)
    if outside:
        sys.exit(f"fault: {len(outside)} placed windows lie outside the die, such as {outside[0]}")

    print(f"{level}: {drawn} windows drawn, {placed} placed in {len(taken)} of the die's {len(die)} grid squares of "
          f"{width:.2f} by {height:.2f} um ({100 * len(taken) / len(die):.1f}%), {between} between two squares, "
          f"{empty} without a via; {len(die) - len(taken)} squares of the die in no window are unchecked by the draw")


if __name__ == "__main__":
    main()
