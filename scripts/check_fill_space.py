#!/usr/bin/env python3
# ----------------------------------------------------------------
# check_fill_space.py  Spacing between metal fill shapes of the chip
# ----------------------------------------------------------------

import argparse
import sys

import klayout.db as kdb

# The kit's MnFil.b: fill shapes on one metal keep 0.42 um apart
SPACE_UM = 0.42
FILLER = 22
METALS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", default="ttm_top")
args = parser.parse_args()

layout = kdb.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    print(f"FAIL fill spacing: the GDS {args.gds} cannot be read: {error}")
    sys.exit(2)
top = layout.cell(args.top)
if top is None:
    print(f"FAIL fill spacing: the GDS has no cell {args.top}")
    sys.exit(2)

print(f"layout: {args.gds}, cell {args.top}, space at least {SPACE_UM} um")
print("-" * 62)
print(f"{'layer':<10} {'fill shapes':>12} {'too close':>12}  verdict")
print("-" * 62)
total = 0
shapes = 0
for name, number in METALS:
    index = layout.find_layer(number, FILLER)
    fill = kdb.Region() if index is None else kdb.Region(top.begin_shapes_rec(index))
    markers = fill.space_check(round(SPACE_UM / layout.dbu)).count()
    total += markers
    shapes += fill.count()
    print(f"{name:<10} {fill.count():>12} {markers:>12}  {'PASS' if markers == 0 else 'FAIL'}")
print("-" * 62)
if shapes == 0:
    print("FAIL fill spacing: no metal fill found")
    sys.exit(1)
if total:
    print(f"FAIL fill spacing: {total} pairs closer than {SPACE_UM} um")
    sys.exit(1)
print("PASS fill spacing")
