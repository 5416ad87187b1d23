#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# run.py
# Icarus run of the crossbar wait-bound bench
# -----------------------------------------------------------------------------

import argparse
import os
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts" / "common"))
import icarus  # noqa: E402
BENCH = ROOT / "tb" / "rast_xbar_tb.sv"
SOURCES = ["rtl/rast_clock_gate.sv", "rtl/rast_update_xbar.sv"]


def fail(reason):
    print(f"XBAR BOUND FAIL: {reason}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Icarus run of the crossbar wait-bound bench")
    parser.add_argument("--out", default=str(ROOT / "build" / "checks" / "xbar_bound"))
    parser.add_argument("--swap", action="append", default=[], metavar="RTL=COPY",
                        help="simulate COPY in place of the RTL file")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    # Sources
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    sources = [ROOT / name for name in SOURCES]
    for swap in args.swap:
        original, _, copy = swap.partition("=")
        if original not in SOURCES or not copy:
            fail(f"--swap {swap} names no source of the bench")
        sources[SOURCES.index(original)] = Path(copy).resolve()
        print(f"XBAR BOUND note: {original} replaced by {copy}")
    models = [kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
              kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"]
    for path in [BENCH] + sources + models:
        if not path.is_file():
            fail(f"missing {path}")

    # Build and simulation
    try:
        result, run_log = icarus.simulate("rast_xbar_tb", [BENCH] + sources + models, args.out, ROOT,
                                          args.timeout, ())
    except icarus.IcarusError as error:
        fail(str(error))

    # Verdict from the bench's own lines
    lines = [line for line in result.stdout.splitlines() if line.startswith(("XBAR", "ERROR"))]
    print("\n".join(lines))
    if result.returncode != 0:
        fail(f"vvp returned {result.returncode}, see {run_log}")
    if not lines or not lines[-1].startswith("XBAR BOUND PASS") or any("FAIL" in line for line in lines):
        sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except FileNotFoundError as error:
        fail(f"tool not found: {error.filename}")
