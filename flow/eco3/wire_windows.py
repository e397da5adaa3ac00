#!/usr/bin/env python3
"""Counts the grid squares that release 1.3's changed wires and taken spares stand in, and which of them the DRC
windows of sign-off runs took, from the squares that flow/check/drc_windows.py listed for those runs.

usage: wire_windows.py WINDOWS DEF NETS TAKEN
NETS lists the nets that the change routed, TAKEN the spares that it took, one name a line.
"""
import math
import re
import sys


def main():
    windows_file, def_file, nets_file, taken_file = sys.argv[1:5]
    lines = open(windows_file).read().splitlines()
    grid = re.match(r"outline \((-?[\d.]+),(-?[\d.]+);(-?[\d.]+),(-?[\d.]+)\), (\d+) x (\d+) = \d+ squares", lines[0])
    if not grid:
        sys.exit(f"wire_windows: {windows_file} does not start with the grid line")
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
        sys.exit(f"wire_windows: {windows_file} lists no run")

    def square(x, y):
        return (math.floor((x - left) / width), math.floor((y - bottom) / height))

    nets = {line.strip() for line in open(nets_file) if line.strip()}
    taken = {line.strip() for line in open(taken_file) if line.strip()}
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # squares of each changed net's wires, from the end points of every routed segment and the squares between them
    squares = {}
    body = text[text.index("\nNETS"):text.index("END NETS")]
    for entry in body.split(";"):
        found = re.match(r"\s*-\s+(\S+)", entry)
        if not found or found.group(1).replace("\\", "") not in nets:
            continue
        net = found.group(1).replace("\\", "")
        covered = squares.setdefault(net, set())
        for segment in re.split(r"\b(?:ROUTED|NEW)\b", entry)[1:]:
            points = []
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", segment):
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
            for (x1, y1), (x2, y2) in zip(points, points[1:] or points):
                (c1, r1), (c2, r2) = square(min(x1, x2), min(y1, y2)), square(max(x1, x2), max(y1, y2))
                covered |= {(c, r) for c in range(c1, c2 + 1) for r in range(r1, r2 + 1)}
    missing = nets - set(squares)
    if missing:
        sys.exit(f"wire_windows: {def_file} has no wires of {' '.join(sorted(missing))}")
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    spares = set()
    for found in re.finditer(r"-\s+(spare_\d+_\d+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             components, re.S):
        if found.group(1) in taken:
            spares.add(square(int(found.group(2)) / units, int(found.group(3)) / units))
            taken.discard(found.group(1))
    if taken:
        sys.exit(f"wire_windows: {def_file} places no {' '.join(sorted(taken))}")

    change = set().union(*squares.values()) | spares
    union = set()
    for name, drawn in runs.items():
        union |= drawn
        print(f"{name}: {len(drawn)} placed windows take {len(change & drawn)} of the change's {len(change)} squares")
    print(f"together: {len(change & union)} of {len(change)} squares of the change in a drawn window")
    for net in sorted(squares):
        print(f"net {net}: {len(squares[net] & union)} of {len(squares[net])} squares drawn")
    print("squares of the change in no window: "
          + (" ".join(f"{c},{r}" for c, r in sorted(change - union)) or "none"))


if __name__ == "__main__":
    main()
