#!/usr/bin/env python3
# ----------------------------------------------------------------
# proof_job.py  Equivalence job for one release against another
# ----------------------------------------------------------------

import argparse
import os
import re
import sys


def group(text, start):
    """Returns the text of the group whose opening brace ends at start."""
    depth = 1
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position]
    return text[start:]


def pad_functions(lib_paths):
    """Maps each pad cell of the libraries to {output pin: input pin}."""
    pads = {}
    for path in lib_paths:
        with open(path) as source:
            text = source.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            body = group(text, cell.end())
            # Three-state pads keep their cell
            if not re.search(r"\bpad_cell\s*:\s*true", body) or "three_state" in body:
                continue
            wires = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                block = group(body, pin.end())
                function = re.search(r"\bfunction\s*:\s*\"\s*(\w+)\s*\"", block)
                if function:
                    wires[pin.group(1)] = function.group(1)
            if wires:
                pads[cell.group(1)] = wires
    return pads


def through_pads(text, pads):
    """Replaces each pad instance by assigns that follow its Liberty function."""
    def replace(match):
        cell = match.group(1)
        nets = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
        assigns = []
        for output, source in pads[cell].items():
            if nets.get(output) and nets.get(source):
                assigns.append(f"  assign {nets[output]} = {nets[source]} ;\n")
        return "".join(assigns)

    if not pads:
        return text
    cells = "|".join(re.escape(cell) for cell in pads)
    return re.sub(r"^\s*(" + cells + r")\s+(\\\S+|\S+)\s*\((.*?)\);[ \t]*\n", replace, text, flags=re.S | re.M)


def input_ports(text, top):
    """Maps the input ports of the top module of a structural netlist to their widths."""
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        sys.exit(f"proof_job: no module {top}")
    ports = {}
    for high, low, name in re.findall(r"\binput\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)", module.group(1)):
        ports[name] = abs(int(high) - int(low)) + 1 if high else 1
    return ports


def add_input(text, top, name):
    """Gives the top module an input that nothing reads."""
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(", text)
    if not header:
        sys.exit(f"proof_job: no module {top}")
    end = text.index(");", header.end())
    return (text[:header.end()] + name + ", " + text[header.end():end + 2]
            + f"\n  input {name};" + text[end + 2:])


def box_blocks(text):
    """Maps each box of a boxes file to its text and its port declarations."""
    boxes = {}
    pattern = r"(?:^// (\S+): [^\n]*\n)?^\(\* blackbox \*\)\s*module\s+(\S+?)\s*\((.*?)\);(.*?)^endmodule\n?"
    for match in re.finditer(pattern, text, re.S | re.M):
        declarations = dict((name, line.strip()) for line, name in re.findall(
            r"^(\s*(?:input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;)", match.group(4), re.M))
        boxes[match.group(2)] = (match.group(0), declarations)
    return boxes


def box_instances(text, boxes):
    """Maps each instance of a box to its type and the span of its head."""
    instances = {}
    if boxes:
        names = "|".join(re.escape(name) for name in boxes)
        for match in re.finditer(r"^  (" + names + r")\s+(\\\S+|\S+)\s*\(", text, re.M):
            instances[match.group(2)] = (match.group(1), match.start(1), match.end())
    return instances


def widen_boxes(golden, golden_boxes, candidate, candidate_boxes, held):
    """Gives a golden box the held inputs that its candidate partner gained.

    A module proven at its ports may gain an input that the proofs hold,
    such as scan_en with its clock gates. Its golden box then takes the
    candidate's ports, with that pin on the golden's own held input, so
    the candidate still has to drive the pin from the held value.
    """
    golden_types = box_blocks(golden_boxes)
    candidate_types = box_blocks(candidate_boxes)
    partners = box_instances(candidate, candidate_types)
    edits = []
    for instance, (golden_type, start, end) in box_instances(golden, golden_types).items():
        partner = partners.get(instance)
        if not partner:
            continue
        candidate_type = partner[0]
        ours = golden_types[golden_type][1]
        theirs = candidate_types[candidate_type][1]
        extra = sorted(set(theirs) - set(ours))
        if ours == theirs or any(theirs.get(name) != line for name, line in ours.items()):
            continue
        if not extra or any(name not in held or not theirs[name].startswith("input") for name in extra):
            continue
        pins = "".join(f"\n    .{name}({name})," for name in extra)
        edits.append((start, end, candidate_type + golden[start + len(golden_type):end] + pins))
        block = candidate_types[candidate_type][0]
        if candidate_type in golden_types:
            golden_boxes = golden_boxes.replace(golden_types[candidate_type][0], block)
        elif block not in golden_boxes:
            golden_boxes += block
    for start, end, text in sorted(edits, reverse=True):
        golden = golden[:start] + text + golden[end:]
    return golden, golden_boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--golden", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--golden-boxes", required=True)
    parser.add_argument("--candidate-boxes", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--pad-lib", action="append", default=[])
    parser.add_argument("--registers", choices=["paired", "free"], required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--reset", action="append", default=[])
    parser.add_argument("--reset-cycles", type=int, default=8)
    parser.add_argument("--present-only", action="store_true")
    parser.add_argument("--race", choices=["free", "hold"], default="free")
    parser.add_argument("--budget", default="1800")
    parser.add_argument("--threads", default="4")
    args = parser.parse_args()

    # Inputs lie one folder below the job, which runs in its real folder
    folder = os.path.realpath(args.folder)
    inputs = os.path.join(folder, "in")
    os.makedirs(inputs, exist_ok=True)

    # Input pads pass the pad to the core and output pads the core to the
    # pad, so constants and resets on top ports reach the logic.
    pads = pad_functions(args.pad_lib)
    texts = {}
    boxes = {}
    for role, netlist, ports_file in (("golden", args.golden, args.golden_boxes),
                                      ("candidate", args.candidate, args.candidate_boxes)):
        with open(netlist) as source:
            texts[role] = through_pads(source.read(), pads)
        with open(ports_file) as source:
            boxes[role] = source.read()
    ports = input_ports(texts["golden"], args.top)

    # A held input that only the candidate has, such as scan_en of a
    # module that gained clock gates, is an unread input of the golden.
    constants = dict(item.split("=") for item in args.constant)
    for name in sorted(set(constants) & (set(input_ports(texts["candidate"], args.top)) - set(ports))):
        texts["golden"] = add_input(texts["golden"], args.top, name)
        ports[name] = 1
    texts["golden"], boxes["golden"] = widen_boxes(texts["golden"], boxes["golden"], texts["candidate"],
                                                   boxes["candidate"], set(constants) & set(ports))

    for role in texts:
        with open(os.path.join(inputs, role + ".v"), "w") as target:
            target.write(texts[role])
        with open(os.path.join(inputs, role + ".boxes"), "w") as target:
            target.write(boxes[role])

    # A module proven at its ports takes the clocks and resets it has
    def kept(names):
        missing = [name for name in names if name not in ports]
        if missing and not args.present_only:
            sys.exit(f"proof_job: {args.top} has no input {', '.join(missing)}")
        return [name for name in names if name in ports]

    # A clock bus counts bit by bit
    clocks = [clock if ports[clock] == 1 else f"{clock}[{bit}]"
              for clock in kept(args.clock) for bit in range(ports[clock])]
    if not clocks:
        sys.exit(f"proof_job: {args.top} has none of the clocks {', '.join(args.clock)}")
    constants = {name: constants[name] for name in kept(list(constants))}
    resets = dict(item.split("=") for item in args.reset)
    resets = {name: resets[name] for name in kept(list(resets))}
    if args.registers == "free" and not resets:
        sys.exit(f"proof_job: {args.top} has none of the resets {', '.join(args.reset)}")

    def mapping(items):
        return "{" + ", ".join(f"{name}: {value}" for name, value in items.items()) + "}"

    libs = ", ".join(f"'{os.path.realpath(lib)}'" for lib in args.lib)
    job = f"""input_paths:
  - ['in/golden.v', 'in/golden.boxes']
  - ['in/candidate.v', 'in/candidate.boxes']
verilog_design1_top: '{args.top}'
verilog_design2_top: '{args.top}'
liberty_files: [{libs}]
fine_cells: both
clock: [{", ".join(f"'{clock}'" for clock in clocks)}]
constants: {mapping(constants)}
clock_gates: as_enables
"""
    if args.registers == "paired":
        job += "registers: paired\n"
    else:
        job += f"""registers: free
mode: reset
reset: {mapping(resets)}
reset_cycles: {args.reset_cycles}
"""
        # The resets are released by synchronizers, never at a clock edge
        if args.race == "hold":
            job += "race: hold\n"

    # Several clocks: glitches and crossings are left unchecked
    if len(clocks) > 1:
        job += "control_rule: off\n"
        if args.registers == "free":
            job += "crossings: best_effort\n"

    job += f"""report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: {args.budget}
threads: {args.threads}
"""
    with open(os.path.join(folder, "job.yaml"), "w") as target:
        target.write(job)


if __name__ == "__main__":
    main()
