# ----------------------------------------------------------------
# pin_report.py  Pin margin report from the check's tables
# ----------------------------------------------------------------

import argparse
import csv
import os
import sys

LANES = [f"fe_lane{link}[{bit}]" for link in range(4) for bit in range(8)] + [f"fe_valid{link}" for link in range(4)]
LINKS = [f"link {link}" for link in range(4)]
OUTPUTS = ["out_valid"] + [f"out_data[{bit}]" for bit in range(16)]
LATENCIES = ["spi_miso"]


def order(row):
    """Lanes by link, each link's spread after its lanes, then outputs and latencies."""
    pin = row["pin"]
    if pin in LATENCIES:
        return (5, LATENCIES.index(pin))
    if pin in OUTPUTS:
        return (4, OUTPUTS.index(pin))
    if pin in LINKS:
        return (LINKS.index(pin), 99)
    link = int(pin.rstrip("]").replace("fe_valid", "").replace("fe_lane", "")[0])
    return (link, LANES.index(pin))


def read_corner(path, corner):
    if not os.path.isfile(path):
        sys.exit(f"pin_report: no table {path}, so the check at {corner} did not finish")
    with open(path, newline="") as source:
        rows = list(csv.DictReader(source))
    kinds = {"lane": LANES, "link": LINKS, "output": OUTPUTS, "latency": LATENCIES}
    for kind, names in kinds.items():
        found = sorted(row["pin"] for row in rows if row["kind"] == kind)
        if found != sorted(names):
            missing = sorted(set(names) - set(found))
            sys.exit(f"pin_report: {path} lacks {kind} rows {missing} or has extra ones")
    if any(row["corner"] != corner for row in rows):
        sys.exit(f"pin_report: {path} holds rows of another corner than {corner}")
    return sorted(rows, key=order)


def rst_table(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for line in lines:
        text.append("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip())
    text.append(rule)
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Merge the pin margin tables of the corners")
    parser.add_argument("--corner", nargs=2, action="append", metavar=("NAME", "CSV"), required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    corners = [name for name, _ in args.corner]
    tables = {name: read_corner(path, name) for name, path in args.corner}

    fields = list(tables[corners[0]][0].keys())
    with open(args.csv, "w", newline="") as target:
        writer = csv.DictWriter(target, fieldnames=fields, lineterminator="\n")
        writer.writeheader()
        for name in corners:
            writer.writerows(tables[name])

    # One row per pin and corner, with the figure of least margin
    header = ["Pin", "Corner", "Worst figure", "Limit (ns)", "Margin (ns)", "Verdict"]
    lines = []
    failures = 0
    for index, row in enumerate(tables[corners[0]]):
        for name in corners:
            other = tables[name][index]
            lines.append([row["pin"] if name == corners[0] else "", name, other["worst"],
                          f"{float(other['limit_ns']):.1f}", f"{float(other['margin_ns']):+.3f}", other["verdict"]])
            failures += other["verdict"] != "pass"

    with open(args.rst, "w") as target:
        target.write(rst_table(header, lines))
    print(f"pin_report: {len(lines)} rows of pins and links by corner, {failures} failing")


if __name__ == "__main__":
    main()
