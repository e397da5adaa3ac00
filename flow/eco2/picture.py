"""Draws a level of release 1.2: placed cells in grey, macros in blue, spare cells in red (drawn 2 um wide so that
they show), and each island's reach as a red outline.

usage: python picture.py DEF ISLANDS LEF... -- PNG   (needs the klayout module)
"""
import re
import sys

import klayout.db as db
import klayout.lay as lay

MARK = 1.0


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


def main():
    split = sys.argv.index("--")
    def_file, islands_file = sys.argv[1:3]
    lefs = sys.argv[3:split]
    picture = sys.argv[split + 1]
    sizes = cell_sizes(lefs)
    islands = []
    distance = None
    for line in open(islands_file):
        words = line.split()
        if words[:1] == ["level"]:
            distance = float(words[words.index("distance") + 1])
        elif words[:1] == ["island"]:
            islands.append((float(words[words.index("x") + 1]), float(words[words.index("y") + 1])))
    if distance is None or not islands:
        sys.exit(f"picture: {islands_file} has no islands")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("view")
    cells = layout.layer(1, 0)
    spares = layout.layer(2, 0)
    blocks = layout.layer(3, 0)
    reach = layout.layer(4, 0)
    units = 1000.0
    placed = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    inside = False
    count = 0
    die = None
    for line in open(def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("DIEAREA"):
            points = [int(value) / units for value in re.findall(r"-?\d+", line)]
            die = db.DBox(min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        match = placed.match(line) if inside else None
        if not match or match.group(2) not in sizes:
            continue
        name, master = match.group(1).replace("\\", ""), match.group(2)
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        width, height = sizes[master]
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master.startswith(("tct_tile", "fakeram")):
            top.shapes(blocks).insert(db.DBox(x, y, x + width, y + height))
        elif name.startswith("spare_"):
            cx, cy = x + width / 2, y + height / 2
            top.shapes(spares).insert(db.DBox(cx - MARK, cy - MARK, cx + MARK, cy + MARK))
            count += 1
        elif not master.startswith(("FILLER", "TAPCELL", "DECAP")):
            top.shapes(cells).insert(db.DBox(x, y, x + width, y + height))
    for x, y in islands:
        diamond = db.DPolygon([db.DPoint(x - distance, y), db.DPoint(x, y + distance), db.DPoint(x + distance, y),
                               db.DPoint(x, y - distance)])
        top.shapes(reach).insert(diamond)

    view = lay.LayoutView()
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("view").cell_index(), index)
    for layer, color, pattern in ((3, 0xc8dcf0, 0), (1, 0xb0b0b0, 0), (4, 0xe0301e, 1), (2, 0xe0301e, 0)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/0@1"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.zoom_box(die)
    view.max_hier()
    view.save_image(picture, 1000, int(1000 * die.height() / die.width()))
    print(f"picture: {count} spare cells and {len(islands)} islands")


if __name__ == "__main__":
    main()
