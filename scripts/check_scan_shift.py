#!/usr/bin/env python3
# ----------------------------------------------------------------
# check_scan_shift.py  Scan chains traced, shifted and compared
# ----------------------------------------------------------------

import argparse
import math
import os
import re
import sys

from check_netlist import NetlistError, port_directions, read_directions, read_netlists

CHAINS = 11
CLOCK_PORTS = ["core_clk", "fe_clk0", "fe_clk1", "fe_clk2", "fe_clk3", "rec_clk"]
# Shift mode: the tester's 25 MHz on every clock pad
PERIOD_NS = 40
HELD = {"rst_n": 1, "test_mode": 1, "scan_en": 1, "spi_cs_n": 1}

# Cells that pass one signal through, and the pin it comes from
PASSING = [
    (re.compile(r"sg13g2_(buf|dlygate|dlyb)\w*"), "A", False),
    (re.compile(r"sg13g2_inv_\d+"), "A", True),
    (re.compile(r"sg13g2_IOPadIn"), "pad", False),
    (re.compile(r"sg13g2_IOPadOut\w*"), "c2p", False),
]
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+")

CLOCK_GATE_MODELS = """\
// Models of the cells that the Liberty reader leaves out
module sg13g2_lgcp_1 (output GCLK, input GATE, input CLK);
  reg enable;
  always @(CLK or GATE)
    if (!CLK)
      enable = GATE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


def fail(text):
    print(f"FAIL {text}")
    sys.exit(2)


class Design:
    """The top netlist with the partition's module, and the cells' pin directions."""

    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = directions
        self.drivers = {}
        for module in modules.values():
            drivers = {}
            for instance in module.instances:
                if instance.cell in directions:
                    ports = directions[instance.cell]
                elif instance.cell in modules:
                    ports = modules[instance.cell].directions
                else:
                    raise NetlistError(f"{module.name}: no model of {instance.cell}")
                for pin, net in instance.pins.items():
                    if ports.get(pin) == "output":
                        drivers[net] = (instance, pin)
            self.drivers[module.name] = drivers

    def passing(self, cell):
        for pattern, pin, inverts in PASSING:
            if pattern.fullmatch(cell):
                return pin, inverts
        return None

    def back(self, module, net, on_register, clock=False):
        """Follows a net back to an input port of the top. Registers on the
        way are handed to on_register, which names the net to go on from.
        Returns the port and the number of inversions."""
        inversions = 0
        path = [(module, None)]
        for _ in range(100000):
            name = path[-1][0]
            current = self.modules[name]
            if net in current.assigns:
                net = current.assigns[net]
                continue
            if current.directions.get(net) == "input":
                if len(path) == 1:
                    return net, inversions
                name, instance = path.pop()
                net = instance.pins.get(net)
                if net is None:
                    raise NetlistError(f"port of {instance.name} is not connected")
                continue
            driver = self.drivers[name].get(net)
            if driver is None:
                raise NetlistError(f"{net} in {name} has no driver")
            instance, pin = driver
            if instance.cell in self.modules:
                path.append((instance.cell, instance))
                net = pin
                continue
            passing = self.passing(instance.cell)
            if passing:
                source, inverts = passing
                net = instance.pins[source]
                inversions += inverts
            elif clock and CLOCK_GATE.fullmatch(instance.cell) and pin == "GCLK":
                net = instance.pins["CLK"]
            elif not clock and "SCD" in instance.pins and pin == "Q":
                net = on_register([entry[1] for entry in path[1:]], instance)
            else:
                raise NetlistError(f"passes {instance.cell} {instance.name} (pin {pin}) in {name}")
        raise NetlistError("loop")


def registers(design, module, prefix=""):
    """Every flip-flop of the design, with its hierarchical name."""
    for instance in design.modules[module].instances:
        if instance.cell in design.modules:
            yield from registers(design, instance.cell, prefix + instance.name.lstrip("\\") + "/")
        elif "CLK" in instance.pins and "Q" in instance.pins:
            yield prefix + instance.name.lstrip("\\"), instance


def chain_lag(edges):
    """Cycles from a bit driven on scan_in, a quarter period after a rising
    edge, to its sample on scan_out an eighth of a period after a rising
    edge, for flip-flops that take the given source edges in chain order."""
    time = 0.25
    for edge in edges:
        if edge == "rise":
            time = math.floor(time) + 1.0
        else:
            time = math.floor(time - 0.5) + 1.5
    return math.floor(time - 0.125) + 1


def prepare(arguments):
    for path in [arguments.top_netlist, arguments.beam_netlist] + arguments.models:
        if not os.path.exists(path):
            fail(f"missing input: {path}")
    try:
        modules = read_netlists([arguments.top_netlist, arguments.beam_netlist])
        directions = read_directions(arguments.models)
        directions.update(port_directions(CLOCK_GATE_MODELS))
    except NetlistError as error:
        fail(f"netlist: {error}")
    if "ttm_top" not in modules or "ttm_beam" not in modules:
        fail("the netlists hold no ttm_top or no ttm_beam")

    # Cells without a Liberty model (pad fillers, corners and bond pads)
    # are given empty models. They drive nothing, so a logic cell among
    # them would break a chain's trace.
    physical = {}
    for module in modules.values():
        for instance in module.instances:
            if instance.cell not in directions and instance.cell not in modules:
                physical.setdefault(instance.cell, set()).update(instance.pins)
    print(f"cells without a Liberty model, taken as empty: {' '.join(sorted(physical)) or 'none'}")
    os.makedirs(arguments.out, exist_ok=True)
    extra = os.path.join(arguments.out, "extra_cells.v")
    with open(extra, "w") as models:
        models.write(CLOCK_GATE_MODELS)
        for cell, pins in sorted(physical.items()):
            models.write(f"\nmodule {cell} ({', '.join(sorted(pins))});\n")
            for pin in sorted(pins):
                models.write(f"  inout {pin};\n")
            models.write("endmodule\n")
    for cell, pins in physical.items():
        directions[cell] = {pin: "inout" for pin in pins}
    try:
        design = Design(modules, directions)
    except NetlistError as error:
        fail(f"netlist: {error}")

    chains = []
    on_chains = set()
    for chain in range(CHAINS):
        members = []

        def on_register(path, instance):
            prefix = "".join(entry.name.lstrip("\\") + "/" for entry in path)
            members.append((prefix + instance.name.lstrip("\\"), path, instance))
            return instance.pins["SCD"]

        try:
            port, inversions = design.back("ttm_top", f"scan_out[{chain}]", on_register)
            if port != f"scan_in[{chain}]":
                raise NetlistError(f"starts at port {port}")
            if not members:
                raise NetlistError("holds no flip-flop")
            edges, clocks = [], set()
            for name, path, instance in reversed(members):
                clock_port, edge = clock_edge(design, path, instance)
                edges.append(edge)
                clocks.add(clock_port)
                on_chains.add(name)
            chains.append((chain, len(members), ",".join(sorted(clocks)), edges.count("fall"),
                           inversions % 2, chain_lag(edges), ""))
        except NetlistError as error:
            chains.append((chain, len(members), "-", 0, 0, -1, str(error)))

    all_registers = dict(registers(design, "ttm_top"))
    outside = sorted(name for name in all_registers if name not in on_chains)

    with open(os.path.join(arguments.out, "chains.txt"), "w") as table:
        for chain, length, clocks, falls, inverted, lag, problem in chains:
            table.write(f"{chain} {length} {clocks} {falls} {inverted} {lag} {problem}\n")
        table.write(f"outside {len(outside)} {' '.join(outside[:20])}\n")
    write_bench(arguments, design, chains)
    with open(os.path.join(arguments.out, "files.f"), "w") as files:
        for path in arguments.models + [extra,
                                        arguments.top_netlist, arguments.beam_netlist,
                                        os.path.join(arguments.out, "scan_tb.sv")]:
            files.write(os.path.abspath(path) + "\n")
    print(f"traced {CHAINS} chains over {len(all_registers)} flip-flops, {len(outside)} outside every chain")


def clock_edge(design, path, instance):
    """The clock port of a register, and the edge of it that the register takes."""
    module = path[-1].cell if path else "ttm_top"
    inversions = 0
    net = instance.pins["CLK"]
    # Inside a partition the clock is followed to its port, then onward
    # from the instance's pin at the top.
    stack = list(path)
    while True:
        port, more = design.back(module, net, None, clock=True)
        inversions += more
        if not stack:
            return port, "fall" if inversions % 2 else "rise"
        parent = stack.pop()
        module = stack[-1].cell if stack else "ttm_top"
        net = parent.pins[port]


def write_bench(arguments, design, chains):
    top = design.modules["ttm_top"]
    ports = {}
    for bit, kind in top.directions.items():
        name = bit.split("[")[0]
        ports.setdefault(name, [kind, 0])
        if "[" in bit:
            ports[name][1] = max(ports[name][1], int(bit.split("[")[1].rstrip("]")) + 1)
    cycles = 2 * max([lag for *_, lag, problem in chains if lag > 0] + [1]) + 8

    declarations, connections, settings = [], [], []
    for name, (kind, width) in sorted(ports.items()):
        vector = f"[{width - 1}:0] " if width else ""
        if kind == "output":
            declarations.append(f"  wire  {vector}{name};")
        elif name in CLOCK_PORTS:
            declarations.append(f"  wire  {vector}{name};")
            settings.append(f"  assign {name} = clock;")
        else:
            declarations.append(f"  logic {vector}{name};")
            if name != "scan_in":
                settings.append(f"  initial {name} = '{HELD.get(name, 0)};")
        connections.append(f"    .{name} ({name})")
    lags = ", ".join(str(lag) for *_, lag, problem in chains)
    inverted = ", ".join(str(chain[4]) for chain in chains)

    bench = f"""\
// ----------------------------------------------------------------
// scan_tb.sv  Scan shift bench written by check_scan_shift.py
// ----------------------------------------------------------------
`timescale 1ns/1ps
module scan_tb;
  localparam int Chains = {CHAINS};
  localparam int Cycles = {cycles};
  localparam int Period = {PERIOD_NS};
  localparam int Lag [Chains] = '{{{lags}}};
  localparam bit Inverted [Chains] = '{{{inverted}}};

  logic clock = 1'b0;
{chr(10).join(declarations)}
{chr(10).join(settings)}

  ttm_top dut (
{("," + chr(10)).join(connections)}
  );

  logic [Chains-1:0] sent [Cycles];
  logic [Chains-1:0] seen [Cycles];
  int compared;
  int wrong;
  int unknown;

  // A rising edge opens every cycle, the bit on scan_out is taken an eighth
  // of a period later and the next bit is driven a quarter period later.
  initial begin
    scan_in = '0;
    #(Period);
    for (int cycle = 0; cycle < Cycles; cycle++) begin
      clock = 1'b1;
      #(Period / 8.0);
      seen[cycle] = scan_out;
      #(Period / 8.0);
      sent[cycle] = $urandom;
      scan_in = sent[cycle];
      #(Period / 4.0);
      clock = 1'b0;
      #(Period / 2.0);
    end
    for (int chain = 0; chain < Chains; chain++) begin
      compared = 0;
      wrong = 0;
      unknown = 0;
      if (Lag[chain] > 0) begin
        for (int cycle = Lag[chain]; cycle < Cycles; cycle++) begin
          compared++;
          if ($isunknown(seen[cycle][chain]))
            unknown++;
          else if (seen[cycle][chain] !== (sent[cycle - Lag[chain]][chain] ^ Inverted[chain]))
            wrong++;
        end
      end
      $display("scan: chain %0d lag %0d compared %0d wrong %0d unknown %0d", chain, Lag[chain], compared, wrong, unknown);
    end
    $display("scan: done");
    $finish;
  end
endmodule
"""
    with open(os.path.join(arguments.out, "scan_tb.sv"), "w") as output:
        output.write(bench)


def judge(arguments):
    for path in (arguments.chains, arguments.log):
        if not os.path.exists(path):
            fail(f"missing input: {path}")
    chains = {}
    outside = None
    with open(arguments.chains) as table:
        for line in table:
            fields = line.rstrip("\n").split(" ", 6)
            if fields[0] == "outside":
                outside = (int(fields[1]), line.split()[2:])
                continue
            chain, length, clocks, falls, inverted, lag = fields[:6]
            chains[int(chain)] = dict(length=int(length), clocks=clocks, falls=int(falls),
                                      inverted=int(inverted), lag=int(lag), problem=fields[6] if len(fields) > 6 else "")
    results, done = {}, False
    pattern = re.compile(r"scan: chain (\d+) lag (-?\d+) compared (\d+) wrong (\d+) unknown (\d+)$")
    with open(arguments.log) as log:
        for line in log:
            if not line.startswith("scan:"):
                continue
            line = line.strip()
            if line == "scan: done":
                done = True
                continue
            match = pattern.match(line)
            if not match:
                fail(f"unparsed line in {arguments.log}: {line}")
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]

    rule = "-" * 78
    print(f"netlists: {arguments.stage}")
    print(rule)
    print(f"{'chain':>5} {'clock':<9} {'flops':>6} {'falling':>7} {'lag':>6} {'compared':>9} {'wrong':>6} {'unknown':>8}  verdict")
    print(rule)
    misses = 0
    for chain in range(CHAINS):
        entry = chains.get(chain)
        if entry is None:
            fail(f"chain {chain} missing from {arguments.chains}")
        if entry["lag"] < 0:
            print(f"{chain:>5} {'-':<9} {entry['length']:>6} {'-':>7} {'-':>6} {'-':>9} {'-':>6} {'-':>8}  FAIL  {entry['problem']}")
            misses += 1
            continue
        result = results.get(chain)
        if result is None:
            print(f"{chain:>5} {entry['clocks']:<9} {entry['length']:>6} {entry['falls']:>7} {entry['lag']:>6}"
                  f" {'-':>9} {'-':>6} {'-':>8}  FAIL  not simulated")
            misses += 1
            continue
        lag, compared, wrong, unknown = result
        ok = lag == entry["lag"] and compared > 0 and wrong == 0 and unknown == 0
        misses += not ok
        print(f"{chain:>5} {entry['clocks']:<9} {entry['length']:>6} {entry['falls']:>7} {lag:>6}"
              f" {compared:>9} {wrong:>6} {unknown:>8}  {'PASS' if ok else 'FAIL'}")
    print(rule)
    if outside is None:
        fail(f"{arguments.chains} lacks the count of flip-flops outside the chains")
    print(f"flip-flops outside every chain: {outside[0]} (limit 0)  {'PASS' if outside[0] == 0 else 'FAIL'}")
    for name in outside[1][:10]:
        print(f"  {name}")
    misses += outside[0] > 0
    if arguments.status != 0:
        print(f"the simulator ended with status {arguments.status}")
        misses += 1
    if not done:
        print("the bench did not reach its end")
        misses += 1
    print(rule)
    if misses:
        print(f"FAIL scan shift: {misses} misses")
        sys.exit(1)
    print("PASS scan shift")


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain")
    steps = parser.add_subparsers(dest="step", required=True)
    first = steps.add_parser("prepare")
    first.add_argument("--top-netlist", required=True)
    first.add_argument("--beam-netlist", required=True)
    first.add_argument("--models", nargs="+", required=True)
    first.add_argument("--out", required=True)
    second = steps.add_parser("judge")
    second.add_argument("--chains", required=True)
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
