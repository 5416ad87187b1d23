# -----------------------------------------------------------------------------
# icarus.py
# Icarus Verilog build and run of a bench
# -----------------------------------------------------------------------------

import re
import subprocess
from pathlib import Path


class IcarusError(Exception):
    pass


def simulate(top, files, out, cwd, timeout, plusargs=()):
    """Builds and runs bench TOP from FILES in folder OUT; returns the run and
    its log, whose return code the caller judges after the bench's lines."""

    # Icarus 12 leaves the kit models' delayed_* nets undriven, so no cell works
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    found = re.search(r"Icarus Verilog version (\d+)", version)
    if not found or int(found.group(1)) < 13:
        raise IcarusError("Icarus Verilog 13 or later is needed, found: "
                          f"{version.splitlines()[0] if version else 'none'}")

    # Build
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    image = out / f"{top}.vvp"
    compile_log = out / "compile.log"
    command = ["iverilog", "-g2012", "-s", top, "-o", str(image)] + [str(path) for path in files]
    with compile_log.open("w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0 or not image.is_file():
        messages = [line for line in compile_log.read_text().splitlines() if "sorry:" not in line]
        print("\n".join(messages[-20:]))
        raise IcarusError(f"iverilog returned {result.returncode}, see {compile_log}")

    # Simulation
    run_log = out / "run.log"
    command = ["vvp", "-n", str(image)] + [f"+{plusarg}" for plusarg in plusargs]
    try:
        result = subprocess.run(command, capture_output=True, text=True, cwd=cwd, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise IcarusError(f"simulation did not end within {timeout} s")
    run_log.write_text(result.stdout + result.stderr)
    return result, run_log
