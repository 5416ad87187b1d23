#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# run.py
# Icarus run of the crossbar wait-bound bench
# -----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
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

    # Icarus 12 leaves the kit models' delayed_* nets undriven, so no cell works
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    found = re.search(r"Icarus Verilog version (\d+)", version)
    if not found or int(found.group(1)) < 13:
        fail(f"Icarus Verilog 13 or later is needed, found: {version.splitlines()[0] if version else 'none'}")

    # Build
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    image = out / "rast_xbar_tb.vvp"
    compile_log = out / "compile.log"
    command = ["iverilog", "-g2012", "-s", "rast_xbar_tb", "-o", str(image), str(BENCH)]
    command += [str(path) for path in sources + models]
    with compile_log.open("w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0 or not image.is_file():
        messages = [line for line in compile_log.read_text().splitlines() if "sorry:" not in line]
        print("\n".join(messages[-20:]))
        fail(f"iverilog returned {result.returncode}, see {compile_log}")

    # Simulation
    run_log = out / "run.log"
    command = ["vvp", "-n", str(image)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation did not end within {args.timeout} s")
    run_log.write_text(result.stdout + result.stderr)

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
