#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# run.py
# Scan chain trace and shift simulation of a netlist
# -----------------------------------------------------------------------------

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = Path(__file__).resolve().parent / "rast_scan_shift_tb.v"

SCAN_DATA_PINS = ("SCD", "SI")
PASS_CELLS = re.compile(r"^sg13g2_(buf|dlygate\w*|dlymux\w*)_\w+$|^sg13g2_buf_\d+$")
INVERT_CELLS = re.compile(r"^sg13g2_inv_\d+$")
LOCKUP_CELLS = re.compile(r"^sg13g2_dllrq_\d+$")
SCAN_FLOPS = re.compile(r"^sg13g2_sdf")
PLAIN_FLOPS = re.compile(r"^sg13g2_(df|dl)")
PATTERN = [0, 1, 1, 0, 1, 0, 0, 1]

NOT_CHECKED = [
    "capture: functional paths into the flops (shift only, dft_scan_en held at 1)",
    "timing of the shift path (no delays but a 0.1 ns clock-to-output)",
    "flops and latches without scan (counted only)",
    "the order of flops inside a chain",
]


class TraceError(Exception):
    pass


def fail(reason):
    print(f"SCAN FAIL: {reason}")
    sys.exit(1)


# ===== Netlist reader =========================================================

def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]|\S")
    for match in pattern.finditer(text):
        token = match.group(0)
        yield token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, msb, lsb)
        self.port_order = []
        self.instances = []    # (master, name, {pin: [bit nets]})
        self.aliases = []      # (left bits, right bits)

    def bits(self, name):
        if name in self.ports:
            _, msb, lsb = self.ports[name]
            if msb is not None:
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def read_netlists(paths):
    modules = {}
    for path in paths:
        stream = list(tokens(Path(path).read_text()))
        position = 0
        while position < len(stream):
            if stream[position] != "module":
                position += 1
                continue
            end = stream.index("endmodule", position)
            module = parse_module(stream[position + 1:end])
            modules[module.name] = module
            position = end + 1
    return modules


def parse_range(statement, index):
    if index < len(statement) and statement[index] == "[":
        close = statement.index("]", index)
        msb, lsb = "".join(statement[index + 1:close]).split(":")
        return int(msb), int(lsb), close + 1
    return None, None, index


def expression_bits(module, items):
    if items[0] == "{":
        bits = []
        depth, part = 0, []
        for item in items[1:-1]:
            if item == "," and depth == 0:
                bits += expression_bits(module, part)
                part = []
                continue
            depth += item == "{"
            depth -= item == "}"
            part.append(item)
        if part:
            bits += expression_bits(module, part)
        return bits
    if len(items) == 1 and re.match(r"\d+'[bB]", items[0]):
        return [f"const{bit}" for bit in items[0].split("'")[1][1:].replace("_", "")]
    if len(items) == 4 and items[1] == "[" and items[3] == "]":
        return [f"{items[0]}[{items[2]}]"]
    if len(items) == 1:
        return module.bits(items[0])
    raise TraceError(f"unread expression in {module.name}: {' '.join(items)}")


def parse_module(stream):
    module = Module(stream[0])
    statements, current = [], []
    for item in stream[1:]:
        if item == ";":
            statements.append(current)
            current = []
        else:
            current.append(item)

    for statement in statements:
        if not statement:
            continue
        keyword = statement[0]
        if keyword == "(":
            module.port_order = [item for item in statement if item not in "(),"]
        elif keyword in ("input", "output", "inout"):
            msb, lsb, index = parse_range(statement, 1)
            for name in statement[index:]:
                if name != ",":
                    module.ports[name] = (keyword, msb, lsb)
        elif keyword in ("wire", "reg", "supply0", "supply1", "tri"):
            continue
        elif keyword == "assign":
            equal = statement.index("=")
            module.aliases.append((expression_bits(module, statement[1:equal]),
                                   expression_bits(module, statement[equal + 1:])))
        else:
            master, name = statement[0], statement[1]
            pins = {}
            index = 2
            while index < len(statement):
                if statement[index] == ".":
                    pin = statement[index + 1]
                    depth, close = 0, index + 2
                    while True:
                        depth += statement[close] == "("
                        depth -= statement[close] == ")"
                        if depth == 0:
                            break
                        close += 1
                    inner = statement[index + 3:close]
                    pins[pin] = expression_bits(module, inner) if inner else []
                    index = close + 1
                else:
                    index += 1
            module.instances.append((master, name, pins))
    return module


# ===== Chain tracer ===========================================================

class Graph:
    """Connectivity of one module, with assigns merged into one net name."""

    def __init__(self, module, modules, scan_in, scan_out):
        self.module = module
        self.modules = modules
        self.scan_in = scan_in
        self.parent = {}
        for left, right in module.aliases:
            for a, b in zip(left, right):
                self.parent[self.find(a)] = self.find(b)
        self.sinks = {}
        for master, name, pins in module.instances:
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    self.sinks.setdefault(self.find(net), []).append((master, name, pin, bit, len(nets), pins))
        self.outputs = {}
        for port, (direction, _, _) in module.ports.items():
            if direction == "output" and port.startswith(scan_out):
                for bit in module.bits(port):
                    self.outputs.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        while net in self.parent and self.parent[net] != net:
            net = self.parent[net]
        return net

    def endpoints(self, net, invert, seen):
        """Scan data pins, output ports and block inputs that a net reaches through buffers."""
        net = self.find(net)
        if net in seen:
            return []
        seen.add(net)
        found = [("port", bit, None, invert) for bit in self.outputs.get(net, [])]
        for master, name, pin, bit, width, pins in self.sinks.get(net, []):
            if pin in SCAN_DATA_PINS:
                found.append(("flop", name, pins, invert))
            elif PASS_CELLS.match(master) and pin == "A":
                for out in pins.get("X", []):
                    found += self.endpoints(out, invert, seen)
            elif LOCKUP_CELLS.match(master) and pin == "D":
                for out in pins.get("Q", []):
                    found += self.endpoints(out, invert, seen)
            elif INVERT_CELLS.match(master) and pin == "A":
                for out in pins.get("Y", []):
                    found += self.endpoints(out, not invert, seen)
            elif master in self.modules and pin.startswith(self.scan_in):
                inner = self.modules[master].bits(pin)
                port_bit = inner[bit] if width == len(inner) else f"{pin}[{bit}]"
                found.append(("block", name, (master, port_bit, pins), invert))
        return found


def trace(module_name, start, modules, graphs, cache, ports):
    """Flops and inversion from a scan input bit to the scan output bit it reaches."""
    key = (module_name, start)
    if key in cache:
        return cache[key]
    if module_name not in graphs:
        graphs[module_name] = Graph(modules[module_name], modules, *ports)
    graph = graphs[module_name]
    module = modules[module_name]

    flops, invert, net, visited = [], False, start, set()
    while True:
        found = graph.endpoints(net, invert, set())
        if not found:
            where = flops[-1] if flops else start
            raise TraceError(f"{module_name}: chain from {start} stops after {where} "
                             f"({len(flops)} flops)")
        if len(found) > 1:
            names = ", ".join(str(item[1]) for item in found[:4])
            raise TraceError(f"{module_name}: chain from {start} forks after "
                             f"{flops[-1] if flops else start} into {names}")
        kind, name, detail, invert = found[0]
        if kind == "port":
            cache[key] = (flops, invert, name)
            return cache[key]
        if kind == "block":
            master, port_bit, pins = detail
            inner_flops, inner_invert, out_bit = trace(master, port_bit, modules, graphs, cache, ports)
            flops += [f"{name}/{flop}" for flop in inner_flops]
            invert ^= inner_invert
            out_port = out_bit.split("[")[0]
            out_nets = pins.get(out_port, [])
            bits = modules[master].bits(out_port)
            net = out_nets[bits.index(out_bit)] if len(out_nets) == len(bits) else None
            if net is None:
                raise TraceError(f"{module_name}: {name}.{out_bit} is not connected")
            continue
        if name in visited:
            raise TraceError(f"{module_name}: chain from {start} loops at {name}")
        visited.add(name)
        flops.append(name)
        pins = detail
        outputs = [(pins.get("Q", []), invert), (pins.get("Q_N", []), not invert)]
        nexts = [(nets[0], polarity) for nets, polarity in outputs if nets]
        reached = [(n, p) for n, p in nexts if graph.endpoints(n, p, set())]
        if not reached:
            raise TraceError(f"{module_name}: chain from {start} stops after flop {name} "
                             f"({len(flops)} flops)")
        if len(reached) > 1:
            raise TraceError(f"{module_name}: flop {name} drives the chain from Q and Q_N")
        net, invert = reached[0]


def count_flops(module_name, modules, counts):
    """Scan flops and plain flops, blocks included."""
    if module_name in counts:
        return counts[module_name]
    scan, plain = 0, 0
    for master, _, pins in modules[module_name].instances:
        if master in modules:
            inner = count_flops(master, modules, counts)
            scan, plain = scan + inner[0], plain + inner[1]
        elif SCAN_FLOPS.match(master) or any(pin in pins for pin in SCAN_DATA_PINS):
            scan += 1
        elif PLAIN_FLOPS.match(master):
            plain += 1
    counts[module_name] = (scan, plain)
    return counts[module_name]


# ===== Main ===================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", help="Verilog netlists or databases of the top and its blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", default=str(ROOT / "build" / "checks" / "scan_shift"))
    parser.add_argument("--scan-in", default="dft_scan_in")
    parser.add_argument("--scan-out", default="dft_scan_out")
    parser.add_argument("--clocks", default="clk,ctrl_clk")
    parser.add_argument("--high", default="rst_n,ctrl_rst_n,dft_scan_en,dft_test_mode",
                        help="inputs held at 1 during shift")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    # Netlists, written from a database where one is given
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for index, path in enumerate(args.netlists):
        if not Path(path).is_file():
            fail(f"missing netlist {path}")
        if path.endswith(".odb"):
            verilog = out / (Path(path).stem + ".v")
            script = out / "write_verilog.tcl"
            script.write_text(f"read_db {Path(path).resolve()}\nwrite_verilog {verilog}\n")
            verilog.unlink(missing_ok=True)
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                                    capture_output=True, text=True)
            if result.returncode != 0 or not verilog.is_file():
                print(result.stdout[-2000:] + result.stderr[-2000:])
                fail(f"openroad could not write a netlist from {path}")
            print(f"SCAN netlist {verilog} written from {path}")
            args.netlists[index] = str(verilog)
    try:
        modules = read_netlists(args.netlists)
    except (TraceError, ValueError, IndexError) as error:
        fail(f"netlist not read: {error}")
    if args.top not in modules:
        fail(f"no module {args.top} in {', '.join(args.netlists)}")
    top = modules[args.top]

    # Scan ports in bit order, paired by index
    def port_bits(prefix, direction):
        names = [port for port, (kind, _, _) in top.ports.items()
                 if kind == direction and port.startswith(prefix)]
        bits = [bit for name in names for bit in top.bits(name)]
        return sorted(bits, key=lambda bit: [int(part) if part.isdigit() else part
                                             for part in re.split(r"(\d+)", bit)])

    scan_ins = port_bits(args.scan_in, "input")
    scan_outs = port_bits(args.scan_out, "output")
    if not scan_ins or len(scan_ins) != len(scan_outs):
        fail(f"{len(scan_ins)} scan inputs and {len(scan_outs)} scan outputs")

    # Chains from the netlist
    chains, graphs, cache, errors = [], {}, {}, []
    for scan_in, scan_out in zip(scan_ins, scan_outs):
        try:
            flops, invert, reached = trace(args.top, scan_in, modules, graphs, cache,
                                           (args.scan_in, args.scan_out))
        except TraceError as error:
            errors.append(str(error))
            chains.append(None)
            continue
        if reached != scan_out:
            errors.append(f"chain from {scan_in} ends at {reached}, not {scan_out}")
        chains.append((scan_in, reached, flops, invert))
        print(f"SCAN chain {len(chains) - 1}: {scan_in} -> {reached}  {len(flops):5d} flops"
              + ("  inverting" if invert else ""))
    total, plain = count_flops(args.top, modules, {})
    on_chains = sum(len(chain[2]) for chain in chains if chain)
    print(f"SCAN flops on chains: {on_chains} of {total} scan flops, {plain} flops and latches without scan")
    if on_chains != total:
        errors.append(f"{total - on_chains} scan flops are on no chain")
    for error in errors:
        print(f"SCAN trace: {error}")
    if None in chains:
        fail("chains do not trace")

    # ===== Vectors ============================================================

    # Each chain gets the pattern, all ones, all zeros, its own random
    # bits and the pattern again, so an error of any length shows.
    longest = max(len(chain[2]) for chain in chains)
    cycles = 5 * longest + 8
    streams, expects = [], []
    for index, (_, _, flops, invert) in enumerate(chains):
        draw = random.Random(index + 1)
        bits = [PATTERN[i % 8] for i in range(longest + 8)] + [1] * longest + [0] * longest
        bits += [draw.randint(0, 1) for _ in range(longest)]
        bits += [PATTERN[i % 8] for i in range(longest)]
        length = len(flops)
        streams.append(bits)
        expects.append(["x" if cycle < length else str(bits[cycle - length] ^ invert)
                        for cycle in range(cycles)])

    with (out / "stimulus.mem").open("w") as stimulus, (out / "expected.mem").open("w") as expected:
        for cycle in range(cycles):
            stimulus.write("".join(str(streams[c][cycle]) for c in reversed(range(len(chains)))) + "\n")
            expected.write("".join(expects[c][cycle] for c in reversed(range(len(chains)))) + "\n")

    # ===== Wrapper ============================================================

    clocks = args.clocks.split(",")
    high = args.high.split(",")
    connections = []
    in_index = {bit: index for index, bit in enumerate(scan_ins)}
    out_index = {bit: index for index, bit in enumerate(scan_outs)}
    held = []
    for port in top.port_order:
        direction, msb, lsb = top.ports[port]
        bits = top.bits(port)
        if direction == "input":
            if port in clocks:
                value = ["clock"] * len(bits)
            elif bits[0] in in_index:
                value = [f"scan_in[{in_index[bit]}]" for bit in bits]
            elif port in high:
                value = [f"{len(bits)}{{1'b1}}"]
                held.append(f"{port}=1")
            else:
                value = [f"{len(bits)}{{1'b0}}"]
        elif bits[0] in out_index:
            value = [f"scan_out[{out_index[bit]}]" for bit in bits]
        else:
            value = []
        connections.append(f"    .{port} ({{{', '.join(value)}}})" if value else f"    .{port} ()")
    count = len(chains)
    wrapper = out / "rast_scan_wrapper.v"
    wrapper.write_text(
        "// Written by scripts/scan_shift/run.py\n"
        "module rast_scan_wrapper (input clock, input [{0}:0] scan_in, output [{0}:0] scan_out);\n"
        "  {1} dut (\n{2}\n  );\nendmodule\n".format(count - 1, args.top, ",\n".join(connections)))
    print(f"SCAN shift with {', '.join(held)}, clocks {', '.join(p for p in clocks if p in top.ports)}")

    # Kit models, flops with 0.1 ns to Q so that gated clocks do not race
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    cells = kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
    udp = kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"
    srams = [kit / "sg13g2_sram" / "verilog" / name for name in
             ("RM_IHPSG13_2P_1024x32_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
    for path in [cells, udp, BENCH] + srams:
        if not path.is_file():
            fail(f"missing {path}")
    delayed = out / "sg13g2_stdcell_q_delay.v"
    text, changed = re.subn(r"buf \((Q|Q_N), int_fwire_(IQ|IQN)\);", r"buf #0.1 (\1, int_fwire_\2);",
                            cells.read_text())
    if changed == 0:
        fail(f"no flop output found to delay in {cells}")
    delayed.write_text(text)

    # Icarus 12 leaves the kit models' delayed_* nets undriven, so no cell works
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    found = re.search(r"Icarus Verilog version (\d+)", version)
    if not found or int(found.group(1)) < 13:
        fail(f"Icarus Verilog 13 or later is needed, found: {version.splitlines()[0] if version else 'none'}")

    # ===== Simulation =========================================================

    image = out / "rast_scan_shift_tb.vvp"
    command = ["iverilog", "-g2012", "-s", "rast_scan_shift_tb", "-o", str(image),
               f"-Prast_scan_shift_tb.CHAINS={count}", f"-Prast_scan_shift_tb.CYCLES={cycles}",
               str(BENCH), str(wrapper), str(delayed), str(udp)] + [str(p) for p in srams]
    command += [str(Path(path).resolve()) for path in args.netlists]
    compile_log = out / "compile.log"
    with compile_log.open("w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not image.is_file():
        messages = [line for line in compile_log.read_text().splitlines() if "sorry: ifnone" not in line]
        print("\n".join(messages[-20:]))
        fail(f"iverilog returned {result.returncode}, see {compile_log}")

    run_log = out / "run.log"
    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True,
                                cwd=out, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation did not end within {args.timeout} s")
    run_log.write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith("SCAN")]
    for line in lines:
        print(line)
    print("SCAN not checked:")
    for item in NOT_CHECKED:
        print(f"  {item}")
    print("SCAN chain lengths: " + " ".join(str(len(chain[2])) for chain in chains))
    if result.returncode != 0:
        fail(f"vvp returned {result.returncode}, see {run_log}")
    if not lines or not lines[-1].startswith("SCAN SIM PASS"):
        fail(f"shift did not match, see {run_log}")
    if errors:
        fail("chains do not trace")
    print("SCAN PASS")


if __name__ == "__main__":
    try:
        main()
    except FileNotFoundError as error:
        fail(f"tool not found: {error.filename}")
