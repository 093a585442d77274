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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off output folder of one level")
    parser.add_argument("--depth", type=int, default=1)
    parser.add_argument("--rows", type=int, default=16)
    args = parser.parse_args()

    report_path = os.path.join(args.run, "report.json")
    table_path = os.path.join(args.run, "power", "instances.tsv")
    for path in (report_path, table_path):
        if not os.path.isfile(path):
            sys.exit(f"power_units: {path} is missing")
    with open(report_path) as source:
        figures = json.load(source).get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        sys.exit(f"power_units: the run gives no {', '.join(missing)}")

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
            unit = unit_of(instance, args.depth)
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
        sys.exit(f"power_units: the table sums to {total * 1e3:.2f} mW, above the run's "
                 f"{figures['power_mw']:.2f} mW")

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


if __name__ == "__main__":
    main()
