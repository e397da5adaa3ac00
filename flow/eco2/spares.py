#!/usr/bin/env python3
"""Plans the spare-cell islands of a routed level and writes the edits that place them.

usage: spares.py --def DEF --lef LEF.. --region NAME=PREFIX,PREFIX.. [--region ..] --distance UM --kit-distance UM
                 --rate SHARE
                 --level NAME --edits EDITS.tcl --report ISLANDS
"""
import argparse
import re
import sys

import numpy

# every island holds each kind once; a larger island takes the extras in this order, over and over
BASE_KIT = ["INVx2_ASAP7_75t_L", "BUFx2_ASAP7_75t_L", "NAND2x1_ASAP7_75t_L", "NOR2x1_ASAP7_75t_L",
            "AO22x1_ASAP7_75t_L", "OA22x2_ASAP7_75t_L", "XOR2x1_ASAP7_75t_L", "SDFHx1_ASAP7_75t_R"]
EXTRA_KIT = ["INVx4_ASAP7_75t_L", "NAND2x1_ASAP7_75t_L", "NOR2x1_ASAP7_75t_L", "BUFx4_ASAP7_75t_L",
             "INVx2_ASAP7_75t_L", "AND2x2_ASAP7_75t_L", "OR2x2_ASAP7_75t_L", "XNOR2x1_ASAP7_75t_L",
             "AO22x1_ASAP7_75t_L", "OA22x2_ASAP7_75t_L", "DFFHQNx1_ASAP7_75t_R", "SDFHx1_ASAP7_75t_R"]
# an island added only to bring cells within the distance, among port buffers along the die's edges and repeaters in
# the channels for the most part, holds four
SMALL_KIT = ["INVx2_ASAP7_75t_L", "BUFx2_ASAP7_75t_L", "NAND2x1_ASAP7_75t_L", "NOR2x1_ASAP7_75t_L"]
TIE = "TIELOx1_ASAP7_75t_R"
SPARES_PER_TIE = 12

# cover grid pitch in um
PITCH = 1.0


def read_lef(files):
    sizes = {}
    classes = {}
    for path in files:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif name and words[0] == "CLASS":
                classes[name] = words[1]
            elif name and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return sizes, classes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = re.findall(r"\( (-?\d+) (-?\d+) \)", re.search(r"DIEAREA([^;]*);", text).group(1))
    xs = [int(x) / units for x, _ in corners]
    ys = [int(y) / units for _, y in corners]
    die = [min(xs), min(ys), max(xs), max(ys)]
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for entry in body.split(";")[1:]:
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if found:
            name, master, _, x, y, orient = found.groups()
            cells.append((name, master, int(x) / units, int(y) / units, orient))
    return die, cells


def is_logic(master, classes):
    if classes.get(master) != "CORE":
        return False
    return not re.match(r"(DECAP|FILLER|TAPCELL)", master)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--region", action="append", required=True)
    parser.add_argument("--distance", type=float, required=True)
    parser.add_argument("--kit-distance", type=float, required=True)
    parser.add_argument("--rate", type=float, required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sizes, classes = read_lef(args.lef)
    die, cells = read_def(args.def_file)
    logic = []
    for name, master, x, y, orient in cells:
        if master not in sizes:
            sys.exit(f"spares: {master} of {name} is in no LEF")
        if is_logic(master, classes):
            width, height = sizes[master]
            logic.append((name.replace("\\", ""), master, x + width / 2, y + height / 2))
    if not logic:
        sys.exit(f"spares: {args.def_file} holds no standard cell")
    points = numpy.array([[cell[2], cell[3]] for cell in logic])

    # seeds: for each region, the register nearest the centre of the region's registers
    islands = []
    for entry in args.region:
        region, prefixes = entry.split("=", 1)
        prefixes = prefixes.split(",")
        members = [i for i, cell in enumerate(logic)
                   if re.match(r"(DFF|SDF)", cell[1]) and any(cell[0].startswith(p) for p in prefixes)]
        if not members:
            sys.exit(f"spares: region {region} ({','.join(prefixes)}) has no register")
        centre = points[members].mean(axis=0)
        nearest = members[int(numpy.argmin(numpy.abs(points[members] - centre).sum(axis=1)))]
        islands.append((region, points[nearest].copy()))

    # further islands where they cover the most cells still out of reach: first islands with the whole kit, until
    # every cell has one within the kit distance, then small islands, until every cell has one within the distance
    full = [True] * len(islands)
    columns = int(numpy.ceil((die[2] - die[0]) / PITCH)) + 1
    rows = int(numpy.ceil((die[3] - die[1]) / PITCH)) + 1
    cell_column = ((points[:, 0] - die[0]) / PITCH).astype(int)
    cell_row = ((points[:, 1] - die[1]) / PITCH).astype(int)
    placed_grid = numpy.zeros((rows, columns), bool)
    placed_grid[cell_row, cell_column] = True
    for distance, whole in ((args.kit_distance, True), (args.distance, False)):
        reach = numpy.full(len(logic), numpy.inf)
        for _, point in islands:
            reach = numpy.minimum(reach, numpy.abs(points - point).sum(axis=1))

        # two pitches short of the distance, since a cell may stand a pitch off its grid point in x and in y
        radius = int(distance / PITCH) - 2
        offsets = numpy.arange(-radius, radius + 1)
        kernel = (numpy.abs(offsets)[:, None] + numpy.abs(offsets)[None, :]) <= radius
        size = (rows + 2 * radius + 1, columns + 2 * radius + 1)
        kernel_spectrum = numpy.fft.rfft2(kernel.astype(float), size)
        while (reach > distance).any():
            grid = numpy.zeros((rows, columns))
            outside = reach > distance
            numpy.add.at(grid, (cell_row[outside], cell_column[outside]), 1.0)
            cover = numpy.fft.irfft2(numpy.fft.rfft2(grid, size) * kernel_spectrum, size)
            cover = cover[radius:radius + rows, radius:radius + columns]
            cover[~placed_grid] = -1.0
            row, column = numpy.unravel_index(int(numpy.argmax(cover)), cover.shape)
            target = numpy.array([die[0] + (column + 0.5) * PITCH, die[1] + (row + 0.5) * PITCH])
            nearest = int(numpy.argmin(numpy.abs(points - target).sum(axis=1)))
            point = points[nearest].copy()
            before = int(outside.sum())
            reach = numpy.minimum(reach, numpy.abs(points - point).sum(axis=1))
            if int((reach > distance).sum()) >= before:
                sys.exit(f"spares: an island at {point[0]:.3f} {point[1]:.3f} covered no further cell")
            islands.append(("cover" if whole else "small", point))
            full.append(whole)

    # each cell is counted once for the nearest island and once for the nearest island with the whole kit, which
    # sizes that kit
    spread = numpy.stack([numpy.abs(points - point).sum(axis=1) for _, point in islands])
    served = numpy.bincount(numpy.argmin(spread, axis=0), minlength=len(islands))
    whole = numpy.flatnonzero(numpy.array(full))
    kit_served = numpy.zeros(len(islands), int)
    kit_served[whole] = numpy.bincount(numpy.argmin(spread[whole], axis=0), minlength=len(whole))
    worst = float(spread.min(axis=0).max())
    kit_worst = float(spread[numpy.array(full)].min(axis=0).max())

    edits = open(args.edits, "w")
    report = open(args.report, "w")
    report.write(f"level {args.level} cells {len(logic)} islands {len(islands)} distance {args.distance:g} "
                 f"kit_distance {args.kit_distance:g} "
                 f"rate {args.rate:g} farthest {worst:.2f}\n")
    total = 0
    ties = 0
    for index, ((region, point), count) in enumerate(zip(islands, served)):
        if not full[index]:
            kit = list(SMALL_KIT)
        else:
            size = max(len(BASE_KIT), int(round(args.rate * kit_served[index])))
            kit = BASE_KIT + [EXTRA_KIT[i % len(EXTRA_KIT)] for i in range(size - len(BASE_KIT))]
        x, y = point
        report.write(f"island {index} region {region} x {x:.3f} y {y:.3f} serves {count} kit_serves "
                     f"{kit_served[index]} spares {len(kit)}\n")
        names = []
        for number, master in enumerate(kit):
            name = f"spare_{index}_{number}"
            names.append(name)
            edits.write(f"eco2_spare_add {name} {master} {x:.3f} {y:.3f}\n")
            report.write(f"spare {name} {master} island {index}\n")
        for group in range(0, len(names), SPARES_PER_TIE):
            tie = f"spare_tie_{index}_{group // SPARES_PER_TIE}"
            edits.write(f"eco2_spare_add {tie} {TIE} {x:.3f} {y:.3f}\n")
            edits.write(f"eco2_spare_tie {tie} {{{' '.join(names[group:group + SPARES_PER_TIE])}}}\n")
            report.write(f"tie {tie} {TIE} island {index}\n")
            ties += 1
        total += len(kit)
    report.write(f"total spares {total} ties {ties} share {100.0 * total / len(logic):.2f}%\n")
    print(f"spares: {args.level}: {len(islands)} islands, {total} spares and {ties} ties for {len(logic)} cells "
          f"({100.0 * total / len(logic):.2f}%), every cell within {worst:.1f} um of an island and "
          f"{kit_worst:.1f} um of a whole kit")


if __name__ == "__main__":
    main()
