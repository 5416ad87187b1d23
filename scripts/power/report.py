#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# report.py
# Power and clock gating table for the hand-off
# -----------------------------------------------------------------------------

import argparse
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts" / "common"))
from files import file_record  # noqa: E402

POWER_WORK = ROOT / "build" / "checks" / "power"
WORKLOADS = ("full_load", "partial_load", "idle")
TITLES = {"full_load": "Full load", "partial_load": "Partial load", "idle": "Idle"}

# Targets as a share of the same figure at full load
TARGETS = [
    ("idle standard-cell power", "idle", "std_cell_w", 15.0),
    ("idle SRAM power", "idle", "sram_w", 5.0),
    ("partial-load total power", "partial_load", "total_w", 45.0),
]
GATED_MIN_PCT = 92.0

TABLE_FILE = "power_table.rst"
SUMMARY_FILE = "power_summary.json"


def shown(item):
    """A file as the table names it: inside the checkout relative to it, with its hash."""
    path = Path(item["path"])
    if path.is_relative_to(ROOT):
        path = path.relative_to(ROOT)
    return f"``{path}`` (sha256 {item['sha256'][:12]})"


# ===== Inputs =================================================================

def read_inputs(power_work):
    """Workload figures and gated share, with every problem found on the way."""
    problems = []
    results = {}
    for workload in WORKLOADS:
        path = power_work / workload / "power.json"
        try:
            data = json.loads(path.read_text())
            for key in ("total_w", "std_cell_w", "sram_w", "clock_tree_w", "inputs"):
                if key not in data:
                    raise KeyError(key)
            results[workload] = data
        except (OSError, ValueError, KeyError) as error:
            problems.append(f"{workload}: no figures in {path} ({type(error).__name__}: {error})")

    gated = None
    path = power_work / "gated_share" / "gated_share.json"
    try:
        gated = json.loads(path.read_text())
        for key in ("gated", "flops", "share_pct", "inputs"):
            if key not in gated:
                raise KeyError(key)
    except (OSError, ValueError, KeyError) as error:
        problems.append(f"gated share: no figures in {path} ({type(error).__name__}: {error})")
        gated = None

    # Every figure must come from the same netlists
    netlists = {}
    for name, data in list(results.items()) + ([("gated share", gated)] if gated else []):
        key = tuple(sorted((item["path"], item["sha256"]) for item in data["inputs"]["netlists"]))
        netlists.setdefault(key, []).append(name)
    if len(netlists) > 1:
        problems.append("the figures come from different netlists: "
                        + "; ".join(", ".join(names) for names in netlists.values()))
    spefs = {tuple(sorted((item["path"], item["sha256"]) for item in data["inputs"]["spef"]))
             for data in results.values()}
    if len(spefs) > 1:
        problems.append("the workloads read different SPEF files")
    return results, gated, problems


# ===== Table ==================================================================

def milliwatts(value):
    return f"{1000.0 * value:.3f}"


def simple_table(headers, rows):
    """reStructuredText simple table; a row may span lines as a list of lists."""
    lines = [row for group in rows for row in group]
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *lines)]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    text = [rule, line(headers), rule]
    for group in rows:
        text += [line(cells) for cells in group]
    text.append(rule)
    return text


def target_entry(results, name, workload, key, limit):
    """One target as a share of the same figure at full load."""
    entry = {"target": name, "workload": workload, "figure": key, "limit_pct": limit,
             "value_w": None, "full_load_w": None, "share_pct": None, "verdict": "not measured"}
    full = results.get("full_load")
    if full is not None and workload in results:
        value, reference = results[workload][key], full[key]
        share = 100.0 * value / reference if reference > 0 else float("inf")
        entry.update(value_w=value, full_load_w=reference, share_pct=share,
                     verdict="met" if share <= limit else "missed")
    return entry


def build_table(power_work, limits, gated_min):
    results, gated, problems = read_inputs(power_work)
    verdicts = []

    # Ratios against full load
    ratios = {workload: [] for workload in WORKLOADS}
    for name, workload, key, limit in limits:
        entry = target_entry(results, name, workload, key, limit)
        verdicts.append(entry)
        ratios[workload].append(entry)

    labels = {"std_cell_w": "standard cells", "sram_w": "SRAMs", "total_w": "total"}
    headers = ["Workload", "Total (mW)", "Standard cells (mW)", "SRAMs (mW)", "Clock tree (mW)",
               "Ratio to full load", "Target", "Result"]
    rows = []
    for workload in WORKLOADS:
        data = results.get(workload)
        figures = ([milliwatts(data[key]) for key in ("total_w", "std_cell_w", "sram_w", "clock_tree_w")]
                   if data else ["not measured"] + [""] * 3)
        group = []
        for entry in ratios[workload] or [None]:
            if entry is None:
                ratio, target, result = "reference", "", ""
            else:
                share = "" if entry["share_pct"] is None else f"{entry['share_pct']:.2f}%"
                ratio = f"{labels[entry['figure']]} {share}".strip()
                target = f"at most {entry['limit_pct']:g}%"
                result = entry["verdict"]
            cells = [TITLES[workload]] + figures if not group else [""] * 5
            group.append(cells + [ratio, target, result])

        # Continuation lines join into one cell, so each part but the last ends in a comma
        for cells in group[:-1]:
            cells[5:8] = [f"{cell}," for cell in cells[5:8]]
        rows.append(group)

    gated_entry = {"target": "flops behind clock gates", "limit_pct": gated_min, "share_pct": None,
                   "verdict": "not measured"}
    if gated:
        gated_entry.update(share_pct=gated["share_pct"], gated=gated["gated"], flops=gated["flops"],
                           verdict="met" if gated["share_pct"] >= gated_min else "missed")
        measured = f"{gated['share_pct']:.2f}% ({gated['gated']:,} of {gated['flops']:,})"
    else:
        measured = "not measured"
    rows.append([["Netlists", "", "", "", "", f"gated flops {measured}", f"at least {gated_min:g}%",
                  gated_entry["verdict"]]])
    verdicts.append(gated_entry)

    table = simple_table(headers, rows)
    return results, gated, problems, verdicts, table


def describe_inputs(results, gated):
    """Sentences naming what the figures were read from."""
    text = []
    source = next(iter(results.values()), None) or gated
    if source is None:
        return ["No power or gating figures were found."]
    netlists = ", ".join(shown(item) for item in source["inputs"]["netlists"])
    text.append(f"Netlists: {netlists}.")
    if results:
        spef = ", ".join(shown(item) for item in source["inputs"]["spef"]) or "none"
        text.append(f"SPEF: {spef}.")
        text.append(f"Corner: {source['corner']}, Liberty "
                    + ", ".join(f"``{Path(path).name}``" for path in source["files"]["liberty"]) + ".")
        for workload in WORKLOADS:
            if workload in results:
                activity = results[workload]["activity"]
                text.append(f"{TITLES[workload]}: activity of {activity['window_ns'][0]} to "
                            f"{activity['window_ns'][1]} ns ({activity['cycles']:.0f} cycles) of the "
                            f"gate-level bench, {results[workload]['bench']['verdict']}.")
    return text


def write(power_work, limits=TARGETS, gated_min=GATED_MIN_PCT, out=None):
    """Writes the table and the summary; returns (lines, complete, passed)."""
    power_work = Path(power_work)
    out = Path(out) if out else power_work
    results, gated, problems, verdicts, table = build_table(power_work, limits, gated_min)
    complete = not problems and all(entry["verdict"] != "not measured" for entry in verdicts)
    passed = complete and all(entry["verdict"] == "met" for entry in verdicts)

    lines = ["Power at the typical corner on the routed netlists, from ``make power-workloads`` and",
             "``make gated-share``. The clock tree is the timer's clock group (clock buffers,",
             "inverters and gates, with the switching of the nets they drive), a part of the",
             "standard cells. Flop clock pins count as sequential power.", ""]
    lines += table + [""]
    lines += describe_inputs(results, gated)
    for problem in problems:
        lines.append(f"Not complete: {problem}.")
    lines.append("")

    out.mkdir(parents=True, exist_ok=True)
    (out / TABLE_FILE).write_text("\n".join(lines))
    summary = {
        "complete": complete, "passed": passed, "problems": problems,
        "workloads": {workload: {key: results[workload][key]
                                 for key in ("total_w", "std_cell_w", "sram_w", "clock_tree_w")}
                      for workload in results},
        "targets": verdicts,
        "inputs": (next(iter(results.values()), None) or gated or {}).get("inputs"),
    }
    (out / SUMMARY_FILE).write_text(json.dumps(summary, indent=2) + "\n")
    return lines, complete, passed


# ===== Main ===================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power-work", default=str(POWER_WORK))
    parser.add_argument("--out", help="folder of the table, the power folder unless given")
    parser.add_argument("--idle-std-pct", type=float, default=TARGETS[0][3])
    parser.add_argument("--idle-sram-pct", type=float, default=TARGETS[1][3])
    parser.add_argument("--partial-pct", type=float, default=TARGETS[2][3])
    parser.add_argument("--gated-pct", type=float, default=GATED_MIN_PCT)
    args = parser.parse_args()

    limits = [(name, workload, key, limit) for (name, workload, key, _), limit
              in zip(TARGETS, (args.idle_std_pct, args.idle_sram_pct, args.partial_pct))]
    lines, complete, passed = write(args.power_work, limits, args.gated_pct, args.out)
    for line in lines:
        print(line)
    out = Path(args.out) if args.out else Path(args.power_work)
    print(f"POWER TABLE written to {out / TABLE_FILE} and {out / SUMMARY_FILE}")
    if not complete:
        print("POWER TABLE FAIL: a figure is missing or the inputs disagree")
        sys.exit(1)
    if not passed:
        print("POWER TABLE FAIL: a target is missed")
        sys.exit(1)
    print("POWER TABLE PASS")


if __name__ == "__main__":
    main()
