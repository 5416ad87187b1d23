#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# run.py
# Static IR drop of the top and its partitions
# -----------------------------------------------------------------------------

import argparse
import concurrent.futures
import csv
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT / "scripts" / "common"))
from kit import TYPICAL_LIBERTY  # noqa: E402
from files import file_record, spef_record  # noqa: E402

PART_RESULTS = ROOT / "build/rast_part/results/ihp-sg13g2/rast_part/base"
TOP_RESULTS = ROOT / "build/rast_top/results/ihp-sg13g2/rast_top/base"
POWER_WORK = ROOT / "build/checks/power"
STAGES = ["6_final", "5_route", "4_cts", "3_place", "2_floorplan"]

SUPPLY = 1.2
LOAD_FACTOR = 1.25
LIMIT_TOP = 1.2
LIMIT_PART = 0.4
LIMIT_TOTAL = 2.0
CURRENT_TOLERANCE = 1.0
ACTIVITY_COVERAGE = 0.9
WORKLOADS = ["full_load", "partial_load", "idle"]
BINDING = "full_load"
SCALED = "full_load_x1.25"
TITLES = {"full_load": "Full load", "partial_load": "Partial load", "idle": "Idle",
          SCALED: "1.25 x full load"}
TABLE_FILE = "ir_table.rst"
PARTITIONS = ["u_part_sw", "u_part_se", "u_part_nw", "u_part_ne"]
BENCH_SCOPE = "rast_gatesim/bench/dut"
TAP_SIZE = 20.0
LOAD_BIN = 50.0
MODELS = ["straps", "abstract"]
KIT_LEF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"
KIT_LAYERS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
              "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

METHOD = [
    "method:",
    "  top (straps): the top database with the four partitions' own TopMetal1 VDD and VSS straps",
    "  copied into its supply nets by each instance's location and orientation. The solver ties all",
    "  pin shapes of one instance pin to one node through 1 mOhm, which would join a partition's straps",
    "  to one another, so the partitions' supply pins are disconnected. Their power is drawn by load",
    "  cells with one pin square each, placed as the partition's own solution draws current through",
    "  its TopVia1 cuts (summed in 50 um steps along each strap). Sources are the ten taps of the",
    "  sign-off configuration, 20 um squares on TopMetal2.",
    "  abstract: the same top with the partitions as abstracts and each one's power on its instance.",
    "  partition: its own database with its TopMetal1 pins as ideal sources, the drop below them.",
    "  Cells and SRAMs take OpenSTA power at the typical corner, and resistances are the kit's LEF's.",
    "  Static drop is linear in the load currents, so the drop at 1.25 times full load is 1.25 times",
    "  the drop at full load: 2% there is 1.6% at full load, split 1.2% top and 0.4% partition.",
    "  The sum adds the worst node of each level wherever they lie, so it bounds the drop at any cell.",
    "  Partial load and idle draw less than full load and are held to the same budget.",
    "  A worst node is the cell pin of lowest VDD or highest VSS voltage in the solver's voltage file.",
]

NOT_CHECKED = [
    "dynamic drop, decoupling and current density (electromigration)",
    "how a partition's current spreads within each 50 um step of a strap (drawn at one point)",
    "the chip's grid outside the block, up to the taps",
    "corners other than typical; SRAM power rests on the kit's typical Liberty tables alone",
]


class RunError(Exception):
    pass


class Arguments(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage()
        print(f"IR FAIL: {message}")
        sys.exit(1)


failures = []


def fail_later(reason):
    failures.append(reason)
    print(f"IR FAIL: {reason}")


def finish():
    if failures:
        print(f"IR FAIL ({len(failures)} reasons above)")
        sys.exit(1)
    print("IR PASS")
    sys.exit(0)


# ===== Inputs =================================================================

def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"^([A-Z0-9_]+): ?(.*)$", line)
        if found:
            settings[found.group(1)] = found.group(2).strip()
    if "RCX_RULES" not in settings:
        raise RunError(f"no RCX_RULES in {path}")
    return settings


# Sheet resistance of each routing layer and resistance of a cut of each via
# layer, as the kit's technology LEF gives them
def kit_resistance(tech_lef):
    resistance = {}
    layer = None
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER" and layer is None:
            layer = words[1]
        elif layer and words[:2] == ["END", layer]:
            layer = None
        elif layer and words[:2] == ["RESISTANCE", "RPERSQ"]:
            resistance[layer] = float(words[2])
        elif layer and words and words[0] == "RESISTANCE":
            resistance[layer] = float(words[1])
    missing = [name for name in KIT_LAYERS if name not in resistance]
    if missing:
        raise RunError(f"no resistance for {', '.join(missing)} in {tech_lef}")
    return " ".join(f"{name} {resistance[name]}" for name in KIT_LAYERS)


def pick_database(results, override):
    if override:
        path = Path(override)
        if not path.is_file():
            raise RunError(f"database {path} does not exist")
        return path
    for stage in STAGES:
        path = results / f"{stage}.odb"
        if path.is_file():
            return path
    raise RunError(f"no database of stages {', '.join(STAGES)} in {results}")


# Parasitics of a routed database: its SPEF, else an extraction in the
# session with the kit's rules. Earlier stages have none, and their power is
# an estimate.
def parasitics(database, rules):
    if database.stem != "6_final":
        return {"IR_SPEF": "", "IR_RCX": ""}
    spef = database.with_suffix(".spef")
    if spef.is_file():
        return {"IR_SPEF": str(spef), "IR_RCX": ""}
    return {"IR_SPEF": "", "IR_RCX": rules}


def describe_parasitics(database, rules):
    found = parasitics(database, rules)
    if found["IR_SPEF"]:
        return f"with {Path(found['IR_SPEF']).name}"
    if found["IR_RCX"]:
        return "extracted in the session"
    return "without parasitics"


def read_sources(config):
    power = tomllib.loads(Path(config).read_text()).get("power", {})
    sources = power.get("sources", {})
    for net in ("VDD", "VSS"):
        if not sources.get(net):
            raise RunError(f"no power.sources.{net} in {config}")
    return sources


def read_workload(power_work, name):
    folder = Path(power_work) / name
    activity = str(folder / "activity.saif") if (folder / "activity.saif").is_file() else ""
    figures = None
    power_file = folder / "power.json"
    if power_file.is_file():
        figures = read_power_figures(power_file)
    return activity, figures


# Totals of the power run in watts, and the activity scope it read
def read_power_figures(path):
    data = json.loads(path.read_text())
    try:
        figures = {
            "total": float(data["total_w"]),
            "top": float(data["levels"]["top"]["total_w"]),
            "partitions": {name: float(data["partitions"][name]["total_w"]) for name in PARTITIONS},
            "scope": data["activity"]["scope"],
        }
    except (KeyError, TypeError, ValueError) as error:
        raise RunError(f"{path} has no figure {error}")
    return figures


# ===== OpenROAD sessions ======================================================

def session_env(level, activity, folder):
    return {
        "IR_ODB": str(level["database"]), "IR_LIBERTY": " ".join(level["libraries"]),
        "IR_SDC": str(level["sdc"]), "IR_ACTIVITY": activity, "IR_OUT": str(folder),
        "IR_SUPPLY": str(SUPPLY), "IR_RESISTANCE": level["resistance"],
        **parasitics(level["database"], level["rules"]),
    }


def run_session(script, env_extra, log_path, timeout):
    env = dict(os.environ, TMPDIR="/tmp", **env_extra)
    command = ["openroad", "-threads", "1", "-no_init", "-no_splash", "-exit", str(script)]
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=env,
                                    cwd=ROOT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise RunError(f"{log_path.name}: no result within {timeout} s")
    text = log_path.read_text(errors="replace")
    errors = [line for line in text.splitlines() if line.startswith("[ERROR") or line.startswith("Error")]
    if result.returncode != 0 or errors or "IR DONE" not in text:
        detail = errors[0] if errors else f"exit {result.returncode}"
        raise RunError(f"{log_path.name}: {detail}")
    return text


def solver_reports(text):
    reports = {}
    pattern = re.compile(r"^IR SOLVE (\S+) (\S+)$(.*?)^#{38}$", re.M | re.S)
    for found in pattern.finditer(text):
        block = found.group(3)
        values = {}
        for key, label in (("power", "Total power"), ("drop", "Worstcase IR drop"),
                           ("supply", "Supply voltage")):
            match = re.search(rf"^{label}\s*:\s*(\S+)", block, re.M)
            if not match:
                raise RunError(f"no '{label}' in the report of {found.group(1)} {found.group(2)}")
            values[key] = float(match.group(1))
        reports[(found.group(1), found.group(2))] = values
    return reports


# Pins annotated from the activity file, as a share of all pins, for each
# "IR ACTIVITY name scope" line and the report_activity_annotation counts
# that follow it
def activity_coverage(text):
    coverage = {}
    lines = text.splitlines()
    for index, line in enumerate(lines):
        if not line.startswith("IR ACTIVITY "):
            continue
        counts = {}
        for following in lines[index + 1:]:
            found = re.match(r"^(\w+)\s+(\d+)$", following.strip())
            if not found:
                break
            counts[found.group(1)] = int(found.group(2))
        total = sum(counts.values())
        if total == 0:
            raise RunError(f"no annotation counts after '{line}'")
        coverage[line.split()[2]] = 1 - counts.get("unannotated", 0) / total
    return coverage


def check_coverage(label, coverage):
    if coverage < ACTIVITY_COVERAGE:
        raise RunError(f"{label}: activity on {100 * coverage:.1f}% of the pins, "
                       f"under {100 * ACTIVITY_COVERAGE:.0f}% (wrong scope or file?)")


# ===== Partition ==============================================================

def run_partition(key, activity, scope, level, out):
    folder = out / "partition" / key
    folder.mkdir(parents=True, exist_ok=True)
    copies = [(name, f"{scope}/{name}") for name in PARTITIONS] if activity else [("all", "-")]
    env = dict(session_env(level, activity, folder),
               IR_COPIES=" ".join(f"{name} {scope}" for name, scope in copies))
    text = run_session(HERE / "partition_ir.tcl", env, folder / "partition.log", 3600)
    database = level["database"]

    die = None
    origin = None
    straps = {"VDD": [], "VSS": []}
    power = {}
    for line in text.splitlines():
        fields = line.split()
        if line.startswith("IR DIE "):
            die = (float(fields[2]), float(fields[3]))
        elif line.startswith("IR ORIGIN "):
            origin = (float(fields[2]), float(fields[3]))
        elif line.startswith("IR STRAP "):
            straps[fields[2]].append(tuple(float(value) for value in fields[3:7]))
        elif line.startswith("IR POWER "):
            power[fields[2]] = float(fields[3])
    if die is None or origin is None or not straps["VDD"] or not straps["VSS"]:
        raise RunError(f"partition {key}: no die or no TopMetal1 straps in {database}")

    reports = solver_reports(text)
    coverage = activity_coverage(text)
    result = {"die": die, "straps": straps, "copies": {}}
    for name, _ in copies:
        if activity:
            check_coverage(f"partition {key} {name}", coverage.get(name, 0.0))
        entry = {"power": power[name], "drop": {}, "draw": {}, "worst": {}}
        for net in ("VDD", "VSS"):
            report = reports.get((name, net))
            if report is None:
                raise RunError(f"partition {key}: no solver report for {name} {net}")
            entry["drop"][net] = report["drop"]
            pin = worst_pin(folder / f"{name}_{net}_voltage.csv", net)
            entry["worst"][net] = dict(pin, x=pin["x"] - origin[0], y=pin["y"] - origin[1])
            entry["draw"][net] = strap_draw(folder / f"{name}_{net}_em.csv", straps[net])
            drawn = sum(point[2] for point in entry["draw"][net]) * SUPPLY
            for label, figure in (("solver", report["power"]), ("TopVia1 current", drawn)):
                if abs(figure - power[name]) > CURRENT_TOLERANCE / 100 * power[name]:
                    raise RunError(f"partition {key} {name} {net}: {label} power {figure * 1e3:.3f} mW "
                                   f"against {power[name] * 1e3:.3f} mW from OpenSTA")
        result["copies"][name] = entry
    return result


# The current that leaves TopMetal1 through each TopVia1 cut, summed in steps
# along each strap, as (x, y, amperes) in the partition's coordinates
def strap_draw(em_file, straps):
    steps = {}
    with open(em_file) as handle:
        reader = csv.reader(handle)
        next(reader)
        for row in reader:
            layers = {row[0], row[3]}
            if layers != {"TopMetal1", "Metal5"}:
                continue
            upper = 0 if row[0] == "TopMetal1" else 3
            x, y, current = float(row[upper + 1]), float(row[upper + 2]), float(row[6])
            strap = next((index for index, rect in enumerate(straps) if rect[0] <= x <= rect[2]), None)
            if strap is None:
                raise RunError(f"{em_file}: TopVia1 at ({x}, {y}) on no strap")
            step = steps.setdefault((strap, int(y // LOAD_BIN)), [0.0, 0.0])
            step[0] += current
            step[1] += current * y
    if not steps:
        raise RunError(f"{em_file}: no TopVia1 current")
    points = []
    for (strap, _), (current, moment) in sorted(steps.items()):
        rect = straps[strap]
        y = min(max(moment / current, rect[1] + 2.0), rect[3] - 2.0) if current > 0 else (rect[1] + rect[3]) / 2
        points.append(((rect[0] + rect[2]) / 2, y, current))
    return points


# ===== Top ====================================================================

def write_vsrc(path, sources, voltage, shift):
    lines = [f"{x + shift[0]:.3f},{y + shift[1]:.3f},{TAP_SIZE:.3f},{voltage}" for _, x, y in sources]
    path.write_text("\n".join(lines) + "\n")


def run_top(key, model, activity, scope, level, partition, copy_power, sources, shift, out):
    folder = out / "top" / key
    folder.mkdir(parents=True, exist_ok=True)
    straps_file = folder / "straps.txt"
    loads_file = folder / "loads.txt"
    die = partition["die"]
    rows = [f"DIE {die[0]:.3f} {die[1]:.3f}"]
    for net in ("VDD", "VSS"):
        rows += [f"{net} " + " ".join(f"{value:.3f}" for value in rect) for rect in partition["straps"][net]]
    straps_file.write_text("\n".join(rows) + "\n")

    rows = []
    for name in PARTITIONS:
        copy = partition["copies"].get(name) or partition["copies"]["all"]
        for net in ("VDD", "VSS"):
            drawn = sum(point[2] for point in copy["draw"][net])
            for x, y, current in copy["draw"][net]:
                rows.append(f"{name} {net} {x:.3f} {y:.3f} {copy_power[name] * current / drawn:.6e}")
    loads_file.write_text("\n".join(rows) + "\n")

    for net, voltage in (("VDD", SUPPLY), ("VSS", 0.0)):
        write_vsrc(folder / f"{net}.vsrc", sources[net], voltage, shift)

    env = dict(session_env(level, activity, folder), IR_SCOPE=scope, IR_MODEL=model,
               IR_PART_POWER=" ".join(f"{name} {copy_power[name]:.6e}" for name in PARTITIONS),
               IR_STRAPS=str(straps_file), IR_LOADS=str(loads_file),
               IR_VSRC_VDD=str(folder / "VDD.vsrc"), IR_VSRC_VSS=str(folder / "VSS.vsrc"))
    text = run_session(HERE / "top_ir.tcl", env, folder / f"{model}.log", 3600)
    reports = solver_reports(text)
    for net, voltage in (("VDD", SUPPLY), ("VSS", 0.0)):
        if (model, net) not in reports or abs(reports[(model, net)]["supply"] - voltage) > 1e-3:
            raise RunError(f"top {key} {model}: no {net} report at {voltage} V")
    result = {"reports": reports, "lines": [],
              "voltages": {net: folder / f"{model}_{net}_voltage.csv" for net in ("VDD", "VSS")}}
    if activity:
        coverage = activity_coverage(text).get("top", 0.0)
        check_coverage(f"top {key} {model}", coverage)
        if model == "straps":
            print(f"IR top activity {key}: {100 * coverage:.1f}% of the pins annotated")
    for line in text.splitlines():
        if line.startswith("IR ") and not line.startswith("IR SOLVE"):
            result["lines"].append(line)
        if line.startswith("IR POWER top "):
            result["top_power"] = float(line.split()[3])
    if "top_power" not in result:
        raise RunError(f"top {key} {model}: no power figure")
    return result


def worst_pin(path, net):
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise RunError(f"no pin voltages in {path}")
    pick = min if net == "VDD" else max
    row = pick(rows, key=lambda entry: float(entry["Voltage"]))
    drop = SUPPLY - float(row["Voltage"]) if net == "VDD" else float(row["Voltage"])
    return {"instance": row["Instance"], "x": float(row["X location"]), "y": float(row["Y location"]),
            "drop_mv": drop * 1e3}


def describe_pin(pin):
    return f"worst cell pin {pin['instance']} at ({pin['x']:.1f}, {pin['y']:.1f}) um, {pin['drop_mv']:.2f} mV"


# ===== Floorplan regions ======================================================

def read_outlines(lines):
    die, boxes = None, {}
    for line in lines:
        fields = line.split()
        if line.startswith("IR TOPDIE "):
            die = tuple(float(value) for value in fields[2:6])
        elif line.startswith("IR PARTBOX "):
            boxes[fields[2]] = (fields[3], tuple(float(value) for value in fields[4:8]))
    if die is None or sorted(boxes) != sorted(PARTITIONS):
        raise RunError("no die or partition outlines in the top run")
    return die, boxes


# A point of a partition copy in die coordinates, for the orientations
# without rotation
def to_die(point, orient, box, size):
    x, y = point
    if orient in ("MY", "R180"):
        x = size[0] - x
    if orient in ("MX", "R180"):
        y = size[1] - y
    if orient not in ("R0", "MX", "MY", "R180"):
        raise RunError(f"partition orientation {orient}")
    return box[0] + x, box[1] + y


def region(x, y, die, boxes):
    for name, (_, (x1, y1, x2, y2)) in boxes.items():
        if x1 <= x <= x2 and y1 <= y <= y2:
            return f"partition {name}"
    west = min(box[0] for _, box in boxes.values())
    east = max(box[2] for _, box in boxes.values())
    middle = (die[1] + die[3]) / 2
    south = max(box[3] for _, box in boxes.values() if box[3] < middle)
    north = min(box[1] for _, box in boxes.values() if box[1] > middle)
    if x < west:
        return "west region"
    if x > east:
        return "east region"
    if south < y < north:
        return "spine"
    if y < min(box[1] for _, box in boxes.values()) or y > max(box[3] for _, box in boxes.values()):
        return "edge strip"
    return "plain channel"


# ===== Checks of the top model ================================================

def check_taps(lines, sources, shift):
    if any(shift):
        print(f"IR NOTE sources moved by ({shift[0]}, {shift[1]}) um, not checked against the taps")
        return
    taps = []
    for line in lines:
        if line.startswith("IR TAP "):
            fields = line.split()
            taps.append((fields[2], fields[4], *[float(value) for value in fields[5:9]]))
    for net in ("VDD", "VSS"):
        for layer, x, y in sources[net]:
            on_tap = any(tap[0] == net and tap[1] == layer and tap[2] <= x <= tap[4] and tap[3] <= y <= tap[5]
                         for tap in taps)
            if not on_tap:
                fail_later(f"source {net} {layer} ({x}, {y}) of the sign-off configuration is on no tap pin")


def check_straps(lines):
    for line in lines:
        fields = line.split()
        if line.startswith("IR PARTITIONS ") and int(fields[2]) != len(PARTITIONS):
            fail_later(f"{fields[2]} rast_part instances in the top, not {len(PARTITIONS)}")
        elif line.startswith("IR MASTER "):
            size, die = (float(fields[4]), float(fields[5])), (float(fields[7]), float(fields[8]))
            if any(abs(a - b) > 0.001 for a, b in zip(size, die)):
                fail_later(f"{fields[2]}: abstract {size} um against partition die {die} um")
        elif line.startswith("IR PINMATCH "):
            print(f"  {fields[2]} {fields[3]}: {fields[4]} of {fields[5]} copied straps are abstract pin shapes")
            if fields[4] != fields[5]:
                fail_later(f"{fields[2]} {fields[3]}: copied straps differ from the abstract's pins")
        elif line.startswith("IR LOADS "):
            print(f"  {fields[2]} load cells, {fields[8]} of them off the copied straps")
            if int(fields[8]):
                fail_later(f"{fields[8]} partition load cells lie off the copied straps")
        elif line.startswith("IR CROSSINGS "):
            crossings, with_via, stray = int(fields[4]), int(fields[5]), int(fields[7])
            print(f"  {fields[2]} {fields[3]}: {with_via} of {crossings} TopMetal2 crossings hold a via, "
                  f"{stray} vias off the straps")
            if crossings == 0 or with_via != crossings or stray:
                fail_later(f"{fields[2]} {fields[3]}: {crossings - with_via} crossings without a via, "
                           f"{stray} vias off the straps")


# ===== Hand-off table =========================================================

def shown(path, sha256=None):
    path = Path(path)
    if path.is_absolute() and path.is_relative_to(ROOT):
        path = path.relative_to(ROOT)
    return f"``{path}``" + (f" (sha256 {sha256[:12]})" if sha256 else "")


def describe_inputs(top_db, part_db, rules, power_work, workloads):
    inputs = {"databases": [], "spef": [], "power": {}}
    for database in (top_db, part_db):
        inputs["databases"].append(file_record(database))
        spef = parasitics(database, rules)["IR_SPEF"]
        if spef:
            inputs["spef"].append(spef_record(spef))
    for name, workload in workloads.items():
        power_file = Path(power_work) / name / "power.json"
        entry = {"activity": workload["activity"] or None,
                 "power": str(power_file) if workload["figures"] else None}
        if workload["figures"]:
            data = json.loads(power_file.read_text())
            entry["netlists"] = [item["path"] for item in data.get("inputs", {}).get("netlists", [])] \
                or data["files"]["netlists"]
            entry["spef"] = [item["path"] for item in data.get("inputs", {}).get("spef", [])] \
                or list((data["files"]["spef"] or {}).values())
            entry["spef_sha256"] = [item["sha256"] for item in data.get("inputs", {}).get("spef", [])]
        inputs["power"][name] = entry
    return inputs


def ir_table(rows, inputs, estimate):
    """reStructuredText table of the rows, with the files they come from."""
    headers = ["Workload", "Rail", "Top % (mV)", "Partition % (mV)", "Sum % (mV)",
               "Limit top / partition / sum %", "Result", "Top worst node (um)", "Partition worst node (um)"]
    lines = []
    for row in rows:
        limits = row["limits_pct"]
        limit = " / ".join(f"{limits[key]:g}" if key in limits else "-" for key in ("top", "partition", "sum"))
        top, part = row["top_node"], row["partition_node"]
        lines.append([TITLES[row["workload"]], row["rail"],
                      f"{row['top_pct']:.3f} ({row['top_mv']:.2f})",
                      f"{row['partition_pct']:.3f} ({row['partition_mv']:.2f})",
                      f"{row['sum_pct']:.3f} ({row['top_mv'] + row['partition_mv']:.2f})",
                      limit, "over: " + ", ".join(row["over"]) if row["over"] else "within",
                      f"({top['x']:.1f}, {top['y']:.1f}) {top['region']}",
                      f"({part['x']:.1f}, {part['y']:.1f}) {row['partition_copy']}"])
    widths = [max(len(cells[index]) for cells in [headers] + lines) for index in range(len(headers))]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    text = [f"Static IR drop per rail in % of the {SUPPLY} V supply, from ``make ir-drop`` at the typical",
            "corner. The top share is the worst node of the top with the partitions' TopMetal1 straps as",
            "wire, the partition share the worst node of the worst copy, and the sum adds the two. The",
            f"{LOAD_FACTOR} x full-load row scales the full-load drop, which is linear in the load currents.",
            "Coordinates are in the top's die, of the worst cell pin.", ""]
    text += [rule, line(headers), rule] + [line(cells) for cells in lines] + [rule, ""]
    text.append("Databases: " + ", ".join(shown(item["path"], item["sha256"]) for item in inputs["databases"]) + ".")
    text.append("SPEF: " + (", ".join(shown(item["path"], item["sha256"]) for item in inputs["spef"]) or "none") + ".")
    for name in WORKLOADS:
        entry = inputs["power"].get(name, {})
        if entry.get("power"):
            text.append(f"{TITLES[name]}: power from {shown(entry['power'])} (netlists "
                        + ", ".join(shown(path) for path in entry["netlists"]) + ", SPEF "
                        + ", ".join(shown(path) for path in entry["spef"]) + "), activity "
                        + f"{shown(entry['activity'])}.")
        else:
            text.append(f"{TITLES[name]}: no power run read, so its figures are estimates.")
    if estimate:
        text.append("These figures are estimates: a database is not the final one or a workload's "
                    "power run was missing.")
    if failures:
        text.append("The run failed: " + "; ".join(failures) + ".")
    return text


# ===== Main ===================================================================

def main():
    parser = Arguments()
    parser.add_argument("--out", default=str(ROOT / "build/checks/ir"))
    parser.add_argument("--part-settings", required=True)
    parser.add_argument("--part-odb", help="partition database in place of the latest stage")
    parser.add_argument("--top-odb", help="top database in place of the latest stage")
    parser.add_argument("--config", default=str(ROOT / "signoff/rast_top.toml"))
    parser.add_argument("--power-work", default=str(POWER_WORK),
                        help="folder of the power run, with WORKLOAD/activity.saif and power.json")
    parser.add_argument("--move-sources", default="0,0", metavar="DX,DY",
                        help="move every source by this many um, as --move-sources=DX,DY (to see the check fail)")
    parser.add_argument("--limit-top", type=float, default=LIMIT_TOP)
    parser.add_argument("--limit-part", type=float, default=LIMIT_PART)
    parser.add_argument("--limit-total", type=float, default=LIMIT_TOTAL)
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in (TABLE_FILE, "figures.json"):
        (out / stale).unlink(missing_ok=True)
    for line in METHOD:
        print(f"IR {line}")

    try:
        part_settings = read_settings(args.part_settings)
        part_db = pick_database(PART_RESULTS, args.part_odb)
        top_db = pick_database(TOP_RESULTS, args.top_odb)
        sources = read_sources(args.config)
        shift = tuple(float(value) for value in args.move_sources.split(","))
        resistance = kit_resistance(KIT_LEF)
    except (RunError, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        fail_later(str(error))
        finish()

    # The power run's Liberty files, so that the currents match its figures
    rules = part_settings["RCX_RULES"]
    libraries = [str(path) for path in TYPICAL_LIBERTY]
    part_level = {"database": part_db, "libraries": libraries,
                  "sdc": ROOT / "constraints/rast_part_func.sdc", "rules": rules, "resistance": resistance}
    top_level = {"database": top_db, "libraries": libraries,
                 "sdc": ROOT / "constraints/rast_top_func.sdc", "rules": rules, "resistance": resistance}
    for label, database in (("partition", part_db), ("top", top_db)):
        shown = database.relative_to(ROOT) if database.is_relative_to(ROOT) else database
        print(f"IR {label} database {shown}, {describe_parasitics(database, rules)}")
    estimate = False
    for label, database in (("partition", part_db), ("top", top_db)):
        if database.stem != "6_final":
            estimate = True
            fail_later(f"the {label} database is {database.name}, not the final one: figures are estimates")

    # ----- Workloads ------------------------------------------------------------

    workloads = {}
    for name in WORKLOADS:
        try:
            activity, figures = read_workload(args.power_work, name)
        except (RunError, ValueError) as error:
            fail_later(str(error))
            activity, figures = "", None
        # Runs without workload inputs are the same for every workload, so
        # they are made once.
        workloads[name] = {"activity": activity, "figures": figures,
                           "scope": figures["scope"] if figures else BENCH_SCOPE,
                           "part_key": name if activity else "default",
                           "top_key": name if activity or figures else "default"}
        if not activity or figures is None:
            estimate = True
            print(f"IR ESTIMATE {name}: "
                  f"{'no activity, OpenSTA default activity' if not activity else 'activity ' + activity}, "
                  f"{'no power.json, power from OpenSTA here' if figures is None else 'power.json'}")
            fail_later(f"the {name} workload's activity or power figures are missing in "
                       f"{Path(args.power_work) / name}")

    keys = {}
    for name, workload in workloads.items():
        keys.setdefault(workload["part_key"], (workload["activity"], workload["scope"]))

    # ----- Partition runs -------------------------------------------------------

    partitions = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = {pool.submit(run_partition, key, activity, scope, part_level, out): key
                for key, (activity, scope) in keys.items()}
        for job in concurrent.futures.as_completed(jobs):
            try:
                partitions[jobs[job]] = job.result()
            except (RunError, OSError, KeyError, ValueError) as error:
                fail_later(f"partition run {jobs[job]}: {error}")
    if len(partitions) != len(keys):
        finish()

    # ----- Top runs -------------------------------------------------------------

    runs = {}
    copy_powers = {}
    for name, workload in workloads.items():
        partition = partitions[workload["part_key"]]
        if workload["figures"]:
            copy_powers[name] = dict(workload["figures"]["partitions"])
        else:
            copy_powers[name] = {part: (partition["copies"].get(part) or partition["copies"]["all"])["power"]
                                 for part in PARTITIONS}

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = {}
        for name, workload in workloads.items():
            for model in MODELS:
                if (workload["top_key"], model) in jobs.values():
                    continue
                job = pool.submit(run_top, workload["top_key"], model, workload["activity"], workload["scope"],
                                  top_level, partitions[workload["part_key"]], copy_powers[name], sources,
                                  shift, out)
                jobs[job] = (workload["top_key"], model)
        for job in concurrent.futures.as_completed(jobs):
            try:
                runs[jobs[job]] = job.result()
            except (RunError, OSError, KeyError, ValueError) as error:
                fail_later(f"top run {' '.join(jobs[job])}: {error}")
    if len(runs) != len(jobs):
        finish()

    # ----- Model checks and currents --------------------------------------------

    figures = {}
    checked = set()
    for name, workload in workloads.items():
        straps = runs[(workload["top_key"], "straps")]
        abstract = runs[(workload["top_key"], "abstract")]
        if not checked:
            print("IR straps copied into the top:")
            check_taps(straps["lines"], sources, shift)
            check_straps(straps["lines"])

        if workload["top_key"] not in checked:
            checked.add(workload["top_key"])
            parts_total = sum(copy_powers[name].values())
            expected = straps["top_power"] + parts_total
            reference = "OpenSTA here"
            if workload["figures"]:
                reference = "power.json"
                expected = workload["figures"]["total"]
            print(f"IR currents {workload['top_key']}: top own {straps['top_power'] * 1e3:.2f} mW (OpenSTA), "
                  f"partitions {parts_total * 1e3:.2f} mW, expected total {expected * 1e3:.2f} mW ({reference})")
            if workload["figures"]:
                print(f"  power.json: top own {workload['figures']['top'] * 1e3:.2f} mW")
            partition = partitions[workload["part_key"]]
            for part in PARTITIONS:
                copy = partition["copies"].get(part) or partition["copies"]["all"]
                print(f"  {part}: {copy_powers[name][part] * 1e3:.2f} mW drawn, its own run "
                      f"{copy['power'] * 1e3:.2f} mW (OpenSTA on the partition database), "
                      f"partition drop scaled by the ratio")
            for model, run in (("straps", straps), ("abstract", abstract)):
                for net in ("VDD", "VSS"):
                    seen = run["reports"][(model, net)]["power"]
                    error = 100 * (seen - expected) / expected
                    print(f"  {model:8s} {net}: solver sees {seen * 1e3:.2f} mW ({error:+.2f}%, "
                          f"report rounds to 3 digits)")
                    if abs(error) > CURRENT_TOLERANCE:
                        fail_later(f"{workload['top_key']} {model} {net}: solver total {seen * 1e3:.2f} mW "
                                   f"against {expected * 1e3:.2f} mW")
                    print(f"    {describe_pin(worst_pin(run['voltages'][net], net))}")

        partition = partitions[workload["part_key"]]
        figures[name] = {}
        for net in ("VDD", "VSS"):
            part_drops = {}
            for part in PARTITIONS:
                copy = partition["copies"].get(part) or partition["copies"]["all"]
                scale = copy_powers[name][part] / copy["power"] if copy["power"] > 0 else 0.0
                part_drops[part] = copy["drop"][net] * scale
            worst_part = max(part_drops, key=part_drops.get)
            top_drop = straps["reports"][("straps", net)]["drop"]
            abstract_drop = abstract["reports"][("abstract", net)]["drop"]
            figures[name][net] = {
                "top_mv": top_drop * 1e3, "abstract_mv": abstract_drop * 1e3,
                "part_mv": part_drops[worst_part] * 1e3, "part_copy": worst_part,
                "top_node": worst_pin(straps["voltages"][net], net),
                "part_node": (partition["copies"].get(worst_part) or partition["copies"]["all"])["worst"][net],
            }

    # ----- Results --------------------------------------------------------------

    def pct(millivolts):
        return millivolts / 10 / SUPPLY

    print()
    print(f"IR drop in % of {SUPPLY} V (mV); top with the copied straps; partition worst copy")
    print(f"{'workload':13s} {'rail':4s} {'top':>15s} {'partition':>15s} {'sum':>15s} {'sum x1.25':>10s} "
          f"{'abstract top':>15s} {'straps - abstract':>18s}")
    for name in WORKLOADS:
        for net in ("VDD", "VSS"):
            entry = figures[name][net]
            total = entry["top_mv"] + entry["part_mv"]
            print(f"{name:13s} {net:4s} "
                  f"{pct(entry['top_mv']):6.3f} ({entry['top_mv']:6.2f}) "
                  f"{pct(entry['part_mv']):6.3f} ({entry['part_mv']:6.2f}) "
                  f"{pct(total):6.3f} ({total:6.2f}) "
                  f"{LOAD_FACTOR * pct(total):10.3f} "
                  f"{pct(entry['abstract_mv']):6.3f} ({entry['abstract_mv']:6.2f}) "
                  f"{entry['top_mv'] - entry['abstract_mv']:+11.2f} mV")
    print(f"Limits: top {args.limit_top}%, partition {args.limit_part}%, "
          f"sum {args.limit_total / LOAD_FACTOR:.2f}% at full load and below; "
          f"sum {args.limit_total}% at {LOAD_FACTOR} times full load")
    print()

    # Worst nodes in the floorplan
    die, boxes = read_outlines(runs[(workloads[BINDING]["top_key"], "straps")]["lines"])
    for name in WORKLOADS:
        for net in ("VDD", "VSS"):
            entry = figures[name][net]
            node = entry["top_node"]
            entry["top_region"] = region(node["x"], node["y"], die, boxes)
            orient, box = boxes[entry["part_copy"]]
            size = partitions[workloads[name]["part_key"]]["die"]
            x, y = to_die((entry["part_node"]["x"], entry["part_node"]["y"]), orient, box, size)
            entry["part_node_die"] = {"x": x, "y": y}
            entry["part_region"] = region(x, y, die, boxes)
            if entry["part_region"] != f"partition {entry['part_copy']}":
                fail_later(f"{name} {net}: worst node of {entry['part_copy']} maps to ({x:.1f}, {y:.1f}) um, "
                           f"in {entry['part_region']}")

    # Checks, one row a workload and rail
    rows = []
    for name in WORKLOADS + [SCALED]:
        factor = LOAD_FACTOR if name == SCALED else 1.0
        for net in ("VDD", "VSS"):
            entry = figures[BINDING if name == SCALED else name][net]
            values = {"top": factor * pct(entry["top_mv"]), "partition": factor * pct(entry["part_mv"])}
            values["sum"] = values["top"] + values["partition"]
            if name == SCALED:
                limits = {"sum": args.limit_total}
                labels = {"sum": "sum at 1.25 times"}
                workload_name = BINDING
            else:
                limits = {"top": args.limit_top, "partition": args.limit_part,
                          "sum": args.limit_total / LOAD_FACTOR}
                labels = {"top": "top", "partition": f"partition ({entry['part_copy']})", "sum": "sum"}
                workload_name = name
            over = []
            for key, limit in limits.items():
                # The full-load sum is the 1.25 times row's check, printed there
                if name == BINDING and key == "sum":
                    continue
                verdict = "within" if values[key] <= limit else "over"
                print(f"IR {workload_name} {net} {labels[key]}: {values[key]:.3f}% {verdict} {limit}%")
                if values[key] > limit:
                    over.append(key)
                    fail_later(f"{workload_name} {net} {labels[key]} drop {values[key]:.3f}% over {limit}%")
            if name == BINDING and values["sum"] > limits["sum"]:
                over.append("sum")
            rows.append({"workload": name, "rail": net, "load_factor": factor,
                         "top_pct": values["top"], "partition_pct": values["partition"], "sum_pct": values["sum"],
                         "top_mv": factor * entry["top_mv"], "partition_mv": factor * entry["part_mv"],
                         "limits_pct": limits, "over": over, "partition_copy": entry["part_copy"],
                         "top_node": dict(entry["top_node"], region=entry["top_region"]),
                         "partition_node": dict(entry["part_node_die"], instance=entry["part_node"]["instance"],
                                                region=entry["part_region"])})

    inputs = describe_inputs(top_db, part_db, rules, args.power_work, workloads)

    # The power run's currents must come from the parasitics read here
    spef_here = sorted(item["sha256"] for item in inputs["spef"])
    for name, entry in inputs["power"].items():
        if entry.get("spef_sha256") and sorted(entry["spef_sha256"]) != spef_here:
            fail_later(f"the {name} power run read other SPEF files than the databases here")
        elif entry.get("power") and not entry.get("spef_sha256"):
            print(f"IR NOTE the {name} power run records no SPEF contents, not compared")
    table = ir_table(rows, inputs, estimate)
    (out / TABLE_FILE).write_text("\n".join(table) + "\n")
    for line in table:
        print(line)
    (out / "figures.json").write_text(json.dumps(
        {"top_database": str(top_db), "partition_database": str(part_db), "supply_v": SUPPLY,
         "workloads": figures, "rows": rows, "inputs": inputs, "estimate": estimate,
         "passed": not failures}, indent=2) + "\n")
    print(f"IR table {out / TABLE_FILE}, summary {out / 'figures.json'}")
    print()

    print("IR not checked:")
    for item in NOT_CHECKED:
        print(f"  {item}")
    finish()


if __name__ == "__main__":
    try:
        main()
    except FileNotFoundError as error:
        fail_later(f"tool or file not found: {error.filename}")
        finish()
    except (RunError, OSError, KeyError, ValueError, ZeroDivisionError) as error:
        fail_later(f"{type(error).__name__}: {error}")
        finish()
