# ----------------------------------------------------------------
# antenna_strict.py  Stricter antenna deck on the chip GDS
# ----------------------------------------------------------------
"""Runs the kit's antenna deck with diode credit only where a diode sits on
the net itself, and fails on a ratio above the given ceiling."""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

DECKS = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"


def strict_deck(kit_deck, deck_dir):
    """The kit's deck with the diode credit of a net taken from that net's
    own diodes, not from a driver joined only by a higher metal."""
    text = open(kit_deck).read()
    edits = [
        ("area(d) > 0.16 ? 1 : 0", "0"),
        ("{ var =>", '{ "d" => diode, var =>'),
        ("area(#{var}) / area)", "area(d) > 0.16 ? 0 : area(#{var}) / area)"),
    ]
    for old, new in edits:
        if old not in text:
            sys.exit(f"antenna_strict: the kit's deck has no '{old}'; the deck changed")
        text = text.replace(old, new)
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{deck_dir}'", text, flags=re.M)
    if count != 1:
        sys.exit("antenna_strict: the kit's deck sets script_dir other than once")
    return text


def markers(report):
    """Each marker's rule and ratio, from the report database."""
    root = ElementTree.parse(report).getroot()
    rules = [name.text for name in root.iter("name") if (name.text or "").startswith("Ant.")]
    if not rules:
        sys.exit(f"antenna_strict: {report} holds no antenna rule")
    found = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        ratios = []
        for value in values:
            kind, _, text = value.partition(":")
            if kind.strip() in ("polygon", "box", "edge", "edge-pair", "path"):
                continue
            for number in re.findall(r"[-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text):
                ratios.append(float(number))
        found.append((category, values, ratios))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--ceiling", type=float, default=220.0)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", help="judge this report and run nothing")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    report = args.report
    if report is None:
        deck_dir = os.path.join(os.environ["PDK_ROOT"], DECKS)
        deck = os.path.join(args.out, "antenna_strict.drc")
        with open(deck, "w") as handle:
            handle.write(strict_deck(os.path.join(deck_dir, "antenna.drc"), deck_dir))
        # The deck places a relative report beside its input
        report = os.path.abspath(os.path.join(args.out, "antenna_strict.lyrdb"))
        if os.path.exists(report):
            os.remove(report)
        command = [os.environ.get("KLAYOUT", "klayout"), "-b", "-r", deck, "-rd", f"input={args.gds}",
                   "-rd", f"topcell={args.top}", "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
        with open(os.path.join(args.out, "antenna_strict.log"), "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        if status != 0:
            sys.exit(f"antenna_strict: the deck ended with status {status}")
    if not os.path.exists(report):
        sys.exit(f"antenna_strict: no report {report}")

    found = markers(report)
    worst = 0.0
    failed = 0
    for category, values, ratios in found:
        if not ratios:
            print(f"FAIL  {category}: marker without a ratio: {values}")
            failed += 1
            continue
        ratio = max(ratios)
        worst = max(worst, ratio)
        verdict = "FAIL" if ratio > args.ceiling else "pass"
        failed += verdict == "FAIL"
        print(f"{verdict}  {category}: ratio {ratio:.1f} (ceiling {args.ceiling:.0f})")
    print(f"markers {len(found)}, above the ceiling {failed}, largest ratio {worst:.1f}")
    if failed:
        print("FAIL antenna_strict")
        sys.exit(1)
    print("PASS antenna_strict")


if __name__ == "__main__":
    main()
