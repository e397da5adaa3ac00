#!/usr/bin/env python3
"""Lists the grid places of the windows that a sign-off run's DRC sampled, from the window layouts in its drc
folder. A window without a via can't be placed and is only counted. A window layout holds every shape that touches the window and its margin: the window is the grid square
whose zone holds every via of the layout and leaves the fewest other shapes untouched (the one tap cell that
the deck adds lies apart), on a grid of squares of at most --pitch
um over the die's outline."""
import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db

VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85)


MARGIN_UM = 0.6
VIA_UM = 0.35


def place(path, outline, columns, rows):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"fault: {path} has {len(tops)} top cells")
    vias = db.Region()
    shapes = db.Region()
    for index in layout.layer_indexes():
        region = db.Region(tops[0].begin_shapes_rec(index))
        if layout.get_info(index).layer in VIA_LAYERS:
            vias += region
        else:
            shapes += region
    if vias.is_empty():
        return ()
    held = vias.bbox().to_dtype(layout.dbu)
    width, height = outline.width() / columns, outline.height() / rows
    found = []
    for column in range(max(0, math.floor((held.left - outline.left) / width) - 1),
                        min(columns, math.floor((held.right - outline.left) / width) + 2)):
        for row in range(max(0, math.floor((held.bottom - outline.bottom) / height) - 1),
                         min(rows, math.floor((held.top - outline.bottom) / height) + 2)):
            zone = db.DBox(outline.left + column * width, outline.bottom + row * height,
                           outline.left + (column + 1) * width, outline.bottom + (row + 1) * height)
            zone = zone.enlarged(MARGIN_UM + VIA_UM, MARGIN_UM + VIA_UM)
            if not zone.contains(held.p1) or not zone.contains(held.p2):
                continue
            found.append((shapes.not_interacting(db.Region(zone.to_itype(layout.dbu))).count(), column, row))
    if not found:
        raise SystemExit(f"fault: {path} fits no grid square")
    fewest = min(found)[0]
    return tuple(sorted(square[1:] for square in found if square[0] == fewest))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="the level's final GDS, for its outline")
    parser.add_argument("--pitch", type=float, default=10.0)
    parser.add_argument("runs", nargs="+", help="sign-off run folders; the first is the reference draw")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    outline = layout.top_cells()[0].dbbox()
    columns = math.ceil(outline.width() / arguments.pitch)
    rows = math.ceil(outline.height() / arguments.pitch)
    print(f"outline {outline}, {columns} x {rows} = {columns * rows} squares")

    draws = []
    for run in arguments.runs:
        paths = glob.glob(os.path.join(run, "drc", "window*.gds"))
        if not paths:
            raise SystemExit(f"fault: no window layouts in {run}/drc")
        places = [place(path, outline, columns, rows) for path in sorted(paths)]
        known = {squares[0] for squares in places if len(squares) == 1}
        unsure = [squares for squares in places if len(squares) > 1]
        empty = sum(1 for squares in places if not squares)
        if len(known) + len(unsure) + empty != len(places):
            raise SystemExit(f"fault: {run} has two windows on one square")
        draws.append((os.path.basename(run.rstrip("/")), known, unsure, empty))

    union = set()
    for name, known, unsure, empty in draws:
        union |= known
        shared = len(known & draws[0][1])
        print(f"{name}: {len(known) + len(unsure) + empty} windows, {len(known)} placed, {shared} of them also in "
              f"{draws[0][0]}; {len(unsure)} between squares, {empty} without a via")
        print("  " + " ".join(f"{column},{row}" for column, row in sorted(known)))
        for squares in unsure:
            print("  between " + " and ".join(f"{column},{row}" for column, row in squares))
    print(f"together: {len(union)} distinct placed windows of {columns * rows} (column,row from the south-west "
          "corner)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
