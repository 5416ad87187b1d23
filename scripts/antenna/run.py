#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# run.py
# Antenna ratios of a GDS by the stricter deck
# -----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

KIT_DECKS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# The kit's deck counts a diode on a net once any metal joins it to the gate.
# The stricter copy credits, at each layer, only a diode over 0.16 um2 that
# the layers up to that one reach, so a gate whose protection comes through a
# higher metal is counted with the lower metals' area. The edits are those
# of the sign-off tool's notes for this kit, run with sed as given there.
SED_EDITS = [
    "-e", "s/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ \"d\" => diode, var =>/; "
          "s/area(#{var})/area(d) > 0.16 ? 0 : &/",
]
EDITED_TEXT = {
    "diode flag held at 0": "\"put('has_diode', 0)\"",
    "diode on each layer's nets": "{ \"d\" => diode, var =>",
    "ratio zero behind a diode": "area(d) > 0.16 ? 0 : area(#{var})",
}

# Gate ratio rules, with the layer that each one's category names
RATIO_RULE = re.compile(r"^Ant\.[bdef]_(\w+)$")


class CheckError(Exception):
    pass


# ===== Deck ===================================================================

def write_deck(path):
    kit_deck = KIT_DECKS / "antenna.drc"
    if not kit_deck.is_file():
        raise CheckError(f"no kit deck at {kit_deck}")
    script_dir = ["-e", f"s|^ *script_dir = .*|script_dir = '{KIT_DECKS}'|"]
    result = subprocess.run(["sed", *SED_EDITS, *script_dir, str(kit_deck)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"sed failed on {kit_deck}: {result.stderr.strip()}")
    deck = result.stdout
    missing = [name for name, text in EDITED_TEXT.items() if text not in deck]
    if "area(d) > 0.16 ? 1 : 0" in deck or f"script_dir = '{KIT_DECKS}'" not in deck:
        missing.append("kit text left unedited")
    if missing:
        raise CheckError(f"the kit deck no longer takes the edits ({', '.join(missing)})")
    path.write_text(deck)


# ===== Report =================================================================

# Property that holds the cumulative ratio each ratio rule compares, by the
# layer in its name
CUMULATIVE = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
SHAPE = re.compile(r"^(polygon|box|edge-pair|edge): ")
PROPERTY = re.compile(r"^\[#(\w+)\] float: (\S+)$")


def shape_centre(shape):
    points = [(float(x), float(y)) for x, y in re.findall(r"(-?\d+(?:\.\d+)?),(-?\d+(?:\.\d+)?)", shape)]
    if not points:
        raise CheckError(f"unparsed shape {shape[:80]}")
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


# An item's values are its shape and, for the ratio rules, the net's ratios
# as named float properties.
def read_item(item, categories):
    category = (item.findtext("category") or "").strip().strip("'")
    if category not in categories:
        raise CheckError(f"an item of unknown category '{category}'")
    shape = None
    properties = {}
    for value in item.iter("value"):
        text = (value.text or "").strip()
        if SHAPE.match(text) and shape is None:
            shape = text
            continue
        found = PROPERTY.match(text)
        if not found:
            raise CheckError(f"unparsed value '{text[:80]}' in an item of {category}")
        properties[found.group(1)] = float(found.group(2))
    if shape is None:
        raise CheckError(f"an item of {category} without a shape")
    record = {"category": category, "cell": (item.findtext("cell") or "").strip(),
              "centre": shape_centre(shape), "layer": None, "ratio": None}
    rule = RATIO_RULE.match(category)
    if rule:
        layer = rule.group(1)
        if CUMULATIVE.get(layer) not in properties:
            raise CheckError(f"no cumulative ratio {CUMULATIVE.get(layer)} in an item of {category}")
        record["layer"] = layer
        record["ratio"] = properties[CUMULATIVE[layer]]
    return record


def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    categories = [(element.findtext("name") or "").strip().strip("'") for element in root.iter("category")]
    if not any(RATIO_RULE.match(name) for name in categories):
        raise CheckError(f"no ratio rule among the report's categories {categories}")
    return categories, [read_item(item, categories) for item in root.iter("item")]


# ===== Check ==================================================================

# The metal rules' items at or under the limit pass, as do none of any other
# rule. A gate stands once in the listing, with the first and last layer at
# which it is over and its highest ratio.
def check(items, limit):
    over = []
    for item in items:
        if item["category"].startswith(("Ant.b", "Ant.e")) and item["ratio"] <= limit:
            continue
        over.append(item)
    gates = {}
    for item in over:
        key = (item["cell"], item["category"].split("_")[0], item["centre"])
        gates.setdefault(key, []).append(item)
    return over, gates


def parse_arguments():
    parser = argparse.ArgumentParser(description="Antenna ratios of a GDS by the stricter deck")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--limit", type=float, default=200.0)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    gds = Path(arguments.gds).resolve()
    deck = out / "antenna_strict.drc"
    report = out / f"{arguments.top}.lyrdb"
    log = out / f"{arguments.top}.log"
    label = f"ANTENNA {arguments.top}"

    try:
        if not gds.is_file():
            raise CheckError(f"no GDS at {gds}")
        write_deck(deck)
        report.unlink(missing_ok=True)
        command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={arguments.top}",
                   "-rd", f"report={report}", "-rd", f"threads={arguments.threads}"]
        print(" ".join(command), flush=True)
        with log.open("w") as stream:
            try:
                result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                        timeout=arguments.timeout)
            except subprocess.TimeoutExpired:
                raise CheckError(f"KLayout ran past {arguments.timeout} s")
        if result.returncode != 0:
            raise CheckError(f"KLayout returned {result.returncode}, see {log}")
        text = log.read_text(errors="replace")
        if re.search(r"^ERROR", text, re.MULTILINE):
            raise CheckError(f"KLayout reported an error, see {log}")
        if "Executing rule Ant.i" not in text:
            raise CheckError(f"the deck stopped before its last rule, see {log}")
        categories, items = read_report(report)
    except CheckError as error:
        print(f"{label} FAIL: {error}")
        return 1

    print(f"{label}: {len(items)} items in {len(categories)} rules, {report}")
    over, gates = check(items, arguments.limit)
    for (cell, rule, (x, y)), found in sorted(gates.items(), key=lambda entry: entry[0]):
        first = found[0]
        if first["ratio"] is None:
            print(f"  {first['category']:12} cell {cell:10} at ({x:.3f}, {y:.3f}) um")
            continue
        worst = max(found, key=lambda item: item["ratio"])
        print(f"  {rule:6} cell {cell:10} gate at ({x:.3f}, {y:.3f}) um  ratio {first['ratio']:6.1f}"
              f" at {first['layer']}, {worst['ratio']:6.1f} at {worst['layer']} ({len(found)} layers)")
    if over:
        print(f"{label} FAIL: {len(gates)} gates in {len(over)} items over a ratio of {arguments.limit:g}"
              f" or of another rule")
        return 1
    print(f"{label} PASS: no gate over a ratio of {arguments.limit:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
