#!/usr/bin/env python3
# ----------------------------------------------------------------
# check_clock_slew.py  Clock-path slew limits found and measured
# ----------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys


def commands(path):
    """The commands of a constraints file, continuations joined, comments dropped."""
    with open(path) as source:
        text = source.read().replace("\\\n", " ")
    found = []
    for line in text.splitlines():
        for command in line.split(";"):
            command = command.strip()
            if command.startswith("#"):
                break
            if command:
                found.append(command)
    return found


def main():
    parser = argparse.ArgumentParser(description="clock-path slew limits")
    parser.add_argument("--sdc", nargs=3, action="append", required=True, metavar=("LEVEL", "MODE", "FILE"))
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--layout", required=True, help="command that runs a layout script")
    parser.add_argument("--log", required=True, help="folder of the session logs")
    arguments = parser.parse_args()

    limited = []
    for level, mode, path in arguments.sdc:
        if not os.path.exists(path):
            print(f"FAIL missing input: {path}")
            sys.exit(2)
        # A limit set inside a loop or a procedure counts as well
        lines = [command for command in commands(path)
                 if re.search(r"(^|[\s{\[])set_max_transition\s", command) and re.search(r"\s-clock_path(\s|$)", command)]
        print(f"{path:<40} {level:<9} {mode:<6} {len(lines)} clock-path slew limits")
        if lines:
            limited.append((level, mode, path))
    print("-" * 78)
    if not limited:
        print("PASS clock slew: no constraints file sets set_max_transition -clock_path, "
              "so no clock-path slew limit applies and there is nothing to measure")
        return

    os.makedirs(arguments.log, exist_ok=True)
    failed = []
    for level, mode, path in limited:
        for corner in arguments.corners:
            environment = dict(os.environ, CHECK_LEVEL=level, CHECK_MODE=mode, CHECK_SDC=path, CHECK_CORNER=corner)
            log = os.path.join(arguments.log, f"clock_slew_{level}_{mode}_{corner}.log")
            with open(log, "w") as output:
                status = subprocess.run(f"{arguments.layout} scripts/check_clock_slew.tcl", shell=True,
                                        env=environment, stdout=output, stderr=subprocess.STDOUT).returncode
            # The table without the tool's own messages
            with open(log) as output:
                table = [line.rstrip() for line in output
                         if not re.match(r"(read |wrote |generated-by|\[INFO|\[WARNING|Error)", line)]
            print("\n".join(table))
            if status != 0:
                failed.append(f"{level} {mode} {corner} (exit {status}, {log})")
    if failed:
        print("FAIL clock slew: " + "; ".join(failed))
        sys.exit(1)
    print("PASS clock slew")


if __name__ == "__main__":
    main()
