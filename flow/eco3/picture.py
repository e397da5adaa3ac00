"""Draws a metal-only change of a level: placed cells in grey, macros and tiles in blue, the spares in pale red, the
spares that the change took in red (drawn at least 2 um wide so that they show) and the wires of the nets it routes
in dark blue, over the box of the taken spares and those wires with a margin.

usage: python picture.py DEF TAKEN ROUTED_NETS LEF... -- MARGIN PNG   (margin in um; needs the klayout module)
"""
import re
import sys

import klayout.db as db
import klayout.lay as lay

MARK = 1.0
WIRE = 0.4
PIXELS = 1400
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def cell_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def names(path):
    listed = {line.strip().replace("\\", "") for line in open(path) if line.strip()}
    if not listed:
        sys.exit(f"picture: {path} lists nothing")
    return listed


# a routed net's wires as segments and its vias as points, from the DEF's ROUTED and NEW statements
def wiring(statement, units):
    segments, vias = [], []
    for part in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
        part = part.split(" + ")[0]
        points, x, y = [], None, None
        for match in POINT.finditer(part):
            x = x if match.group(1) == "*" else int(match.group(1)) / units
            y = y if match.group(2) == "*" else int(match.group(2)) / units
            points.append((x, y))
        tail = part[part.rfind(")") + 1:].split()
        if len(points) > 1:
            segments.extend(zip(points, points[1:]))
        if points and tail and tail[0] not in ("RECT", "MASK", "VIRTUAL", ";"):
            vias.append(points[-1])
    return segments, vias


def main():
    split = sys.argv.index("--")
    def_file, taken_file, routed_file = sys.argv[1:4]
    lefs = sys.argv[4:split]
    margin = float(sys.argv[split + 1])
    picture = sys.argv[split + 2]
    sizes = cell_sizes(lefs)
    taken = names(taken_file)
    routed = names(routed_file)

    # components and the routed nets' statements
    placed = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    units = 1000.0
    section = None
    cells = []
    statements = {}
    current = None
    for line in open(def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith(("COMPONENTS", "NETS")):
            section = line.split()[0]
            continue
        if line.startswith(("END COMPONENTS", "END NETS")):
            section = None
            continue
        if section == "COMPONENTS":
            match = placed.match(line)
            if match and match.group(2) in sizes:
                cells.append((match.group(1).replace("\\", ""), match.group(2), int(match.group(3)) / units,
                              int(match.group(4)) / units, match.group(5)))
        elif section == "NETS":
            if line.startswith("    - "):
                name = line.split()[1].replace("\\", "")
                current = name if name in routed else None
                if current:
                    statements[current] = []
            if current:
                statements[current].append(line.strip())

    missing = sorted(taken - {cell[0] for cell in cells})
    if missing:
        sys.exit(f"picture: {len(missing)} taken spares are not placed cells of {def_file}: {' '.join(missing[:5])}")
    missing = sorted(routed - set(statements))
    if missing:
        sys.exit(f"picture: {len(missing)} routed nets are not in {def_file}: {' '.join(missing[:5])}")

    # the area: taken spares and routed wires, with the margin
    segments, vias = [], []
    for name in sorted(statements):
        wires, points = wiring(" ".join(statements[name]), units)
        segments.extend(wires)
        vias.extend(points)
    if not segments:
        sys.exit(f"picture: the routed nets of {routed_file} have no wires in {def_file}")
    marks = []
    for name, master, x, y, orientation in cells:
        if name in taken:
            width, height = sizes[master]
            marks.append((x + width / 2, y + height / 2))
    xs = [x for x, _ in marks] + [point[0] for segment in segments for point in segment]
    ys = [y for _, y in marks] + [point[1] for segment in segments for point in segment]
    area = db.DBox(min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("view")
    placed_layer = layout.layer(1, 0)
    change = layout.layer(2, 0)
    blocks = layout.layer(3, 0)
    spares = layout.layer(4, 0)
    wires = layout.layer(5, 0)
    for name, master, x, y, orientation in cells:
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if not box.overlaps(area):
            continue
        if master.startswith(("tct_tile", "fakeram")):
            top.shapes(blocks).insert(box)
        elif name in taken:
            center = box.center()
            top.shapes(change).insert(box + db.DBox(center.x - MARK, center.y - MARK, center.x + MARK, center.y + MARK))
        elif name.startswith("spare_"):
            top.shapes(spares).insert(box)
        elif not master.startswith(("FILLER", "TAPCELL", "DECAP")):
            top.shapes(placed_layer).insert(box)
    for start, end in segments:
        top.shapes(wires).insert(db.DPath([db.DPoint(*start), db.DPoint(*end)], WIRE, WIRE / 2, WIRE / 2))
    for x, y in vias:
        top.shapes(wires).insert(db.DBox(x - WIRE, y - WIRE, x + WIRE, y + WIRE))

    view = lay.LayoutView()
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("view").cell_index(), index)
    for layer, color in ((3, 0xc8dcf0), (1, 0xb0b0b0), (4, 0xf0b4aa), (5, 0x1e3c96), (2, 0xe0301e)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/0@1"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.zoom_box(area)
    view.max_hier()
    scale = PIXELS / max(area.width(), area.height())
    view.save_image(picture, round(area.width() * scale), round(area.height() * scale))
    print(f"picture: {len(marks)} taken spares and {len(segments)} wire segments of {len(statements)} routed nets, "
          f"x {area.left:.0f} to {area.right:.0f} um, y {area.bottom:.0f} to {area.top:.0f} um")


if __name__ == "__main__":
    main()
