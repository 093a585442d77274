#!/usr/bin/env python3
# ----------------------------------------------------------------
# design_files.py  Writes the design descriptions for sign-off
# ----------------------------------------------------------------
"""Writes design.json (ttm_top) and designs/ttm_beam.json from the RTL tree.

The two files are generated and committed; run this script after adding or
removing an RTL or bench file. With --eco it writes instead
designs/ttm_top_eco.json and designs/ttm_beam_eco.json, which read the
patched copy that `make eco-source` leaves in build/eco/src, with the runs
of its tb/runs.txt; --eco2 writes designs/ttm_top_eco2.json and
designs/ttm_beam_eco2.json from build/eco2/src (`make eco2-source`) in the
same way, and --gated writes designs/ttm_top_gated.json and
designs/ttm_beam_gated.json from build/gated/src (`make gated-source`),
whose partition also reads the clock-gate wrapper. With --check it writes nothing and fails where a
committed file differs from what it would write; --top-file names another
file to compare in place of the top's.
"""

import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Packages first, then leaf modules, then the integrating modules
BEAM_FILES = (
    ["rtl/beam/ttm_beam_pkg.sv"]
    + sorted(str(p.relative_to(ROOT)) for p in (ROOT / "rtl/merge").glob("*.sv"))
    + sorted(str(p.relative_to(ROOT)) for p in (ROOT / "rtl/beam").glob("*.sv")
             if p.name not in ("ttm_beam_pkg.sv", "ttm_beam.sv"))
    + ["rtl/beam/ttm_beam.sv"]
)
TOP_FILES = (
    sorted(str(p.relative_to(ROOT)) for p in (ROOT / "rtl/common").glob("*.sv"))
    + sorted(str(p.relative_to(ROOT)) for p in (ROOT / "rtl/top").glob("*.sv")
             if p.name != "ttm_top.sv")
    + ["rtl/top/ttm_top.sv"]
)
BENCH_FILES = ["tb/ttm_ref_pkg.sv", "tb/ttm_tb_pkg.sv"] + sorted(
    str(p.relative_to(ROOT)) for p in (ROOT / "tb").glob("*.sv")
    if p.name not in ("ttm_ref_pkg.sv", "ttm_tb_pkg.sv", "ttm_tb.sv")
) + ["tb/ttm_tb.sv"]
GATED = "--gated" in sys.argv[1:]
ECO2 = "--eco2" in sys.argv[1:]
ECO = "--eco" in sys.argv[1:] or ECO2
SOURCE = ("build/gated/src/" if GATED else "build/eco2/src/" if ECO2
          else "build/eco/src/" if ECO else "")
# The 2.0 partition gates its registers through the top's wrapper
BEAM_OWN_FILES = BEAM_FILES
if GATED:
    BEAM_OWN_FILES = BEAM_FILES[:-1] + ["rtl/top/ttm_clock_gate.sv"] + BEAM_FILES[-1:]
RUNS = [line.strip() for line in (ROOT / SOURCE / "tb/runs.txt").read_text().splitlines()
        if line.strip() and not line.startswith("#")]

SRAMS = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist"]
CORE_CLOCK = {"port": "core_clk", "period_ns": 8.474, "target_ns": 8.474}


def common(top, files, clocks, sdc, bench):
    return {
        "top": top,
        "files": files,
        "inc": [],
        "clocks": clocks,
        "reset": {"port": "rst_n", "active": "low", "sync": False},
        "bench": bench,
        "spec": "doc/specification.rst",
        "model": SOURCE + "tb/ttm_ref_pkg.sv",
        "macros": SRAMS + (["ttm_beam"] if top == "ttm_top" else []),
        "platform": "ihp-sg13g2",
        "flow": {"config": "Makefile", "sdc": sdc},
        "goal": {"figure": None, "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }


bench = {
    "top": "ttm_tb",
    "files": [SOURCE + name for name in BENCH_FILES],
    "inc": [SOURCE + "tb"],
    "data": [],
    "seconds": 40,
    "plusargs": RUNS,
    "timescale": "1ns/1ps",
}

top_clocks = [CORE_CLOCK] + [
    {"port": f"fe_clk{n}", "period_ns": 10.0, "target_ns": 10.0} for n in range(4)
] + [{"port": "rec_clk", "period_ns": 10.0, "target_ns": 10.0}]

top = common("ttm_top", [SOURCE + name for name in BEAM_FILES + TOP_FILES], top_clocks,
             ["constraints/ttm_top_func.sdc"], bench)

beam_bench = dict(bench)
beam_bench["files"] = [SOURCE + name for name in TOP_FILES + BENCH_FILES]
beam_bench["instance"] = "dut.u_beam0"
beam = common("ttm_beam", [SOURCE + name for name in BEAM_OWN_FILES], [CORE_CLOCK],
              ["constraints/ttm_beam_func.sdc"], beam_bench)

if GATED:
    outputs = {"designs/ttm_top_gated.json": top, "designs/ttm_beam_gated.json": beam}
elif ECO2:
    outputs = {"designs/ttm_top_eco2.json": top, "designs/ttm_beam_eco2.json": beam}
elif ECO:
    outputs = {"designs/ttm_top_eco.json": top, "designs/ttm_beam_eco.json": beam}
else:
    outputs = {"design.json": top, "designs/ttm_beam.json": beam}

if "--check" in sys.argv[1:]:
    top_name = next(iter(outputs))
    if "--top-file" in sys.argv[1:]:
        outputs[sys.argv[sys.argv.index("--top-file") + 1]] = outputs.pop(top_name)
    stale = [name for name, content in outputs.items()
             if not (ROOT / name).exists() or json.loads((ROOT / name).read_text()) != content]
    for name in stale:
        print(f"FAIL {name} differs from the sources; run scripts/design_files.py{' --gated' if GATED else ' --eco2' if ECO2 else ' --eco' if ECO else ''}")
    if stale:
        sys.exit(1)
    print("PASS design files agree with the sources: " + ", ".join(outputs))
else:
    (ROOT / "designs").mkdir(exist_ok=True)
    for name, content in outputs.items():
        (ROOT / name).write_text(json.dumps(content, indent=2) + "\n")
