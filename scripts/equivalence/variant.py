#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# variant.py
# Edited copies of a netlist for trials of the proof
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path


def buffered(text):
    # buffer and diode on the net into the first scan flop's D pin
    flop = re.search(r"^\s*sg13g2_sdfrbpq_\d+\s+\S+\s*\((.*?)\);", text, re.M | re.S)
    pin = re.search(r"\.D\(([^()]+)\)", flop.group(1))
    net = pin.group(1).strip()
    pins = flop.group(1)[:pin.start()] + ".D(trial_buffered)" + flop.group(1)[pin.end():]
    text = text[:flop.start(1)] + pins + text[flop.end(1):]
    cells = (f" wire trial_buffered;\n"
             f" sg13g2_buf_1 trial_buffer (.A({net} ),\n    .X(trial_buffered));\n"
             f" sg13g2_antennanp trial_diode (.A({net} ));\n")
    end = text.rindex("endmodule")
    return text[:end] + cells + text[end:], f"buffer and diode on {net} ahead of a flop's D pin"


def changed(text):
    # first two-input NAND becomes a NOR
    gate = re.search(r"^(\s*)sg13g2_nand2_1(\s+)(\S+)", text, re.M)
    text = text[:gate.start()] + f"{gate.group(1)}sg13g2_nor2_1{gate.group(2)}{gate.group(3)}" + text[gate.end():]
    return text, f"{gate.group(3)} changed from sg13g2_nand2_1 to sg13g2_nor2_1"


def main():
    parser = argparse.ArgumentParser(description="Edited copies of a netlist for trials of the proof")
    parser.add_argument("kind", choices=["buffered", "changed"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()
    text, what = {"buffered": buffered, "changed": changed}[arguments.kind](Path(arguments.netlist).read_text())
    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text(text)
    print(f"{arguments.output}: {what}")


if __name__ == "__main__":
    sys.exit(main())
