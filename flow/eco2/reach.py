#!/usr/bin/env python3
"""Checks that every placed standard cell of a level has a spare cell within the distance, and a spare of each kind
of the whole kit within the kit distance, on the final placement.

usage: reach.py DEF DISTANCE KIT_DISTANCE LEF..
"""
import re
import sys

import numpy

from spares import BASE_KIT


def main():
    def_file, distance, kit_distance = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
    sizes = {}
    classes = {}
    for path in sys.argv[4:]:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["CLASS"]:
                classes[name] = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    spares = []
    kinds = {master: [] for master in BASE_KIT}
    for entry in body.split(";")[1:]:
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if not found:
            continue
        name, master, x, y = found.groups()
        if master not in sizes:
            sys.exit(f"reach: {master} of {name} is in no LEF")
        if classes.get(master) != "CORE" or re.match(r"(DECAP|FILLER|TAPCELL)", master):
            continue
        width, height = sizes[master]
        point = (int(x) / units + width / 2, int(y) / units + height / 2)
        if name.startswith("spare_") and not name.startswith("spare_tie_"):
            spares.append(point)
            if master in kinds:
                kinds[master].append(point)
        else:
            cells.append((name, point))
    if not spares or not cells:
        sys.exit(f"reach: {def_file} holds {len(spares)} spares and {len(cells)} other cells")
    points = numpy.array([point for _, point in cells])
    failed = False
    for label, group, limit in [("a spare", spares, distance)] + [(master, kinds[master], kit_distance)
                                                                  for master in BASE_KIT]:
        if not group:
            print(f"reach: no spare {label}")
            failed = True
            continue
        spare_points = numpy.array(group)
        nearest = numpy.empty(len(cells))
        for start in range(0, len(cells), 2000):
            block = points[start:start + 2000]
            nearest[start:start + 2000] = numpy.abs(block[:, None, :] - spare_points[None, :, :]).sum(axis=2).min(axis=1)
        worst = int(numpy.argmax(nearest))
        far = int((nearest > limit).sum())
        print(f"reach: {label}: farthest cell {cells[worst][0]} at {nearest[worst]:.2f} um; {far} of {len(cells)} "
              f"cells beyond {limit:g} um")
        failed = failed or far > 0
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
