#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# run.py
# Icarus four-state reset check of the RTL
# -----------------------------------------------------------------------------

import argparse
import json
import os
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts" / "common"))
import icarus  # noqa: E402
BENCH = Path(__file__).resolve().parent / "rast_xstate_tb.v"

NOT_CHECKED = [
    "dft_scan_out, whose value is undefined in function",
    "test mode and scan shift (dft_scan_en and dft_test_mode held at 0)",
    "function of the outputs beyond the ID read and the frame's end",
    "gate-level netlists (only the clock gate and the SRAM are kit models here)",
]


def fail(reason):
    print(f"XSTATE FAIL: {reason}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "build" / "checks" / "xstate"))
    parser.add_argument("--swap", action="append", default=[], metavar="RTL=COPY",
                        help="simulate COPY in place of the RTL file")
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("--timeout", type=int, default=180)
    args = parser.parse_args()

    # Sources
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    design = json.loads((ROOT / "design.json").read_text())
    sources = [ROOT / name for name in design["files"]]
    for swap in args.swap:
        original, _, copy = swap.partition("=")
        names = [str(path.relative_to(ROOT)) for path in sources]
        if original not in names or not copy:
            fail(f"--swap {swap} names no RTL file of design.json")
        index = names.index(original)
        sources[index] = Path(copy).resolve()
        print(f"XSTATE note: {original} replaced by {copy}")
    models = [
        kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_1024x32_c2_bm_bist.v",
        kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
        kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
        kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
    ]
    for path in [BENCH] + sources + models:
        if not path.is_file():
            fail(f"missing {path}")

    # Build and simulation
    try:
        result, run_log = icarus.simulate("rast_xstate_tb", [BENCH] + sources + models, args.out, ROOT,
                                          args.timeout, args.plusarg)
    except icarus.IcarusError as error:
        fail(str(error))

    # Verdict from the bench's own lines
    lines = [line for line in result.stdout.splitlines() if line.startswith("XSTATE")]
    for line in lines:
        if line not in ("XSTATE PASS", "XSTATE FAIL"):
            print(line)
    print("XSTATE not checked here:")
    for item in NOT_CHECKED:
        print(f"  {item}")
    if result.returncode != 0:
        fail(f"vvp returned {result.returncode}, see {run_log}")
    if not lines or lines[-1] != "XSTATE PASS" or "XSTATE FAIL" in lines:
        fail(f"see {run_log}")
    print("XSTATE PASS")


if __name__ == "__main__":
    try:
        main()
    except FileNotFoundError as error:
        fail(f"tool not found: {error.filename}")
