#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# liberty_order.py
# Liberty timing groups in a fixed order
# -----------------------------------------------------------------------------

# write_timing_model gives the timing groups of a pin timed against two
# clocks (the top's dft_scan_en against clk and ctrl_clk) in an order that
# changes from build to build. Each pin's timing groups are written here in
# the order of their related pin and timing type, in the places that the
# timing groups held, and every other line is left as it was.

import re
import sys

OPEN = re.compile(r"\{\s*$")
CLOSE = re.compile(r"^\s*\}\s*$")
PIN = re.compile(r"^\s*pin\s*\(")
TIMING = re.compile(r"^\s*timing\s*\(\s*\)")
ATTRIBUTE = re.compile(r"^\s*(related_pin|timing_type|timing_sense|when)\s*:\s*\"?([^\";]*)\"?\s*;")


def parse(lines, index):
    """The group that opens at lines[index]: (header, children, footer, next index)."""
    header = lines[index]
    children = []
    index += 1
    while index < len(lines):
        line = lines[index]
        if CLOSE.match(line):
            return [header, children, line], index + 1
        if OPEN.search(line):
            group, index = parse(lines, index)
            children.append(group)
        else:
            children.append(line)
            index += 1
    raise ValueError(f"group at '{header.strip()}' is not closed")


def key(group):
    found = {}
    for child in group[1]:
        if isinstance(child, str):
            match = ATTRIBUTE.match(child)
            if match:
                found[match.group(1)] = match.group(2)
    return (found.get("related_pin", ""), found.get("timing_type", ""),
            found.get("timing_sense", ""), found.get("when", ""), "".join(text(group)))


def order(group):
    children = group[1]
    for child in children:
        if isinstance(child, list):
            order(child)
    if PIN.match(group[0]):
        places = [n for n, child in enumerate(children) if isinstance(child, list) and TIMING.match(child[0])]
        ranked = sorted((children[n] for n in places), key=key)
        for n, timing in zip(places, ranked):
            children[n] = timing


def text(group):
    out = [group[0]]
    for child in group[1]:
        out.extend(text(child) if isinstance(child, list) else [child])
    out.append(group[2])
    return out


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: liberty_order.py LIBERTY")
    lines = open(sys.argv[1]).read().splitlines(keepends=True)
    out = []
    index = 0
    while index < len(lines):
        if CLOSE.match(lines[index]):
            raise ValueError(f"line {index + 1} closes a group that is not open")
        if OPEN.search(lines[index]):
            group, index = parse(lines, index)
            order(group)
            out.extend(text(group))
        else:
            out.append(lines[index])
            index += 1
    sys.stdout.write("".join(out))


if __name__ == "__main__":
    main()
