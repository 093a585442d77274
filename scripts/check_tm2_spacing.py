#!/usr/bin/env python3
# ----------------------------------------------------------------
# check_tm2_spacing.py  Wide TopMetal2 line spacing of the chip
# ----------------------------------------------------------------

import argparse
import sys

import klayout.db as kdb

# The kit's TM2.bR: lines wider than 5 um that run side by side for more
# than 50 um keep 5 um apart.
WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0
# Pairs are sought out to this distance, so that the table can give the
# closest one even where none breaks the rule.
SEARCH_UM = 30.0
TOP_METAL2 = (134, 0)


def fail(text):
    print(f"FAIL {text}")
    sys.exit(2)


def read_layout(arguments):
    layout = kdb.Layout()
    options = kdb.LoadLayoutOptions()
    try:
        if arguments.gds:
            layout.read(arguments.gds)
        else:
            config = options.lefdef_config
            config.map_file = arguments.map
            config.lef_files = arguments.lef
            config.read_lef_with_def = False
            layout.read(arguments.def_file, options)
    except RuntimeError as error:
        fail(f"cannot read the layout: {error}")
    top = layout.cell(arguments.top)
    if top is None:
        fail(f"no cell {arguments.top} in the layout")
    return layout, top


def along(edge):
    """Unit vector along an edge."""
    length = edge.length()
    return ((edge.x2 - edge.x1) / length, (edge.y2 - edge.y1) / length)


def run_length(pair):
    """Length over which the two edges of a pair face each other."""
    first, second = pair.first, pair.second
    ux, uy = along(first)

    def position(x, y):
        return (x - first.x1) * ux + (y - first.y1) * uy

    low = max(0.0, min(position(second.x1, second.y1), position(second.x2, second.y2)))
    high = min(first.length(), max(position(second.x1, second.y1), position(second.x2, second.y2)))
    return high - low


def is_wide(edge, facing, wide, depth):
    """Whether the metal behind an edge, away from the facing edge, is wide."""
    ux, uy = along(edge)
    nx, ny = -uy, ux
    middle_x = (facing.x1 + facing.x2) / 2 - (edge.x1 + edge.x2) / 2
    middle_y = (facing.y1 + facing.y2) / 2 - (edge.y1 + edge.y2) / 2
    if middle_x * nx + middle_y * ny > 0:
        nx, ny = -nx, -ny
    corners = [(edge.x1, edge.y1), (edge.x2, edge.y2),
               (edge.x2 + nx * depth, edge.y2 + ny * depth), (edge.x1 + nx * depth, edge.y1 + ny * depth)]
    probe = kdb.Polygon([kdb.Point(round(x), round(y)) for x, y in corners])
    return not (kdb.Region(probe) & wide).is_empty()


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 wide-line spacing")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--gds")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--stage", required=True)
    arguments = parser.parse_args()

    for path in [arguments.gds or arguments.def_file] + arguments.lef + ([arguments.map] if arguments.map else []):
        try:
            open(path).close()
        except OSError:
            fail(f"missing input: {path}")

    layout, top = read_layout(arguments)
    dbu = layout.dbu
    layer = layout.find_layer(*TOP_METAL2)
    if layer is None:
        fail("the layout has no TopMetal2")
    metal = kdb.Region(top.begin_shapes_rec(layer))
    metal.merge()
    if metal.is_empty():
        fail("the layout has no TopMetal2 shapes")

    # Lines wider than the limit survive shrinking by half of it
    half = round(WIDE_UM / 2 / dbu)
    wide = metal.sized(-half).sized(half) & metal

    # Every stretch where metal faces metal closer than the search
    # distance, kept where it runs side by side for over 50 um and a wide
    # line lies on at least one side. A two-layer separation check against
    # the wide lines alone would miss two wide lines side by side.
    pairs = metal.space_check(round(SEARCH_UM / dbu), metrics=kdb.Metrics.Projection)
    depth = round(1.0 / dbu)
    runs = []
    for pair in pairs.each():
        distance = pair.distance()
        run = run_length(pair)
        if distance <= 0 or run <= RUN_UM / dbu:
            continue
        if is_wide(pair.first, pair.second, wide, depth) or is_wide(pair.second, pair.first, wide, depth):
            runs.append((distance * dbu, run * dbu, pair.bbox().center()))
    runs.sort(key=lambda entry: entry[0])
    faults = [entry for entry in runs if entry[0] < SPACE_UM]

    source_name = arguments.gds or arguments.def_file
    print(f"top:       {arguments.stage}, {source_name}")
    rule = "-" * 78
    print(rule)
    print(f"{'figure':<44} {'value':>12} {'limit':>8}  verdict")
    print(rule)
    print(f"{'TopMetal2 shapes, merged':<44} {metal.count():>12d}")
    print(f"{'lines wider than 5 um':<44} {wide.count():>12d}")
    print(f"{'facing stretches over 50 um within 30 um':<44} {len(runs):>12d}")
    if runs:
        closest, run, place = runs[0]
        verdict = "PASS" if closest >= SPACE_UM else "FAIL"
        print(f"{'closest such stretch (um)':<44} {closest:>12.2f} {SPACE_UM:>8.1f}  {verdict}")
        print(f"{'  its run (um) and place':<44} {run:>12.1f}  at ({place.x * dbu:.1f}, {place.y * dbu:.1f})")
    print(f"{'stretches closer than 5 um':<44} {len(faults):>12d} {0:>8d}  {'FAIL' if faults else 'PASS'}")
    print(rule)
    for distance, run, place in faults[:20]:
        print(f"  {distance:6.2f} um apart over {run:7.1f} um at ({place.x * dbu:.1f}, {place.y * dbu:.1f})")
    if faults:
        print(f"FAIL TopMetal2 spacing: {len(faults)} stretches closer than {SPACE_UM} um")
        sys.exit(1)
    print("PASS TopMetal2 spacing")


if __name__ == "__main__":
    main()
