#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# run.py
# Netlist equivalence of a level against release 1.0
# -----------------------------------------------------------------------------

import argparse
import re
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "common"))
from files import file_record  # noqa: E402

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def fail(reason):
    print(f"EQUIVALENCE FAIL: {reason}")
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Netlist equivalence of a level against release 1.0")
    parser.add_argument("--level", required=True, help="module name of the level")
    parser.add_argument("--reference", required=True, help="release 1.0 netlist of the level")
    parser.add_argument("--revised", required=True, help="netlist that must equal it")
    parser.add_argument("--reference-block", action="append", default=[], help="release 1.0 netlist of a hardened block")
    parser.add_argument("--revised-block", action="append", default=[], help="revised netlist of a hardened block")
    parser.add_argument("--digests", required=True, help="SHA-256 of the release 1.0 netlists, as sha256sum writes them")
    parser.add_argument("--reference-root", required=True, help="folder that the digest file's paths start from")
    parser.add_argument("--liberty", required=True, help="the kit's standard-cell Liberty")
    parser.add_argument("--macro-liberty", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a tool")
    return parser.parse_args()


# ===== Release 1.0 digests ====================================================

def check_digests(digest_file, root, netlists):
    expected = {}
    for line in Path(digest_file).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            digest, name = line.split()
            expected[name] = digest
    for netlist in netlists:
        path = Path(netlist)
        if not path.is_file():
            fail(f"release 1.0 netlist {path} is missing")
        name = path.resolve().relative_to(Path(root).resolve()).as_posix()
        if name not in expected:
            fail(f"{digest_file} holds no digest for {name}")
        found = file_record(path)["sha256"]
        if found != expected[name]:
            fail(f"{path} has SHA-256 {found}, release 1.0's is {expected[name]}")
        print(f"reference  {name}  sha256 {found}  matches release 1.0")


# ===== Liberty classes ========================================================

def liberty_classes(path):
    """{cell: class}: 'logic' for cells whose every output has a function,
    'state' for flops, latches and clock gates, 'passive' for cells with no output pin,
    and {cell: behaviour} of the state cells, their pins and state groups as written."""
    text = Path(path).read_text()
    classes, behaviours = {}, {}
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
        depth, start = 1, match.end()
        index = start
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        body = text[start:index]
        outputs = [pin for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S)
                   if re.search(r"direction\s*:\s*\"?output", pin.group(2))]
        stateful = re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body)
        if not outputs:
            classes[match.group(1)] = "passive"
        elif stateful or re.search(r"clock_gating_integrated_cell", body):
            classes[match.group(1)] = "state"
            pins = sorted(re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body))
            groups = re.findall(r"\b(?:ff|latch|ff_bank|latch_bank|statetable)\s*\([^)]*\)\s*\{[^}]*\}", body)
            behaviours[match.group(1)] = " ".join(pins + [re.sub(r"\s+", " ", group) for group in groups])
        else:
            classes[match.group(1)] = "logic"
    if not classes:
        fail(f"no cell read from {path}")
    return classes, behaviours


def block_modules(netlists):
    names = set()
    for netlist in netlists:
        names.update(re.findall(r"^\s*module\s+(\w+)", Path(netlist).read_text(), re.M))
    return names


def macro_cells(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", Path(path).read_text(), re.M))
    return names


# ===== Netlist instances ======================================================

def instances(netlist, level):
    text = Path(netlist).read_text()
    found = re.search(rf"^\s*module\s+{level}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not found:
        fail(f"{netlist} holds no module {level}")
    return [(master, name.lstrip("\\")) for master, name in INSTANCE.findall(found.group(1))
            if master not in KEYWORDS]


def classify(netlist, level, classes, macros, blocks):
    kinds = {}
    for master, name in instances(netlist, level):
        if master in blocks:
            kind = "block"
        elif master in macros:
            kind = "macro"
        elif master in classes:
            kind = classes[master]
        else:
            fail(f"{netlist}: master {master} of {name} is in no Liberty or block netlist")
        kinds[name] = (master, kind)
    return kinds


# ===== Proof ==================================================================

def side_script(tag, level, netlist, block_netlists, liberty, macro_liberty, state_cells, passive_cells, cut_masters):
    lines = ["design -reset"]
    lines += [f"read_liberty -lib {path}" for path in macro_liberty]
    lines += [f"read_liberty -lib {liberty}",
              f"read_liberty -ignore_miss_func -overwrite {liberty}"]
    if state_cells:
        lines.append("blackbox " + " ".join(sorted(state_cells)))
    lines += [f"read_verilog -lib {path}" for path in block_netlists]
    lines += [f"read_verilog {netlist}", f"hierarchy -check -top {level}"]
    if passive_cells:
        lines.append("delete " + " ".join(f"t:{cell}" for cell in sorted(passive_cells)))
    lines += ["flatten -noscopeinfo",
              "expose -evert -sep / " + " ".join(f"t:{master}" for master in sorted(cut_masters)),
              "setundef -undriven -zero",
              "opt_clean",
              f"rename {level} {tag}",
              f"design -stash {tag}"]
    return lines


def run(command, log, timeout):
    started = time.monotonic()
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} passed its time-out of {timeout} s (log {log})")
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    return result.returncode, time.monotonic() - started


def main():
    arguments = parse_arguments()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    for path in [arguments.revised, *arguments.revised_block, arguments.liberty, *arguments.macro_liberty]:
        if not Path(path).is_file():
            fail(f"{path} is missing")
    check_digests(arguments.digests, arguments.reference_root, [arguments.reference, *arguments.reference_block])

    # classes of masters
    classes, behaviours = liberty_classes(arguments.liberty)
    macros = macro_cells(arguments.macro_liberty)
    blocks = block_modules(arguments.reference_block) | block_modules(arguments.revised_block)
    reference = classify(arguments.reference, arguments.level, classes, macros, blocks)
    revised = classify(arguments.revised, arguments.level, classes, macros, blocks)

    # cut points by instance name
    rows = []
    for kind in ("state", "macro", "block", "passive", "logic"):
        before = Counter(master for master, found in reference.values() if found == kind)
        after = Counter(master for master, found in revised.values() if found == kind)
        for master in sorted(set(before) | set(after)):
            rows.append((kind, master, before[master], after[master]))
    print(f"{'class':<8} {'master':<36} {'release 1.0':>11} {'revised':>9}")
    for row in rows:
        print(f"{row[0]:<8} {row[1]:<36} {row[2]:>11} {row[3]:>9}")

    cut = {name for name, (_, kind) in reference.items() if kind in ("state", "macro", "block")}
    cut_revised = {name for name, (_, kind) in revised.items() if kind in ("state", "macro", "block")}
    missing, added = sorted(cut - cut_revised), sorted(cut_revised - cut)
    if missing or added:
        fail(f"registers, clock gates or macros differ by name: {len(missing)} only in release 1.0 "
             f"({', '.join(missing[:5])}), {len(added)} only in the revised netlist ({', '.join(added[:5])})")

    # A cut point may change its size, never its behaviour.
    unlike = [name for name in sorted(cut)
              if behaviours.get(reference[name][0], reference[name][0]) != behaviours.get(revised[name][0], revised[name][0])]
    if unlike:
        fail(f"{len(unlike)} cut points changed behaviour: " +
             ", ".join(f"{name} {reference[name][0]} to {revised[name][0]}" for name in unlike[:5]))
    print(f"cut points matched by name: {len(cut)}")

    state_cells = {cell for cell, kind in classes.items() if kind == "state"}
    passive_cells = {cell for cell, kind in classes.items() if kind == "passive"}
    cut_masters = {master for master, kind in [*reference.values(), *revised.values()] if kind in ("state", "macro", "block")}

    script = side_script("reference", arguments.level, arguments.reference, arguments.reference_block, arguments.liberty,
                         arguments.macro_liberty, state_cells, passive_cells, cut_masters)
    script += side_script("revised", arguments.level, arguments.revised, arguments.revised_block, arguments.liberty,
                          arguments.macro_liberty, state_cells, passive_cells, cut_masters)
    miter = ["design -reset",
             "design -copy-from reference -as reference reference",
             "design -copy-from revised -as revised revised"]
    (out / "miter.ys").write_text("\n".join(script + miter + [
        "miter -equiv -flatten reference revised miter",
        "hierarchy -top miter",
        "techmap",
        "aigmap",
        "opt_clean",
        f"write_aiger -zinit {out / 'miter.aig'}"]) + "\n")
    code, seconds = run(["yosys", "-q", "-l", str(out / "yosys.log"), str(out / "miter.ys")], out / "yosys.out", arguments.timeout)
    if code != 0:
        errors = re.findall(r"ERROR: .*", (out / "yosys.out").read_text())
        fail(f"yosys stopped: {errors[0] if errors else 'see ' + str(out / 'yosys.log')}")
    print(f"miter written in {seconds:.0f} s")

    # The miter's one output is high where any compared output differs.
    code, seconds = run(["yosys-abc", "-c", f"read_aiger {out / 'miter.aig'}; print_stats; strash; iprove"],
                        out / "abc.log", arguments.timeout)
    verdict = re.sub(r"\x1b\[[0-9;]*m", "", (out / "abc.log").read_text())
    print("\n".join(line for line in verdict.splitlines() if "i/o =" in line or "SATISFIABLE" in line))
    if code != 0 or not re.search(r"^(UN)?SATISFIABLE", verdict, re.M):
        fail(f"yosys-abc gave no verdict (log {out / 'abc.log'})")

    if re.search(r"^UNSATISFIABLE", verdict, re.M):
        print(f"proved in {time.monotonic() - started:.0f} s")
        print(f"EQUIVALENCE PASS {arguments.level}")
        return

    # Name the outputs that differ under a counterexample.
    (out / "differs.ys").write_text("\n".join(script + miter + [
        "miter -equiv -flatten -make_outcmp reference revised miter",
        "hierarchy -top miter",
        "sat -prove trigger 0 -show-ports -timeout 600 miter"]) + "\n")
    run(["yosys", "-q", "-l", str(out / "differs.log"), str(out / "differs.ys")], out / "differs.out", arguments.timeout)
    differing = re.findall(r"^\s*\\cmp_(\S+)\s+\S+\s+0\s", (out / "differs.log").read_text(), re.M)
    print(f"outputs or cut points that differ: {', '.join(differing[:10]) or 'not found'}")
    fail(f"{arguments.level} differs from release 1.0")


if __name__ == "__main__":
    main()
