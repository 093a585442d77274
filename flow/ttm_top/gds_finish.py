# ----------------------------------------------------------------
# gds_finish.py  Chip seal ring and density fill in the GDS
# ----------------------------------------------------------------

import re
import sys

import pya

# Arguments (klayout -rd): gds, def_file, top, out; run with the kit's
# technology (-n sg13g2), whose cell library draws the seal ring
layout = pya.Layout()
layout.read(gds)
top_cell = layout.cell(top)
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


with open(def_file) as stream:
    text = stream.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
corners = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
die = pya.Box(*[um(float(value) / units) for value in corners.groups()])

# ----------------------------------------------------------------
# Density fill
# ----------------------------------------------------------------
# The kit's density rules ask for Activ, GatPoly and Metal1 to Metal5
# over 35% of the chip, GatPoly over 15% and TopMetal1 over 25%. Fill
# goes on each layer's filler datatype, in tiles of 400 um, as plain
# shapes of the top cell. Activ and GatPoly fill stays 1.6 um clear of
# every cell's outline, so no device layer lies over a cell and the
# wells inside stay 1.1 um away.
# Metal fill keeps 0.6 um from the metal drawn in the cells and wires
# below it (0.42 um asked, and wide lines ask 0.6 um), and stays off the
# SRAMs. Nothing is filled within 60 um of the die edge, where the seal
# ring runs.
FILLER = 22
tile = um(400.0)
inner = die.enlarged(-um(60.0), -um(60.0))

# Passes in order: name, layer, fill box (x, y), spacing between fill,
# keep-out from drawn shapes. Metal takes 5 um squares first, the widest
# the rules allow, then 5 x 2 um bars, then 1 um squares between the
# partitions' wires, where windows of 800 um would stay under 25%. The
# squares run beside no wire for over 1 um, so the wide-line spacing
# does not bind them and 0.45 um keeps them off the drawn metal and
# apart, where the kit asks 0.42 um between fill shapes.
passes = [("Activ", 1, (3.4, 3.4), 1.6, 1.6), ("GatPoly", 5, (5.0, 1.4), 3.6, 1.6)]
for name, number, bar in [("Metal1", 8, (5.0, 2.0)), ("Metal2", 10, (2.0, 5.0)), ("Metal3", 30, (5.0, 2.0)),
                          ("Metal4", 50, (2.0, 5.0)), ("Metal5", 67, (5.0, 2.0))]:
    passes += [(name, number, (5.0, 5.0), 1.0, 0.6),
               (f"{name}_bar", number, bar, 1.0, 0.6),
               (f"{name}_dot", number, (1.0, 1.0), 0.45, 0.45)]

# TopMetal1 must cover 25% of the die, and the partitions' stripes and
# the top's straps give only a few percent. Its fill takes the kit's
# 5 x 10 um boxes, 3 um apart and 3 um from drawn TopMetal1.
passes += [("TopMetal1", 126, (5.0, 10.0), 3.0, 3.0)]
layers = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126}

# Outlines of all placed cells, the keep-out of the device layers
outlines = pya.Region()
for instance in top_cell.each_inst():
    outlines.insert(instance.bbox())
outlines.merge()
device_keep = outlines.sized(um(1.6))

# SRAM outlines, from their boundary layer inside the partitions
boundary = pya.RecursiveShapeIterator(layout, top_cell, layout.layer(189, 4))
boundary.unselect_all_cells()
boundary.select_cells([cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("RM_IHPSG13_")])
srams = pya.Region(boundary).merged().sized(um(1.0))

# GatPoly fill takes a band 30 um wide on both sides of the pad ring,
# and Activ fill the rest, so that the two stay apart.
poly_band = pya.Region()
for instance in top_cell.each_inst():
    name = instance.cell.name
    if name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler")):
        poly_band.insert(instance.bbox().enlarged(um(32.5), um(32.5)))
poly_band = poly_band.merged() & (pya.Region(inner) - device_keep)

# The free area of a metal pass is found in parallel, tile by tile.
def metal_free(number, keep, spacing, done):
    processor = pya.TilingProcessor()
    processor.tile_size(400.0, 400.0)
    processor.tile_border(keep + spacing + 1.0, keep + spacing + 1.0)
    processor.threads = 8
    processor.input("drawn", layout, top_cell.cell_index(), layout.layer(number, 0))
    processor.input("srams", srams)
    processor.input("done", done)
    free = pya.Region()
    processor.output("free", free)
    processor.queue(f"_output(free, _tile - drawn.sized({um(keep)}) - srams - done.sized({um(spacing)}))")
    processor.execute(f"free area of layer {number}")
    return free & pya.Region(inner)


# Fill sits on a raster that starts at the inner corner, so that tiles
# meet without a seam. Each raster place whose box, with its spacing,
# lies wholly in the free area gets a fill shape.
filled = {number: pya.Region() for name, number, size, spacing, keep in passes}
for name, number, size, spacing, keep in passes:
    if number == 1:
        free = pya.Region(inner) - device_keep - poly_band.sized(um(1.1))
    elif number == 5:
        free = poly_band - device_keep
    else:
        free = metal_free(number, keep, spacing, filled[number])
    step_x = um(size[0] + spacing)
    step_y = um(size[1] + spacing)
    count = 0
    for x in range(inner.left, inner.right, tile):
        for y in range(inner.bottom, inner.top, tile):
            window = pya.Box(x, y, min(x + tile, inner.right), min(y + tile, inner.top))
            area = free & pya.Region(window)
            if area.is_empty():
                continue
            first_x = inner.left + ((window.left - inner.left) // step_x) * step_x
            first_y = inner.bottom + ((window.bottom - inner.bottom) // step_y) * step_y
            row = pya.Region()
            row.merged_semantics = False
            for px in range(first_x, window.right, step_x):
                row.insert(pya.Box(px, first_y, px + step_x, first_y + step_y))
            places = pya.Region()
            places.merged_semantics = False
            for py in range(first_y, window.top, step_y):
                places += row.moved(0, py - first_y)
            places = places.inside(area)
            places.merged_semantics = False
            shapes = places.sized(-um(spacing / 2))
            filled[number] += shapes
            count += shapes.count()
    print(f"fill {name:10s} {count:8d} shapes of {size[0]} x {size[1]} um", flush=True)

for number, shapes in filled.items():
    top_cell.shapes(layout.layer(number, FILLER)).insert(shapes)

# ----------------------------------------------------------------
# Seal ring
# ----------------------------------------------------------------
# The kit's seal ring cell spans the die, and the pads stand 70 um
# inside it. It goes into the top cell, with no wrapper above it.
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    print("the kit's cell library SG13_dev is not loaded")
    sys.exit(1)
declaration = library.layout().pcell_declaration("sealring")
defaults = declaration.params_as_hash(declaration.get_parameters())
edge_box = float(re.sub("[a-zA-Z]+", "", defaults["edgeBox"].default))
width = die.width() * dbu - 2 * edge_box
height = die.height() * dbu - 2 * edge_box
# The cell's l runs along x and its w along y
seal = layout.add_pcell_variant(library, declaration.id(), {"l": f"{width}u", "w": f"{height}u"})
top_cell.insert(pya.CellInstArray(seal, pya.Trans(die.left, die.bottom)))

# ----------------------------------------------------------------
# Density
# ----------------------------------------------------------------
# Global density over the die, and the least and most in any window of
# 800 x 800 um stepped by 400 um, as the local rules count them: a grid
# from the lower left corner, and one that ends on the upper and right
# edges for the windows there.
class Tiles(pya.TileOutputReceiver):
    def __init__(self):
        self.area = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.area[(ix, iy)] = obj


def tile_areas(number, origin_x, origin_y):
    processor = pya.TilingProcessor()
    processor.tile_origin(origin_x * dbu, origin_y * dbu)
    processor.tile_size(400.0, 400.0)
    processor.threads = 8
    processor.input("drawn", layout, top_cell.cell_index(), layout.layer(number, 0))
    processor.input("fill", layout, top_cell.cell_index(), layout.layer(number, FILLER))
    tiles = Tiles()
    processor.output("tiles", tiles)
    processor.queue("_output(tiles, ((drawn + fill) & _tile).area)")
    processor.execute(f"density of layer {number}")
    return tiles.area


step = um(400.0)
full_x = die.width() // step
full_y = die.height() // step
grids = [(die.left, die.bottom, 0, 0),
         (die.right - (full_x + 1) * step, die.top - (full_y + 1) * step, 1, 1)]
for name, number in layers.items():
    windows = []
    total = 0
    for origin_x, origin_y, first_x, first_y in grids:
        areas = tile_areas(number, origin_x, origin_y)
        if first_x == 0:
            total = sum(areas.values())
        for ix in range(first_x, first_x + full_x - 1):
            for iy in range(first_y, first_y + full_y - 1):
                covered = sum(areas.get((ix + dx, iy + dy), 0) for dx in (0, 1) for dy in (0, 1))
                left = (origin_x + ix * step) * dbu
                bottom = (origin_y + iy * step) * dbu
                windows.append((100.0 * covered / (2 * step) ** 2, left, bottom))
    lowest = min(windows)
    highest = max(windows)
    print(f"density {name:10s} {100.0 * total / die.area():6.2f} %, windows {lowest[0]:6.2f} "
          f"(at {lowest[1]:.0f}, {lowest[2]:.0f}) to {highest[0]:6.2f} %", flush=True)

options = pya.SaveLayoutOptions()
options.write_context_info = False
options.gds2_write_timestamps = False
layout.write(out, options)
print(f"wrote {out}")
