#!/usr/bin/env python3
# ----------------------------------------------------------------
# check_x_reset.py  Control outputs known after reset, four states
# ----------------------------------------------------------------

import argparse
import os
import re
import sys

from check_netlist import NetlistError, read_directions, read_netlists

# Control outputs of the chip that must be known once rst_n rises
WATCHED = ["out_valid", "spi_miso", "out_fclk"] + [f"scan_out[{bit}]" for bit in range(11)]

# Functional mode with the link and SPI idle. Each clock runs at its own
# period and phase, since the clocks are asynchronous to each other.
CLOCKS = {"core_clk": (8.474, 0.0), "fe_clk0": (10.0, 1.1), "fe_clk1": (10.0, 2.3),
          "fe_clk2": (10.0, 3.7), "fe_clk3": (10.0, 6.1), "rec_clk": (10.0, 0.4)}
HELD = {"spi_cs_n": 1}
RESET_NS = 200.0
WATCH_NS = 2000.0
STEP_NS = 0.25


def fail(text):
    print(f"FAIL {text}")
    sys.exit(2)


def prepare(arguments):
    for path in [arguments.top_netlist, arguments.beam_netlist] + arguments.models:
        if not os.path.exists(path):
            fail(f"missing input: {path}")
    try:
        modules = read_netlists([arguments.top_netlist, arguments.beam_netlist])
        directions = read_directions(arguments.models)
    except NetlistError as error:
        fail(f"netlist: {error}")
    if "ttm_top" not in modules:
        fail("the netlists hold no ttm_top")

    # Cells that the kit's models lack (the bond pads) are given empty
    # models. They drive nothing, so a logic cell among them shows as X.
    missing = {}
    for module in modules.values():
        for instance in module.instances:
            if instance.cell not in directions and instance.cell not in modules:
                missing.setdefault(instance.cell, set()).update(instance.pins)
    print(f"cells without a model, taken as empty: {' '.join(sorted(missing)) or 'none'}")
    os.makedirs(arguments.out, exist_ok=True)
    extra = os.path.join(arguments.out, "extra_cells.v")
    with open(extra, "w") as models:
        models.write("// Empty models of the cells that the kit's models lack\n")
        for cell, pins in sorted(missing.items()):
            models.write(f"module {cell} ({', '.join(sorted(pins))});\n")
            for pin in sorted(pins):
                models.write(f"  inout {pin};\n")
            models.write("endmodule\n")

    top = modules["ttm_top"]
    ports = {}
    for bit, kind in top.directions.items():
        name = bit.split("[")[0]
        ports.setdefault(name, [kind, 0])
        if "[" in bit:
            ports[name][1] = max(ports[name][1], int(bit.split("[")[1].rstrip("]")) + 1)
    for watched in WATCHED:
        if top.directions.get(watched) != "output":
            fail(f"ttm_top has no output {watched}")

    declarations, connections, drives = [], [], []
    for name, (kind, width) in sorted(ports.items()):
        vector = f"[{width - 1}:0] " if width else ""
        if kind == "output":
            declarations.append(f"  wire  {vector}{name};")
        else:
            declarations.append(f"  logic {vector}{name};")
            if name in CLOCKS:
                period, phase = CLOCKS[name]
                drives.append(f"  initial begin\n    {name} = 1'b0;\n    #({phase});\n"
                              f"    forever #({period / 2}) {name} = ~{name};\n  end")
            elif name == "rst_n":
                drives.append(f"  initial begin\n    rst_n = 1'b0;\n    #({RESET_NS});\n    rst_n = 1'b1;\n  end")
            else:
                drives.append(f"  initial {name} = '{HELD.get(name, 0)};")
        connections.append(f"    .{name} ({name})")
    watched = "{" + ", ".join(WATCHED) + "}"
    names = ", ".join(f'"{name}"' for name in WATCHED)

    bench = f"""\
// ----------------------------------------------------------------
// x_reset_tb.sv  Reset bench written by check_x_reset.py
// ----------------------------------------------------------------
`timescale 1ns/1ps
module x_reset_tb;
  localparam int Watched = {len(WATCHED)};
  localparam string Names [Watched] = '{{{names}}};

{chr(10).join(declarations)}

{chr(10).join(drives)}

  ttm_top dut (
{("," + chr(10)).join(connections)}
  );

  // Every output is sampled on a fine grid, in reset and after it
  logic [Watched-1:0] outputs;
  assign outputs = {watched};
  int in_reset [Watched];
  int after_reset [Watched];
  real first_unknown [Watched];

  initial begin
    for (int index = 0; index < Watched; index++) begin
      in_reset[index] = 0;
      after_reset[index] = 0;
      first_unknown[index] = -1.0;
    end
    while ($realtime < {RESET_NS + WATCH_NS}) begin
      #({STEP_NS});
      for (int index = 0; index < Watched; index++) begin
        if ($isunknown(outputs[Watched - 1 - index])) begin
          if ($realtime < {RESET_NS})
            in_reset[index]++;
          else begin
            after_reset[index]++;
            if (first_unknown[index] < 0.0)
              first_unknown[index] = $realtime;
          end
        end
      end
    end
    for (int index = 0; index < Watched; index++)
      $display("xreset: %s in_reset %0d after_reset %0d first %0.2f", Names[index], in_reset[index],
               after_reset[index], first_unknown[index]);
    $display("xreset: done");
    $finish;
  end
endmodule
"""
    with open(os.path.join(arguments.out, "x_reset_tb.sv"), "w") as output:
        output.write(bench)
    with open(os.path.join(arguments.out, "files.f"), "w") as files:
        # The SRAM models hold their function behind this define
        files.write("+define+FUNCTIONAL\n")
        for path in arguments.models + [extra, arguments.top_netlist, arguments.beam_netlist,
                                        os.path.join(arguments.out, "x_reset_tb.sv")]:
            files.write(os.path.abspath(path) + "\n")


def judge(arguments):
    if not os.path.exists(arguments.log):
        fail(f"missing input: {arguments.log}")
    pattern = re.compile(r"xreset: (\S+) in_reset (\d+) after_reset (\d+) first (-?[0-9.]+)$")
    results, done = {}, False
    with open(arguments.log) as log:
        for line in log:
            if not line.startswith("xreset:"):
                continue
            line = line.strip()
            if line == "xreset: done":
                done = True
                continue
            match = pattern.match(line)
            if not match:
                fail(f"unparsed line in {arguments.log}: {line}")
            results[match.group(1)] = (int(match.group(2)), int(match.group(3)), float(match.group(4)))

    samples = int(WATCH_NS / STEP_NS)
    rule = "-" * 78
    print(f"netlists: {arguments.stage}")
    print(f"rst_n low for {RESET_NS:.0f} ns, then {WATCH_NS:.0f} ns watched in steps of {STEP_NS} ns")
    print(rule)
    print(f"{'output':<14} {'unknown in reset':>17} {'unknown after':>14} {'first (ns)':>11} {'limit':>6}  verdict")
    print(rule)
    misses = 0
    for name in WATCHED:
        if name not in results:
            print(f"{name:<14} {'-':>17} {'-':>14} {'-':>11} {0:>6}  FAIL  not reported")
            misses += 1
            continue
        in_reset, after, first = results[name]
        ok = after == 0
        misses += not ok
        first_text = f"{first:.2f}" if first >= 0 else "-"
        print(f"{name:<14} {in_reset:>17} {after:>14} {first_text:>11} {0:>6}  {'PASS' if ok else 'FAIL'}")
    print(rule)
    print(f"unknown after reset is judged over {samples} samples an output; in reset it is shown only")
    if arguments.status != 0:
        print(f"the simulator ended with status {arguments.status}")
        misses += 1
    if not done:
        print("the bench did not reach its end")
        misses += 1
    if misses:
        print(f"FAIL x after reset: {misses} misses")
        sys.exit(1)
    print("PASS x after reset")


def main():
    parser = argparse.ArgumentParser(description="control outputs known after reset")
    steps = parser.add_subparsers(dest="step", required=True)
    first = steps.add_parser("prepare")
    first.add_argument("--top-netlist", required=True)
    first.add_argument("--beam-netlist", required=True)
    first.add_argument("--models", nargs="+", required=True)
    first.add_argument("--out", required=True)
    second = steps.add_parser("judge")
    second.add_argument("--log", required=True)
    second.add_argument("--status", type=int, required=True)
    second.add_argument("--stage", required=True)
    arguments = parser.parse_args()
    if arguments.step == "prepare":
        prepare(arguments)
    else:
        judge(arguments)


if __name__ == "__main__":
    main()
