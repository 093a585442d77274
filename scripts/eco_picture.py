#!/usr/bin/env python3
# ----------------------------------------------------------------
# eco_picture.py  Picture of the cells that an ECO added
# ----------------------------------------------------------------
"""Draws the cell outlines of a DEF around the cells that an ECO added.

Added cells are red, the registers that they feed blue, fill cells light
and every other cell grey. Needs Python with the klayout module.
"""

import argparse
import fnmatch
import re

import klayout.db as db
import klayout.lay as lay


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def def_components(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
    cells = []
    for entry in section.split(";"):
        match = pattern.search(entry)
        if match:
            name, master, x, y, orient = match.groups()
            cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--cells", required=True, help="glob of the added cells to centre on")
    parser.add_argument("--added", default="eco_*", help="glob of every added cell")
    parser.add_argument("--registers", action="append", default=[], help="regular expression of the fed registers")
    parser.add_argument("--margin", type=float, default=12.0)
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    cells = def_components(args.def_file)
    focus = [cell for cell in cells if fnmatch.fnmatchcase(cell[0], args.cells)]
    if not focus:
        raise SystemExit(f"no cell matches {args.cells}")

    def box(cell):
        width, height = sizes[cell[1]]
        if cell[4] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return cell[2], cell[3], cell[2] + width, cell[3] + height

    boxes = [box(cell) for cell in focus]
    x0 = min(b[0] for b in boxes) - args.margin
    y0 = min(b[1] for b in boxes) - args.margin
    x1 = max(b[2] for b in boxes) + args.margin
    y1 = max(b[3] for b in boxes) + args.margin

    # A landscape window of at most 1.6 to 1
    width, height = x1 - x0, y1 - y0
    if height > width / 1.2:
        x0, x1 = x0 - (height * 1.2 - width) / 2, x1 + (height * 1.2 - width) / 2
    elif width > 1.6 * height:
        y0, y1 = y0 - (width / 1.6 - height) / 2, y1 + (width / 1.6 - height) / 2

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(("other", "fill", "register", "added"), 1)}
    registers = [re.compile(expression) for expression in args.registers]
    counts = {kind: 0 for kind in layers}
    for cell in cells:
        if cell[1] not in sizes:
            continue
        b = box(cell)
        if b[2] < x0 or b[0] > x1 or b[3] < y0 or b[1] > y1:
            continue
        if fnmatch.fnmatchcase(cell[0], args.added):
            kind = "added"
        elif any(expression.fullmatch(cell[0]) for expression in registers):
            kind = "register"
        elif re.match(r"sg13g2_(fill|decap)_", cell[1]):
            kind = "fill"
        else:
            kind = "other"
        counts[kind] += 1
        top.shapes(layers[kind]).insert(db.DBox(b[0] + 0.05, b[1] + 0.05, b[2] - 0.05, b[3] - 0.05))
    top.shapes(layers["other"]).insert(db.DBox(x0, y0, x0 + 0.01, y0 + 0.01))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout_object = None
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "eco"
    colours = {"other": 0xb0b0b0, "fill": 0xeeeeee, "register": 0x2060d0, "added": 0xe02020}
    for kind, layer in layers.items():
        info = layout.get_info(layer)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = colours[kind]
        properties.frame_color = 0x404040
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    view.max_hier()
    width = 560
    height = max(120, int(width * (y1 - y0) / (x1 - x0)))
    view.save_image(args.png, width, height)
    print(f"window {x0:.1f} {y0:.1f} {x1:.1f} {y1:.1f} um; cells drawn: " +
          ", ".join(f"{kind} {count}" for kind, count in counts.items()))


if __name__ == "__main__":
    main()
