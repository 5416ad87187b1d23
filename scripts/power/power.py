#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power.py
# Power of the three workloads on the routed netlists
# -----------------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT / "scripts" / "gatesim"))
sys.path.insert(0, str(ROOT / "scripts" / "common"))
import gatesim  # noqa: E402
import report as hand_off  # noqa: E402
from kit import TYPICAL_LIBERTY  # noqa: E402

CORNER = "typ 1.20 V 25 C"
TOP_SPEF = ROOT / "build/rast_top/results/ihp-sg13g2/rast_top/base/6_final.spef"
PART_SPEF = ROOT / "build/rast_part/views_final/rast_part.spef"
SRAM_PATTERN = "RM_IHPSG13*"
PARTITION = "rast_part"
WORKLOADS = hand_off.WORKLOADS
TARGETS = hand_off.TARGETS

# Pins without simulated activity, and drivers without parasitics, before
# the run fails
UNANNOTATED_LIMIT_PCT = 0.1
RC_MISSING_LIMIT_PCT = 5.0

NOT_CHECKED = [
    "glitch power: the simulation has no delays, so a net toggles at most once for each clock edge",
    "the ctrl_clk domain beyond what the testbench does in each window (the idle window has no register access)",
    "SRAM power comes from the kit's typical Liberty tables alone, so it is an estimate",
    "other corners: power is at the typical corner only",
    "static IR drop, which reads power.json and activity.saif separately",
]


class PowerError(Exception):
    pass


# ===== STA ====================================================================

def report(workload, out, netlists, spefs, scope):
    """Runs power.tcl on one activity file and sums its figures."""
    log = out / "power.log"
    env = dict(os.environ)
    env.update({
        "POWER_LIBERTY": " ".join(str(path) for path in TYPICAL_LIBERTY),
        "POWER_NETLISTS": " ".join(str(path) for path in netlists),
        "POWER_TOP": "rast_top",
        "POWER_PART": PARTITION,
        "POWER_TOP_SPEF": str(spefs[0]) if spefs else "",
        "POWER_PART_SPEF": str(spefs[1]) if spefs else "",
        "POWER_SCOPE": scope,
        "POWER_ACTIVITY": str(out / "activity.saif"),
        "POWER_SRAM": SRAM_PATTERN,
        "POWER_GROUPS": str(out / "power_groups.json"),
    })
    (out / "power_groups.json").unlink(missing_ok=True)
    try:
        with log.open("w") as stream:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(HERE / "power.tcl")],
                                    stdout=stream, stderr=subprocess.STDOUT, env=env, timeout=1800)
    except subprocess.TimeoutExpired:
        raise PowerError(f"{workload}: sta ran past 1800 s, see {log}")
    lines = log.read_text(errors="replace").splitlines()
    errors = [line for line in lines if line.startswith("Error")]
    if result.returncode != 0 or errors or "POWER DONE" not in lines:
        raise PowerError(f"{workload}: sta failed ({errors[0] if errors else 'no POWER DONE'}), see {log}")

    sums, counts, design, annotation = {}, {}, None, {}
    for line in lines:
        fields = line.split()
        if line.startswith("POWER sum "):
            sums[(fields[2], fields[3], fields[4])] = float(fields[5])
        elif line.startswith("POWER count "):
            counts[(fields[2], fields[3])] = int(fields[4])
        elif line.startswith("POWER design "):
            design = [float(value) for value in fields[2:6]]
        elif re.match(r"^(saif|unannotated)\s+\d+$", line.strip()):
            annotation[fields[0]] = int(fields[1])
        elif re.match(r"^Found \d+ (partially )?unannotated drivers\.$", line):
            annotation["partial_rc" if "partially" in line else "no_rc"] = int(fields[1])
    if design is None or "saif" not in annotation or "unannotated" not in annotation:
        raise PowerError(f"{workload}: power or annotation figures missing from {log}")
    warnings = [line for line in lines if line.startswith("Warning")]
    try:
        groups = json.loads((out / "power_groups.json").read_text())
        groups = {name: float(groups[name]["total"]) for name in ("Sequential", "Combinational", "Clock",
                                                                  "Macro", "Pad", "Total")}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise PowerError(f"{workload}: no power groups in {out / 'power_groups.json'} ({error})")
    return sums, counts, design, annotation, warnings, groups


def figures(sums, counts, level):
    std = sums.get((level, "std", "total"), 0.0)
    sram = sums.get((level, "sram", "total"), 0.0)
    return {"std_cell_w": std, "sram_w": sram, "total_w": std + sram,
            "std_cells": counts.get((level, "std"), 0), "srams": counts.get((level, "sram"), 0),
            "internal_w": sum(sums.get((level, kind, "internal"), 0.0) for kind in ("std", "sram")),
            "switching_w": sum(sums.get((level, kind, "switching"), 0.0) for kind in ("std", "sram")),
            "leakage_w": sum(sums.get((level, kind, "leakage"), 0.0) for kind in ("std", "sram"))}


def measure(workload, binary, args, netlists, spefs, inputs):
    out = Path(args.out) / workload
    try:
        run = gatesim.activity(binary, workload, out, timeout=args.timeout)
    except gatesim.GatesimError as error:
        raise PowerError(f"{workload}: {error}")
    sums, counts, design, annotation, warnings, groups = report(workload, out, netlists, spefs, gatesim.SCOPE)

    levels = sorted({level for level, _, _ in sums})
    partitions = [level for level in levels if level != "top"]
    if spefs and "no_rc" not in annotation:
        raise PowerError(f"{workload}: no parasitic annotation report in {out / 'power.log'}")
    if "top" not in levels or len(partitions) != 4:
        raise PowerError(f"{workload}: expected the top and 4 partition copies, found {', '.join(levels)}")
    copies = {level: figures(sums, counts, level) for level in partitions}
    top = figures(sums, counts, "top")
    partition_sum = {key: sum(copy[key] for copy in copies.values()) for key in top}
    whole = {key: top[key] + partition_sum[key] for key in top}
    if abs(whole["total_w"] - design[3]) > 1e-3 * design[3]:
        raise PowerError(f"{workload}: instances sum to {whole['total_w']:.6e} W, "
                         f"report_power gives {design[3]:.6e} W")

    # The report's groups must add up to the same design, its macros being the SRAMs
    for label, value, reference in (("total", groups["Total"], design[3]),
                                    ("macro group", groups["Macro"], whole["sram_w"])):
        if abs(value - reference) > 1e-3 * max(reference, 1e-9):
            raise PowerError(f"{workload}: report_power {label} {value:.6e} W against {reference:.6e} W "
                             f"from the instances")

    # Dummy clock loads and unused SRAM outputs have no wire, so a few drivers
    # stay without RC. A partition copy without its SPEF would leave thousands.
    cells = whole["std_cells"] + whole["srams"]
    if spefs and annotation["no_rc"] > RC_MISSING_LIMIT_PCT / 100.0 * cells:
        raise PowerError(f"{workload}: {annotation['no_rc']} of {cells} drivers have no parasitics, "
                         f"see {out / 'power.log'}")

    annotated, unannotated = annotation["saif"], annotation["unannotated"]
    share = 100.0 * unannotated / max(annotated + unannotated, 1)
    if share > UNANNOTATED_LIMIT_PCT:
        raise PowerError(f"{workload}: {unannotated} pins have no activity from the simulation "
                         f"({share:.2f}%), see {out / 'power.log'}")

    result = {
        "workload": workload,
        "corner": CORNER,
        "estimate_without_parasitics": spefs is None,
        "std_cell_w": whole["std_cell_w"],
        "sram_w": whole["sram_w"],
        "total_w": whole["total_w"],
        "clock_tree_w": groups["Clock"],
        "groups_w": groups,
        "internal_w": whole["internal_w"],
        "switching_w": whole["switching_w"],
        "leakage_w": whole["leakage_w"],
        "levels": {"top": top, "partition": partition_sum},
        "partitions": copies,
        "activity": {
            "file": "activity.saif",
            "scope": gatesim.SCOPE,
            "window_ns": run["window_ns"],
            "cycles": run["cycles"],
            "clk_toggles": run["clk_toggles"],
            "nets": run["nets"],
            "annotated_pins": annotated,
            "unannotated_pins": unannotated,
        },
        "parasitics": {
            "drivers_without_rc": annotation.get("no_rc"),
            "drivers_partly_without_rc": annotation.get("partial_rc"),
            "spef_warnings": sum("spef" in line.lower() for line in warnings),
        },
        "bench": {"verdict": run["verdict"], "log": run["log"], "figures": run["figures"]},
        "files": {
            "liberty": [str(path) for path in TYPICAL_LIBERTY],
            "netlists": [str(path) for path in netlists],
            "spef": {"top": str(spefs[0]), "partition": str(spefs[1])} if spefs else None,
            "clocks": f"clk 10 ns and ctrl_clk 40 ns, {'propagated' if spefs else 'ideal'}, made in power.tcl; "
                      "dft_scan_en and dft_test_mode at 0",
            "report": str(out / "power.log"),
        },
        "inputs": inputs,
        "sta_warnings": len(warnings),
    }
    (out / "power.json").write_text(json.dumps(result, indent=2) + "\n")
    return result


# ===== Main ===================================================================

def milliwatts(value):
    return f"{1000.0 * value:8.3f} mW"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", default=str(gatesim.TOP_NETLIST))
    parser.add_argument("--part-netlist", default=str(gatesim.PART_NETLIST))
    parser.add_argument("--top-spef", default=str(TOP_SPEF))
    parser.add_argument("--part-spef", default=str(PART_SPEF))
    parser.add_argument("--no-parasitics", action="store_true",
                        help="pin loads only, for netlists before routing; the run cannot pass")
    parser.add_argument("--out", default=str(ROOT / "build" / "checks" / "power"))
    parser.add_argument("--gatesim-out", default=str(ROOT / "build" / "checks" / "gatesim"))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    netlists = [Path(args.part_netlist).absolute(), Path(args.top_netlist).absolute()]
    spefs = None if args.no_parasitics else [Path(args.top_spef).absolute(), Path(args.part_spef).absolute()]
    for path in TYPICAL_LIBERTY + netlists + (spefs or []):
        if not path.is_file():
            print(f"POWER FAIL: missing {path}")
            sys.exit(1)
    inputs = {"netlists": [hand_off.file_record(path) for path in netlists],
              "spef": [hand_off.file_record(path) for path in spefs or []]}
    try:
        binary = gatesim.build([netlists[1], netlists[0]], args.gatesim_out, jobs=args.jobs)
    except gatesim.GatesimError as error:
        print(f"POWER FAIL: {error}")
        sys.exit(1)

    # Workloads side by side, one simulation or STA process each
    results, failures = {}, []
    with ThreadPoolExecutor(max_workers=min(args.jobs, len(WORKLOADS))) as pool:
        jobs = {workload: pool.submit(measure, workload, binary, args, netlists, spefs, inputs) for workload in WORKLOADS}
        for workload, job in jobs.items():
            try:
                results[workload] = job.result()
            except (gatesim.GatesimError, PowerError) as error:
                failures.append(str(error))

    for workload in WORKLOADS:
        if workload not in results:
            continue
        result = results[workload]
        window = result["activity"]["window_ns"]
        print(f"POWER {workload:12s} std cells {milliwatts(result['std_cell_w'])}  SRAM {milliwatts(result['sram_w'])}"
              f"  total {milliwatts(result['total_w'])}  clock tree {milliwatts(result['clock_tree_w'])}"
              f"  window {window[0]}-{window[1]} ns "
              f"({result['activity']['cycles']:.0f} cycles), {result['bench']['verdict']}")
        if spefs:
            parasitics = result["parasitics"]
            print(f"POWER {'':12s} {parasitics['drivers_without_rc']} drivers without RC, "
                  f"{parasitics['drivers_partly_without_rc']} partly, "
                  f"{parasitics['spef_warnings']} SPEF warnings (see power.log)")
        for level, values in [("top", result["levels"]["top"])] + sorted(result["partitions"].items()):
            print(f"POWER {'':12s} {level:10s} std cells {milliwatts(values['std_cell_w'])}  "
                  f"SRAM {milliwatts(values['sram_w'])}")

    # Targets
    verdicts = []
    for name, workload, key, limit in TARGETS:
        entry = hand_off.target_entry(results, name, workload, key, limit)
        if entry["share_pct"] is None:
            print(f"FAIL {name}: the full_load or {workload} figure is missing")
            verdicts.append(False)
            continue
        passed = entry["verdict"] == "met"
        verdicts.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {name}: {milliwatts(entry['value_w']).strip()} is "
              f"{entry['share_pct']:.2f}% of full load {milliwatts(entry['full_load_w']).strip()} "
              f"(limit {limit:.0f}%)")

    for failure in failures:
        print(f"POWER error: {failure}")
    for item in NOT_CHECKED:
        print(f"POWER not checked: {item}")
    if spefs is None:
        print("POWER not checked: wire parasitics (no SPEF read, pin loads only)")
        print("POWER FAIL: no parasitics read, so these are estimates and not the routed measurement")
        sys.exit(1)
    if failures or not all(verdicts):
        print("POWER FAIL")
        sys.exit(1)
    print("POWER PASS")


if __name__ == "__main__":
    main()
