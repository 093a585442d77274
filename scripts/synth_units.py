#!/usr/bin/env python3
# ----------------------------------------------------------------
# synth_units.py  Top cells by unit from a hierarchical synthesis
# ----------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter, defaultdict

# Units of the top, by module name without variant suffixes. Modules
# below these count with the unit that instantiates them.
UNITS = [
    ("receivers and link FIFOs", ["ttm_link_rx"]),
    ("shot unit", ["ttm_shot_unit"]),
    ("top merge and port buffers", ["ttm_top_merge"]),
    ("output FIFO and serializer", ["ttm_out_fifo", "ttm_serializer", "ttm_delay_line"]),
    ("SPI registers", ["ttm_spi_slave", "ttm_reg_bus", "ttm_top_regs"]),
    ("BIST sequencer", ["ttm_bist_seq"]),
    ("reset control", ["ttm_reset_ctrl", "ttm_reset_sync"]),
    ("pads", ["ttm_pad_in", "ttm_pad_out", "ttm_pad_vdd", "ttm_pad_vss", "ttm_pad_iovdd", "ttm_pad_iovss"]),
]
REST = "rest of ttm_top"
BEAMS = "beam partitions (views)"
BEAM_CELL = "ttm_beam"
PAD_CELL = re.compile(r"^sg13g2_IOPad")


class Module:
    def __init__(self):
        self.cells = Counter()
        self.area = defaultdict(float)
        self.children = Counter()


def base_name(module):
    return re.sub(r"(__[0-9a-f]+)?(\$\d+)?$", "", module)


def read_usage(path):
    """Cells and submodules of each module in a cell usage report."""
    modules = {}
    current = None
    in_children = False
    total = None
    with open(path) as report:
        for line in report:
            header = re.match(r"^=== (.+) ===$", line.strip())
            if header:
                name = header.group(1)
                current = None if name == "design hierarchy" else Module()
                if current is not None:
                    modules[name] = current
                in_children = False
                continue
            fields = line.split()
            if len(fields) == 3 and fields[2] == "cells":
                if current is None:
                    total = int(fields[0])
                continue
            if current is None:
                continue
            if len(fields) == 3 and fields[1:] == ["-", "submodules"]:
                in_children = True
                continue
            if in_children and len(fields) == 3 and fields[1] == "-":
                current.children[fields[2]] += int(fields[0])
                continue
            if len(fields) == 3 and re.match(r"^\d+$", fields[0]) and re.match(r"^[\d.]+$", fields[1]):
                current.cells[fields[2]] += int(fields[0])
                current.area[fields[2]] += float(fields[1])
    if not modules:
        sys.exit(f"synth_units: no module in {path}")
    return modules, total


def read_registers(paths):
    """Names of flip-flop and latch cells in Liberty files."""
    registers = set()
    for path in paths:
        cell = None
        with open(path) as liberty:
            for line in liberty:
                found = re.match(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                if cell and re.match(r"^\s*clock_gating_integrated_cell\b", line):
                    registers.discard(cell)
                    cell = None
                elif cell and re.match(r"^\s*(ff|latch)\s*\(", line):
                    registers.add(cell)
    if not registers:
        sys.exit("synth_units: no register cell in the Liberty files")
    return registers


def roll_up(modules, top):
    """Copies of every module under the top, by the unit they serve."""
    placed = Counter()
    stack = [(top, 1, REST)]
    while stack:
        name, copies, unit = stack.pop()
        placed[name, unit] += copies
        for child, count in modules[name].children.items():
            if child not in modules:
                sys.exit(f"synth_units: submodule {child} has no entry")
            own = unit_of(child) if unit == REST else None
            stack.append((child, copies * count, own or unit))
    return placed


def unit_of(module):
    name = base_name(module)
    for unit, members in UNITS:
        if name in members:
            return unit
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--hier", required=True, help="cell usage of the run with modules kept")
    parser.add_argument("--flat", required=True, help="cell usage of the flat run")
    parser.add_argument("--top", default="ttm_top")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files of the cells")
    args = parser.parse_args()

    modules, hier_total = read_usage(args.hier)
    flat_modules, flat_total = read_usage(args.flat)
    registers = read_registers(args.lib)
    if args.top not in modules or args.top not in flat_modules:
        sys.exit(f"synth_units: {args.top} missing from a report")

    placed = roll_up(modules, args.top)
    names = [unit for unit, _ in UNITS] + [REST, BEAMS]
    cells = Counter()
    regs = Counter()
    area = defaultdict(float)
    by_module = Counter()
    by_module_regs = Counter()
    hier_cells = Counter()
    for (name, owner), copies in placed.items():
        module = modules[name]
        for cell, count in module.cells.items():
            if cell == BEAM_CELL:
                unit = BEAMS
            elif PAD_CELL.match(cell):
                unit = "pads"
            else:
                unit = owner
            cells[unit] += count * copies
            area[unit] += module.area[cell] * copies
            hier_cells[cell] += count * copies
            by_module[base_name(name)] += count * copies
            if cell in registers:
                regs[unit] += count * copies
                by_module_regs[base_name(name)] += count * copies

    total = sum(cells.values())
    if hier_total is not None and total != hier_total:
        sys.exit(f"synth_units: units add up to {total}, the report says {hier_total}")
    flat_cells = flat_modules[args.top].cells
    if any(flat_modules[args.top].children.values()):
        sys.exit("synth_units: the flat report holds submodules")
    flat_count = sum(flat_cells.values())
    flat_regs = sum(count for cell, count in flat_cells.items() if cell in registers)

    print(f"Top cells by unit ({args.top}, modules kept)")
    print()
    print(f"{'Unit':<30} {'Cells':>8} {'Registers':>10} {'Area (um2)':>13}")
    print(f"{'-' * 30} {'-' * 8} {'-' * 10} {'-' * 13}")
    for unit in names:
        print(f"{unit:<30} {cells[unit]:>8,} {regs[unit]:>10,} {area[unit]:>13,.0f}")
    print(f"{'-' * 30} {'-' * 8} {'-' * 10} {'-' * 13}")
    print(f"{'total, modules kept':<30} {total:>8,} {sum(regs.values()):>10,} {sum(area.values()):>13,.0f}")
    flat_area = sum(flat_modules[args.top].area.values())
    print(f"{'total, flat':<30} {flat_count:>8,} {flat_regs:>10,} {flat_area:>13,.0f}")
    print(f"{'difference':<30} {total - flat_count:>+8,} {sum(regs.values()) - flat_regs:>+10,} "
          f"{sum(area.values()) - flat_area:>+13,.0f}")
    print()

    print("Modules, own cells over all copies")
    print()
    print(f"{'Module':<30} {'Cells':>8} {'Registers':>10}")
    print(f"{'-' * 30} {'-' * 8} {'-' * 10}")
    for name, count in by_module.most_common():
        print(f"{name:<30} {count:>8,} {by_module_regs[name]:>10,}")
    print()

    change = {cell: hier_cells[cell] - flat_cells.get(cell, 0) for cell in set(hier_cells) | set(flat_cells)}
    buffers = sum(delta for cell, delta in change.items() if re.match(r"^sg13g2_(buf|inv)_", cell))
    stored = sum(delta for cell, delta in change.items() if cell in registers)
    print("Difference to the flat run")
    print()
    print(f"{'buffers and inverters':<30} {buffers:>+8,}")
    print(f"{'registers':<30} {stored:>+8,}")
    print(f"{'other cells':<30} {total - flat_count - buffers - stored:>+8,}")
    print()
    print(f"{'Cell, ten largest changes':<30} {'Kept':>8} {'Flat':>8} {'Change':>8}")
    print(f"{'-' * 30} {'-' * 8} {'-' * 8} {'-' * 8}")
    for cell in sorted(change, key=lambda c: (-abs(change[c]), c))[:10]:
        if change[cell] == 0:
            break
        print(f"{cell:<30} {hier_cells[cell]:>8,} {flat_cells.get(cell, 0):>8,} {change[cell]:>+8,}")

if __name__ == "__main__":
    main()
