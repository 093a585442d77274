#!/usr/bin/env python3
# ----------------------------------------------------------------
# power_units.py  Power breakdown of a sign-off run by unit
# ----------------------------------------------------------------

import argparse
import collections
import json
import os
import re
import sys

FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "macro_power_mw", "pad_power_mw", "leakage_power_mw", "cell_area_um2",
           "core_area_um2", "die_area_um2", "workload_ns"]

REGISTER = re.compile(r"^sg13g2_s?dfr|^sg13g2_dll")
GATE = re.compile(r"^sg13g2_s?lgcp")


def unit_of(instance, depth):
    parts = instance.split(".")
    if len(parts) == 1:
        return None
    return ".".join(parts[:min(depth, len(parts) - 1)])


def read_run(run, depth):
    report_path = os.path.join(run, "report.json")
    table_path = os.path.join(run, "power", "instances.tsv")
    for path in (report_path, table_path):
        if not os.path.isfile(path):
            sys.exit(f"power_units: {path} is missing")
    with open(report_path) as source:
        figures = json.load(source).get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        sys.exit(f"power_units: {run} gives no {', '.join(missing)}")

    # Registers and clock gates keep their hierarchical names in the flat
    # netlist, so they are counted by unit; every other cell is summed by
    # kind of cell.
    units = collections.defaultdict(lambda: [0.0, 0, 0])
    cells = collections.defaultdict(lambda: [0.0, 0])
    total = 0.0
    with open(table_path) as source:
        head = source.readline().rstrip("\n").split("\t")
        if head[:2] != ["instance", "cell"] or head[-1] != "total_w":
            sys.exit(f"power_units: {table_path} has an unknown header")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(head):
                sys.exit(f"power_units: {table_path} line {number} cannot be read")
            instance, cell, watts = fields[0], fields[1], float(fields[-1])
            total += watts
            unit = unit_of(instance, depth)
            if unit is not None and (REGISTER.match(cell) or GATE.match(cell)):
                entry = units[unit]
                entry[0] += watts
                if REGISTER.match(cell):
                    entry[1] += 1
                else:
                    entry[2] += 1
            else:
                kind = cells[cell]
                kind[0] += watts
                kind[1] += 1

    # The table holds the level's own cells; a hardened block below adds
    # its own run's power, so the run's figure can only be larger.
    if total * 1e3 > figures["power_mw"] * 1.01:
        sys.exit(f"power_units: the table of {run} sums to {total * 1e3:.2f} mW, above the run's "
                 f"{figures['power_mw']:.2f} mW")
    return figures, units, cells, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off output folder of one level")
    parser.add_argument("--before", help="an earlier run of the same level, shown beside it")
    parser.add_argument("--depth", type=int, default=1)
    parser.add_argument("--rows", type=int, default=16)
    args = parser.parse_args()

    figures, units, cells, total = read_run(args.run, args.depth)
    if args.before is None:
        print("Figure                      Value")
        for name in FIGURES:
            print(f"{name:26s}  {figures[name]:.3f}")
        print()
        print(f"Registers and clock gates by unit (instance table, {total * 1e3:.2f} mW in all cells)")
        print(f"{'Unit':34s}  {'Registers':>9s}  {'Gates':>5s}  {'mW':>7s}")
        rows = sorted(units.items(), key=lambda item: -item[1][0])
        for unit, (watts, registers, gates) in rows[:args.rows]:
            print(f"{unit:34s}  {registers:9d}  {gates:5d}  {watts * 1e3:7.3f}")
        rest = rows[args.rows:]
        if rest:
            print(f"{'other units':34s}  {sum(r[1][1] for r in rest):9d}  "
                  f"{sum(r[1][2] for r in rest):5d}  {sum(r[1][0] for r in rest) * 1e3:7.3f}")
        print()
        print("Other cells by kind, largest first")
        print(f"{'Cell':34s}  {'Count':>9s}  {'mW':>7s}")
        for cell, (watts, count) in sorted(cells.items(), key=lambda item: -item[1][0])[:8]:
            print(f"{cell:34s}  {count:9d}  {watts * 1e3:7.3f}")
        return

    # Before and after, unit by unit, in the order of the earlier run
    old_figures, old_units, old_cells, old_total = read_run(args.before, args.depth)
    print(f"{'Figure':26s}  {'before':>14s}  {'after':>14s}  {'change':>8s}")
    for name in FIGURES:
        old, new = old_figures[name], figures[name]
        change = f"{100.0 * (new - old) / old:+.1f}%" if old else "--"
        print(f"{name:26s}  {old:14.3f}  {new:14.3f}  {change:>8s}")
    print()
    print("Registers, clock gates and their power by unit, before and after")
    print(f"{'Unit':28s}  {'Registers':>15s}  {'Gates':>9s}  {'mW':>15s}")
    names = sorted(set(old_units) | set(units), key=lambda unit: -old_units.get(unit, [0.0])[0])
    for unit in names[:args.rows]:
        old = old_units.get(unit, [0.0, 0, 0])
        new = units.get(unit, [0.0, 0, 0])
        print(f"{unit:28s}  {old[1]:6d} -> {new[1]:5d}  {old[2]:3d} -> {new[2]:3d}  "
              f"{old[0] * 1e3:6.3f} -> {new[0] * 1e3:6.3f}")
    print()
    print("Other cells by kind, before and after")
    print(f"{'Cell':28s}  {'Count':>15s}  {'mW':>15s}")
    kinds = sorted(set(old_cells) | set(cells), key=lambda cell: -old_cells.get(cell, [0.0])[0])
    for cell in kinds[:8]:
        old = old_cells.get(cell, [0.0, 0])
        new = cells.get(cell, [0.0, 0])
        print(f"{cell:28s}  {old[1]:6d} -> {new[1]:5d}  {old[0] * 1e3:6.3f} -> {new[0] * 1e3:6.3f}")


if __name__ == "__main__":
    main()
