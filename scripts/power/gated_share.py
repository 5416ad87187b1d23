#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gated_share.py
# Share of flops behind clock gates in the netlists
# -----------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts" / "common"))
from netlist import NetlistError, read_netlists  # noqa: E402
sys.path.insert(0, str(ROOT / "scripts" / "power"))
import report  # noqa: E402

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
TOP_NETLIST = ROOT / "build/rast_top/results/ihp-sg13g2/rast_top/base/6_final.v"
PART_NETLIST = ROOT / "build/rast_part/views_final/rast_part.v"
MIN_SHARE_PCT = report.GATED_MIN_PCT

NOT_CHECKED = [
    "whether a gate's enable ever closes (a gate held open counts as a gate)",
    "latches, which are listed but not counted as flops",
    "the function of the logic in a clock path other than buffers, inverters and gates (it ends the trace)",
]


def fail(reason):
    print(f"GATED FAIL: {reason}")
    sys.exit(1)


# ===== Liberty ================================================================

class Cells:
    """Flops, latches, clock gates, buffers and inverters of the cell library."""

    def __init__(self, path):
        self.flops = {}        # cell -> clock pin
        self.latches = set()
        self.gates = {}        # cell -> (clock pin, output pin)
        self.passes = {}       # cell -> (input pin, output pin), buffers and inverters
        self.outputs = {}      # cell -> output pins
        text = Path(path).read_text()
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, flags=re.M)]
        if not starts:
            raise NetlistError(f"no cells in {path}")
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            self.add(match.group(1), text[match.end():end])

    def add(self, name, body):
        pins = {}
        for match in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body, flags=re.M):
            following = body[match.end():]
            nxt = re.search(r"^\s*pin\s*\(", following, flags=re.M)
            block = following[:nxt.start()] if nxt else following
            direction = re.search(r"direction\s*:\s*\"?(\w+)", block)
            function = re.search(r"^\s*function\s*:\s*\"([^\"]*)\"", block, flags=re.M)
            pins[match.group(1)] = (direction.group(1) if direction else None,
                                    function.group(1).replace(" ", "") if function else None,
                                    "clock_gate_clock_pin" in block, "clock_gate_out_pin" in block)
        inputs = [pin for pin, (direction, _, _, _) in pins.items() if direction == "input"]
        outputs = [pin for pin, (direction, _, _, _) in pins.items() if direction == "output"]
        self.outputs[name] = set(outputs)
        ff = re.search(r"^\s*ff\s*\(.*?clocked_on\s*:\s*\"?([^\";]+)", body, flags=re.M | re.S)
        if ff:
            self.flops[name] = ff.group(1).strip()
        elif re.search(r"^\s*latch\s*\(", body, flags=re.M):
            self.latches.add(name)
        elif "clock_gating_integrated_cell" in body:
            clock = [pin for pin, item in pins.items() if item[2]]
            gclk = [pin for pin, item in pins.items() if item[3]]
            if len(clock) != 1 or len(gclk) != 1:
                raise NetlistError(f"clock gate {name} has no single clock and output pin")
            self.gates[name] = (clock[0], gclk[0])
        elif len(inputs) == 1 and len(outputs) == 1:
            function = pins[outputs[0]][1]
            if function in (inputs[0], f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})"):
                self.passes[name] = (inputs[0], outputs[0])


# ===== Clock trace ============================================================

class Tracer:
    """Walks clock nets back from flops to a clock port, noting the gates passed."""

    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.drivers = {}
        self.cache = {}
        self.latches = Counter()
        for name, module in modules.items():
            drivers = {}
            for lefts, rights in module.aliases:
                for left, right in zip(lefts, rights):
                    drivers[left] = ("alias", right)
            for master, instance, pins in module.instances:
                if master in modules:
                    child = modules[master]
                    for pin, bits in pins.items():
                        if child.direction(pin) == "output":
                            for bit, inner in zip(bits, child.bits(pin)):
                                drivers[bit] = ("block", instance, master, inner)
                elif master in cells.outputs:
                    for pin in cells.outputs[master]:
                        for bit in pins.get(pin, []):
                            drivers[bit] = ("cell", instance, master, pin, pins)
            self.drivers[name] = drivers

    def source(self, module_name, net, depth=0):
        """(kind, detail, gates) of a clock net within one module.

        kind is "port" with the input port bit that the trace reached, or
        "end" with the place where it stopped; gates counts the clock gates
        passed on the way.
        """
        key = (module_name, net)
        if key in self.cache:
            return self.cache[key]
        if depth > 200:
            raise NetlistError(f"clock trace in {module_name} loops at {net}")
        module = self.modules[module_name]
        driver = self.drivers[module_name].get(net)
        port = net if net in module.ports else net.split("[")[0]
        if driver is None:
            if module.ports.get(port, (None,))[0] == "input":
                result = ("port", net, 0)
            elif net.startswith("const"):
                result = ("end", f"constant {net[5:]}", 0)
            else:
                result = ("end", f"undriven net {net}", 0)
        elif driver[0] == "alias":
            result = self.source(module_name, driver[1], depth + 1)
        elif driver[0] == "block":
            result = ("end", f"output {driver[3]} of block {driver[1]}", 0)
        else:
            _, instance, master, pin, pins = driver
            if master in self.cells.gates:
                clock_pin, out_pin = self.cells.gates[master]
                inner = pins.get(clock_pin, [])
                if pin != out_pin or len(inner) != 1:
                    result = ("end", f"pin {pin} of gate {instance}", 0)
                else:
                    kind, detail, gates = self.source(module_name, inner[0], depth + 1)
                    result = (kind, detail, gates + 1)
            elif master in self.cells.passes:
                in_pin, _ = self.cells.passes[master]
                inner = pins.get(in_pin, [])
                if len(inner) != 1:
                    result = ("end", f"unconnected input of {instance} ({master})", 0)
                else:
                    result = self.source(module_name, inner[0], depth + 1)
            else:
                result = ("end", f"{instance} ({master})", 0)
        self.cache[key] = result
        return result

    def flops(self, module_name, path, context):
        """Every flop below a module instance, with its gates and clock source."""
        module = self.modules[module_name]
        found = []
        for master, instance, pins in module.instances:
            if master in self.modules:
                inner_context = (module_name, pins, context)
                found += self.flops(master, path + [instance], inner_context)
            elif master in self.cells.latches:
                self.latches[path[0] if path else module_name] += 1
            elif master in self.cells.flops:
                clock = pins.get(self.cells.flops[master], [])
                if len(clock) != 1:
                    found.append((path, instance, master, 0, f"clock pin of {instance} unconnected"))
                    continue
                found.append((path, instance, master) + self.resolve(module_name, clock[0], context))
        return found

    def resolve(self, module_name, net, context):
        """Gates on the way from a net to a top clock port, and the port or the reason it ends."""
        kind, detail, gates = self.source(module_name, net)
        while kind == "port" and context is not None:
            parent, pins, context = context
            port, _, index = detail.partition("[")
            bits = pins.get(port, [])
            inner = self.modules[module_name].bits(port)
            if detail not in inner or len(bits) != len(inner):
                return gates, f"port {detail} of {module_name} unconnected"
            kind, detail, more = self.source(parent, bits[inner.index(detail)])
            gates += more
            module_name = parent
        if kind == "port":
            return gates, None if detail in CLOCK_PORTS else f"clock from port {detail}"
        return gates, detail


CLOCK_PORTS = ("clk", "ctrl_clk")


# ===== Main ===================================================================

def prefix(name):
    """Register name without its bit and cell suffix, for grouping."""
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"(_reg)?(\[\d+\])+$", "", name)
    return name.rsplit(".", 1)[0] if "." in name else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", default=str(TOP_NETLIST))
    parser.add_argument("--part-netlist", default=str(PART_NETLIST))
    parser.add_argument("--top", default="rast_top")
    parser.add_argument("--liberty", default=str(LIBERTY))
    parser.add_argument("--min-pct", type=float, default=MIN_SHARE_PCT)
    parser.add_argument("--out", default=str(ROOT / "build" / "checks" / "power" / "gated_share"))
    args = parser.parse_args()

    for path in (args.top_netlist, args.part_netlist, args.liberty):
        if not Path(path).is_file():
            fail(f"missing {path}")
    try:
        cells = Cells(args.liberty)
        modules = read_netlists([args.part_netlist, args.top_netlist])
    except (NetlistError, ValueError, IndexError) as error:
        fail(f"netlist not read: {error}")
    if args.top not in modules:
        fail(f"no module {args.top} in {args.top_netlist}")
    print(f"GATED read {len(modules)} modules, {sum(len(m.instances) for m in modules.values())} instances, "
          f"{len(cells.flops)} flop cells and {len(cells.gates)} clock gate cells in the library")

    # Cells the library does not know, other than the blocks
    unknown = Counter(master for module in modules.values() for master, _, _ in module.instances
                      if master not in modules and master not in cells.outputs)
    for master, count in sorted(unknown.items()):
        print(f"GATED note: {count} instances of {master}, not a library cell, taken as no flop")

    tracer = Tracer(modules, cells)
    try:
        flops = tracer.flops(args.top, [], None)
    except NetlistError as error:
        fail(str(error))

    gated = [flop for flop in flops if flop[3] > 0 and flop[4] is None]
    unclocked = [flop for flop in flops if flop[4] is not None]
    ungated = [flop for flop in flops if flop[3] == 0 and flop[4] is None]

    # Per level and copy
    levels = Counter()
    level_gated = Counter()
    for path, _, _, gates, problem in flops:
        level = path[0] if path else args.top
        levels[level] += 1
        level_gated[level] += gates > 0 and problem is None
    for level in sorted(levels):
        print(f"GATED {level:12s} {level_gated[level]:6d} of {levels[level]:6d} flops gated "
              f"({100.0 * level_gated[level] / levels[level]:.2f}%)")
    for level, count in sorted(tracer.latches.items()):
        print(f"GATED note: {count} latches in {level}, not counted as flops")

    # Lists
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    listing = out / "ungated_flops.txt"
    groups = Counter()
    with listing.open("w") as stream:
        stream.write("# flops without a clock gate, or without a clock from clk or ctrl_clk\n")
        for path, instance, master, gates, problem in ungated + unclocked:
            where = "/".join(path + [instance])
            stream.write(f"{where}  {master}  {problem or 'clock straight from the port'}\n")
            groups[("/".join(path + [prefix(instance)]), problem or "ungated")] += 1
        stream.write("\n# by name prefix\n")
        for (group, reason), count in sorted(groups.items()):
            stream.write(f"{count:6d}  {group}  {reason}\n")
    for (group, reason), count in sorted(groups.items(), key=lambda item: -item[1])[:12]:
        print(f"GATED ungated {count:5d}  {group}  ({reason})")

    for item in NOT_CHECKED:
        print(f"GATED not checked: {item}")

    total = len(flops)
    if total == 0:
        fail("no flops found")
    share = 100.0 * len(gated) / total
    print(f"GATED list of ungated flops: {listing}")
    if unclocked:
        first = unclocked[0]
        fail(f"{len(unclocked)} flops get no clock from {' or '.join(CLOCK_PORTS)}, "
             f"first {'/'.join(first[0] + [first[1]])}: {first[4]}")
    verdict = "PASS" if share >= args.min_pct else "FAIL"

    # Figures for the hand-off table, which sits in the power folder
    summary = {"gated": len(gated), "flops": total, "share_pct": share, "limit_pct": args.min_pct,
               "levels": {level: {"gated": level_gated[level], "flops": levels[level]} for level in levels},
               "inputs": {"netlists": [report.file_record(Path(path).absolute())
                                       for path in (args.part_netlist, args.top_netlist)],
                          "liberty": args.liberty}}
    (out / "gated_share.json").write_text(json.dumps(summary, indent=2) + "\n")
    print(f"GATED {verdict}: {len(gated)}/{total} flops behind clock gates ({share:.2f}%), "
          f"limit {args.min_pct:.0f}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
