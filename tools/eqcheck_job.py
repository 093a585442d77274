#!/usr/bin/env python3
# ----------------------------------------------------------------
# eqcheck_job.py  Equivalence job for a scan netlist against RTL
# ----------------------------------------------------------------

import argparse
import os
import re
import shutil


def remove_port(text, port):
    """Drops an output port from a structural netlist, leaving its driver open."""
    name = re.escape(port)
    text = re.sub(r"(\bmodule\s+\S+\s*\()([^;]*?)\);",
                  lambda m: m.group(1) + ",".join(
                      p for p in m.group(2).split(",") if p.strip() != port) + ");",
                  text, count=1, flags=re.S)
    text = re.sub(r"^\s*output\s+" + name + r"\s*;\s*\n", "", text, flags=re.M)
    text = re.sub(r"^\s*assign\s+" + name + r"\s*=.*?;\s*\n", "", text, flags=re.M)
    text = re.sub(r"\(\s*" + name + r"\s*\)", "()", text)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--threads", default="4")
    args = parser.parse_args()

    # Inputs lie one folder below the job, which runs in its real folder
    folder = os.path.realpath(args.folder)
    inputs = os.path.join(folder, "in")
    os.makedirs(inputs, exist_ok=True)

    with open(args.netlist) as source:
        text = source.read()
    for port in args.remove_port:
        text = remove_port(text, port)
    with open(os.path.join(inputs, "net.v"), "w") as target:
        target.write(text)

    stages = os.path.join(inputs, "stages")
    shutil.rmtree(stages, ignore_errors=True)
    shutil.copytree(args.stages, stages)

    constants = ", ".join(f"{name}: {value}" for name, value in
                          (item.split("=") for item in args.constant))
    libs = ", ".join(f"'{os.path.realpath(lib)}'" for lib in args.lib)
    clocks = ", ".join(f"'{clock}'" for clock in args.clock)
    job = f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '{args.top}'
verilog_design2_top: '{args.top}'
liberty_files: [{libs}]
mode: replace
golden_x: free
coarse_cells: true
clock: [{clocks}]
constants: {{{constants}}}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: 3600
threads: {args.threads}
"""
    with open(os.path.join(folder, "job.yaml"), "w") as target:
        target.write(job)


if __name__ == "__main__":
    main()
