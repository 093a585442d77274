# ----------------------------------------------------------------
# handoff_pins.py  Pad ring order and bond pads from the DEF
# ----------------------------------------------------------------

import argparse
import csv
import re
import sys

SUPPLIES = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}
BOND_PREFIX = "IO_BOND_"
TURNED = {"E", "W", "FE", "FW"}

# Edges in the order listed, each with its sort key along the edge
EDGES = [
    ("west", lambda pad: -pad["y"]),
    ("south", lambda pad: pad["x"]),
    ("east", lambda pad: pad["y"]),
    ("north", lambda pad: pad["x"]),
]


def plain(name):
    return name.replace("\\", "")


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def read_def(path, masters):
    """Die, the placed pad and bond pad cells, and the net on each pad pin."""
    units = 1000.0
    die = None
    cells = {}
    pad_nets = {}
    section = None
    net = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                die = (numbers[2] / units, numbers[3] / units)
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and words[2] in masters:
                match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not match:
                    sys.exit(f"handoff_pins: no placement for {words[1]}")
                cells[plain(words[1])] = {
                    "cell": words[2],
                    "x0": int(match.group(1)) / units,
                    "y0": int(match.group(2)) / units,
                    "orientation": match.group(3),
                }
            elif section in ("NETS", "SPECIALNETS"):
                if words[0] == "-":
                    net = plain(words[1])
                elif words[0].startswith("+") or words[0] == ";":
                    net = None
                if net is not None:
                    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                        if pin == "pad":
                            pad_nets[plain(instance)] = net
    if die is None:
        sys.exit("handoff_pins: the DEF has no DIEAREA")
    return die, cells, pad_nets


def centre(cell, sizes):
    width, height = sizes[cell["cell"]]
    if cell["orientation"] in TURNED:
        width, height = height, width
    return cell["x0"] + width / 2, cell["y0"] + height / 2


def rst_table(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for line in lines:
        text.append("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip())
    text.append(rule)
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Pad ring order of the chip from its final DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    pad_masters = {name for name in sizes if name.startswith("sg13g2_IOPad")}
    bond_masters = {name for name in sizes if name.startswith("bondpad")}
    (die_width, die_height), cells, pad_nets = read_def(args.def_file, pad_masters | bond_masters)

    pads = []
    for name, cell in cells.items():
        if cell["cell"] not in pad_masters:
            continue
        x, y = centre(cell, sizes)
        gaps = {"west": x, "east": die_width - x, "south": y, "north": die_height - y}
        signal = SUPPLIES.get(cell["cell"]) or pad_nets.get(name)
        if signal is None:
            sys.exit(f"handoff_pins: pad {name} has no net on its pad pin")
        bond = cells.get(BOND_PREFIX + name)
        if bond is None:
            sys.exit(f"handoff_pins: pad {name} has no bond pad {BOND_PREFIX}{name}")
        bond_x, bond_y = centre(bond, sizes)
        pads.append({
            "pad": name, "cell": cell["cell"], "signal": signal, "orientation": cell["orientation"],
            "x": x, "y": y, "edge": min(gaps, key=gaps.get), "bond_x": bond_x, "bond_y": bond_y,
        })

    rows = []
    for edge, key in EDGES:
        for index, pad in enumerate(sorted((pad for pad in pads if pad["edge"] == edge), key=key), 1):
            position = pad["x"] if edge in ("south", "north") else pad["y"]
            rows.append([edge, index, pad["signal"], pad["cell"], pad["orientation"], f"{position:.3f}",
                         f"{pad['bond_x']:.3f}", f"{pad['bond_y']:.3f}", pad["pad"]])

    with open(args.csv, "w", newline="") as target:
        writer = csv.writer(target, lineterminator="\n")
        writer.writerow(["edge", "index", "signal", "cell", "orientation", "position_um", "bond_x_um", "bond_y_um",
                         "instance"])
        writer.writerows(rows)

    header = ["Edge", "No.", "Signal", "Pad cell", "Orient", "Position (um)", "Bond pad x (um)", "Bond pad y (um)"]
    with open(args.rst, "w") as target:
        target.write(rst_table(header, [row[:8] for row in rows]))

    counts = ", ".join(f"{edge} {sum(1 for pad in pads if pad['edge'] == edge)}" for edge, _ in EDGES)
    print(f"handoff_pins: {len(pads)} pads ({counts}), die {die_width:.3f} x {die_height:.3f} um")


if __name__ == "__main__":
    main()
