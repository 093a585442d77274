# ----------------------------------------------------------------
# gds_merge.py  GDS of a routed DEF with its cells' layouts
# ----------------------------------------------------------------

import re
import sys

import pya

# Arguments (klayout -rd): tech, map, lefs, gds, def, top, out
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.map_file = map_file
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# The cells read from LEF are outlines and pins: empty them, so that
# their layouts from GDS take their place. Vias stay as the DEF made them.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for stream in gds.split():
    layout.read(stream)

# The SRAMs' GDS holds empty placeholders of its bit-cell kit
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_")
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and cell.cell_index() != top_cell.cell_index()
         and not placeholder.match(cell.name)]
if empty:
    print("cells without a layout: " + " ".join(sorted(empty)))
    sys.exit(1)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top_cell.cell_index():
        cell.delete()
# Zero time stamps, so that a rebuild of the same layout gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out, save_options)
print(f"wrote {out}")
