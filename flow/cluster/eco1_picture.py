"""Draws the changed top around its router: the placed cells in grey, the cells of the change in red.

usage: python eco1_picture.py DEF NEW_CELLS LEF... -- X1 Y1 X2 Y2 PNG   (area in um; needs the klayout module)
"""
import re
import sys

import klayout.db as db
import klayout.lay as lay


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
    def_file, new_file = sys.argv[1:3]
    lefs = sys.argv[3:split]
    x1, y1, x2, y2 = (float(value) for value in sys.argv[split + 1:split + 5])
    picture = sys.argv[split + 5]
    sizes = cell_sizes(lefs)
    new = {line.strip().replace("\\", "") for line in open(new_file) if line.strip()}

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("view")
    cells = layout.layer(1, 0)
    change = layout.layer(2, 0)
    blocks = layout.layer(3, 0)
    units = 1000.0
    placed = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    inside = False
    count = 0
    for line in open(def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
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
        if x > x2 or y > y2 or x + width < x1 or y + height < y1:
            continue
        box = db.DBox(x, y, x + width, y + height)
        if master.startswith("tct_tile"):
            top.shapes(blocks).insert(box)
        elif name in new:
            top.shapes(change).insert(box)
            count += 1
        elif not master.startswith(("FILLER", "TAPCELL", "DECAP")):
            top.shapes(cells).insert(box)

    view = lay.LayoutView()
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("view").cell_index(), index)
    for layer, color, pattern in ((3, 0xc8dcf0, 0), (1, 0x909090, 0), (2, 0xe0301e, 0)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/0@1"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.zoom_box(db.DBox(x1, y1, x2, y2))
    view.max_hier()
    view.save_image(picture, 1000, int(1000 * (y2 - y1) / (x2 - x1)))
    print(f"eco1 picture: {count} cells of the change in the area")


if __name__ == "__main__":
    main()
