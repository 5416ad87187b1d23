#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# run.py
# Flat static timing of the top and its partitions
# -----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SESSION = Path(__file__).resolve().parent / "flat_timing.tcl"

VIEWS = ("flat", "model", "alone")
CHECKS = ("setup", "hold")
OCV_EARLY = 0.95
OCV_LATE = 1.05
MODEL_OPTIMISM = 0.020

NOT_CHECKED = [
    "slew, capacitance and fanout limits, pulse width and minimum period",
    "crosstalk (OpenSTA has no signal integrity analysis)",
    "whether a boundary path starts or ends outside: a path through a partition pin counts as boundary, "
    "one that leaves a partition and enters it again or runs between two partitions (none are expected) too",
]


def corner_files(pairs):
    files = {}
    for pair in pairs or []:
        corner, _, paths = pair.partition("=")
        files[corner] = [path for path in re.split(r"[,\s]+", paths) if path]
    return files


def parse_arguments():
    parser = argparse.ArgumentParser(description="Flat static timing of the top and its partitions")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--top-spef", action="append", help="CORNER=FILE, FILE empty for none")
    parser.add_argument("--part-spef", action="append", help="CORNER=FILE, FILE empty for none")
    parser.add_argument("--liberty", action="append", required=True, help="CORNER=FILE,FILE")
    parser.add_argument("--part-view", action="append", required=True, help="CORNER=FILE")
    parser.add_argument("--top-sdc", required=True, help="path with {mode}")
    parser.add_argument("--part-sdc", required=True, help="path with {mode}")
    parser.add_argument("--top-module", default="rast_top")
    parser.add_argument("--part-module", default="rast_part")
    parser.add_argument("--instances", required=True, help="comma separated")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a session")
    return parser.parse_args()


# ===== Sessions ===============================================================

class Session:
    def __init__(self, view, mode, corner):
        self.view = view
        self.mode = mode
        self.corner = corner
        self.label = f"{view}_{mode}_{corner}"
        self.results = []
        self.error = None
        self.reference = []

    def values(self, key):
        return [fields[1:] for fields in self.results if fields[0] == key]

    def value(self, key):
        found = self.values(key)
        return found[0] if found else None


def run_session(session, environment, log_dir, timeout):
    log = log_dir / f"{session.label}.log"
    try:
        with open(log, "w") as stream:
            done = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(SESSION)],
                                  stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT,
                                  env=environment, timeout=timeout)
    except subprocess.TimeoutExpired:
        session.error = f"timed out after {timeout} s (log {log})"
        return session
    except OSError as error:
        session.error = f"sta could not start: {error}"
        return session
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("RESULT "):
            session.results.append(line.split()[1:])
    if done.returncode != 0:
        session.error = f"sta exited with {done.returncode} (log {log})"
    elif session.value("done") is None:
        session.error = f"stopped before its last report (log {log})"
    return session


def session_environment(arguments, session, files):
    environment = dict(os.environ)
    environment.update({
        "FLAT_VIEW": session.view,
        "FLAT_MODE": session.mode,
        "FLAT_CORNER": session.corner,
        "FLAT_INSTANCES": " ".join(arguments.instances.split(",")),
        "FLAT_REPORTS": str(files["reports"]),
        "FLAT_TOP_MODULE": arguments.top_module,
        "FLAT_PART_MODULE": arguments.part_module,
        "FLAT_TOP_NETLIST": files["top_netlist"],
        "FLAT_PART_NETLIST": files["part_netlist"],
        "FLAT_TOP_SPEF": files["top_spef"].get(session.corner, ""),
        "FLAT_PART_SPEF": files["part_spef"].get(session.corner, ""),
        "TMPDIR": "/tmp",
    })
    libraries = list(files["liberty"][session.corner])
    if session.view == "model":
        libraries += files["part_view"][session.corner]
    environment["FLAT_LIBERTY"] = " ".join(libraries)
    sdc = arguments.part_sdc if session.view == "alone" else arguments.top_sdc
    environment["FLAT_SDC"] = sdc.format(mode=session.mode)
    if session.view == "flat" and session.reference:
        environment["FLAT_MODEL_REFERENCE"] = " ".join(session.reference)
    return environment


# ===== Partition model ========================================================

def model_limits(path):
    """Slew limit of each input pin, the clock pin's slew range and the largest load of the output tables."""
    text = Path(path).read_text(errors="replace")
    limits = {}
    pin = None
    for line in text.splitlines():
        found = re.match(r'\s*pin\("([^"]+)"\)', line)
        if found:
            pin = found.group(1)
        found = re.match(r"\s*max_transition : ([0-9.]+);", line)
        if found and pin:
            limits[pin] = float(found.group(1))
    clock = re.search(r"clk slew ([0-9.]+) to ([0-9.]+) ns", text)
    loads = [float(value) for value in re.findall(r'index_1\("[^"]*?([0-9.]+)"\)', text)]
    return limits, (float(clock.group(1)), float(clock.group(2))) if clock else None, max(loads, default=None)


def group_of(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def is_port(name):
    return "/" not in name


# ===== Figures ================================================================

def slack(session, check, category):
    for fields in session.values("slack"):
        if fields[0] == check and fields[1] == category:
            if fields[2] == "none":
                return None
            return float(fields[2]), fields[3], fields[4]
    raise KeyError(f"{session.label}: no {check} slack for {category}")


def worst_of(session, check, prefixes):
    found = None
    for fields in session.values("slack"):
        if fields[0] != check or fields[2] == "none":
            continue
        if any(fields[1].startswith(prefix) for prefix in prefixes):
            candidate = (float(fields[2]), fields[3], fields[4], fields[1])
            if found is None or candidate[0] < found[0]:
                found = candidate
    return found


def text(value):
    return "none" if value is None else f"{value:+.3f}"


def derates_met(session):
    """Least early and greatest late derate that covers all cells and nets."""
    covered = {("cell", "early"): None, ("cell", "late"): None,
               ("net", "early"): None, ("net", "late"): None}
    for fields in session.values("derate"):
        flags = [field for field in fields if field.startswith("-")]
        numbers = [field for field in fields if not field.startswith("-")]
        if len(numbers) != 1 or set(flags) & {"-rise", "-fall", "-clock", "-data"}:
            continue
        kinds = [kind for kind in ("cell", "net") if f"-{kind}_delay" in flags] or ["cell", "net"]
        for kind in kinds:
            for side in ("early", "late"):
                if f"-{side}" in flags:
                    covered[(kind, side)] = float(numbers[0])
    misses = []
    for (kind, side), value in covered.items():
        if value is None:
            misses.append(f"no {side} {kind} derate")
        elif side == "early" and value > OCV_EARLY + 1e-6:
            misses.append(f"{side} {kind} derate {value}, at most {OCV_EARLY}")
        elif side == "late" and value < OCV_LATE - 1e-6:
            misses.append(f"{side} {kind} derate {value}, at least {OCV_LATE}")
    return misses


def main():
    arguments = parse_arguments()
    out = Path(arguments.out)
    reports = out / "reports"
    logs = out / "logs"
    reports.mkdir(parents=True, exist_ok=True)
    logs.mkdir(parents=True, exist_ok=True)
    modes = arguments.modes.split()
    corners = arguments.corners.split()
    instances = arguments.instances.split(",")

    failures = []
    not_checked = list(NOT_CHECKED)

    def fail(reason):
        failures.append(reason)
        print(f"FLAT FAIL: {reason}")

    # ===== Inputs =============================================================

    files = {
        "reports": reports,
        "top_netlist": arguments.top_netlist,
        "part_netlist": arguments.part_netlist,
        "top_spef": {key: value[0] if value else "" for key, value in corner_files(arguments.top_spef).items()},
        "part_spef": {key: value[0] if value else "" for key, value in corner_files(arguments.part_spef).items()},
        "liberty": corner_files(arguments.liberty),
        "part_view": corner_files(arguments.part_view),
    }
    needed = [arguments.top_netlist, arguments.part_netlist]
    for corner in corners:
        for key in ("liberty", "part_view"):
            if not files[key].get(corner):
                fail(f"no {key} file given for corner {corner}")
            needed += files[key].get(corner, [])
        for level in ("top", "part"):
            spef = files[f"{level}_spef"].get(corner, "")
            if spef:
                needed.append(spef)
            else:
                fail(f"no {level} parasitics for corner {corner}: the sessions run without them, as a dry run")
    for mode in modes:
        needed += [arguments.top_sdc.format(mode=mode), arguments.part_sdc.format(mode=mode)]
    missing = [path for path in needed if not (ROOT / path).is_file()]
    for path in missing:
        fail(f"missing input {path}")
    if missing:
        print(f"FLAT FAIL: {len(failures)} failures before any session ran")
        return 1

    print("Inputs:")
    print(f"  top netlist        {arguments.top_netlist}")
    print(f"  partition netlist  {arguments.part_netlist}")
    for corner in corners:
        print(f"  {corner:5} top SPEF     {files['top_spef'].get(corner) or 'none'}")
        print(f"  {corner:5} part SPEF    {files['part_spef'].get(corner) or 'none'}")
        print(f"  {corner:5} Liberty      {' '.join(files['liberty'][corner])}")
        print(f"  {corner:5} part view    {' '.join(files['part_view'][corner])}")
    for level in ("top", "part"):
        by_corner = files[f"{level}_spef"]
        if len(corners) > 1 and len({by_corner.get(corner) for corner in corners}) == 1 and by_corner.get(corners[0]):
            not_checked.append(f"{level} parasitics per corner: one SPEF stands for every corner")

    # ===== Runs ===============================================================

    # The flat sessions come second, since they take the port budget
    # reference register of the model session of their mode and corner.
    sessions = [Session(view, mode, corner) for mode in modes for corner in corners for view in VIEWS]
    by_label = {session.label: session for session in sessions}
    for wave in (("model", "alone"), ("flat",)):
        batch = [session for session in sessions if session.view in wave]
        for session in batch:
            if session.view == "flat":
                model = by_label[f"model_{session.mode}_{session.corner}"]
                for fields in model.values("reference"):
                    session.reference += fields[:2]
        with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
            jobs = [pool.submit(run_session, session, session_environment(arguments, session, files),
                                logs, arguments.timeout) for session in batch]
            for job in jobs:
                session = job.result()
                print(f"  session {session.label:24} {'failed: ' + session.error if session.error else 'done'}")

    for session in sessions:
        if session.error:
            fail(f"{session.label} {session.error}")

    # ===== Netlists, parasitics and constraints ===============================

    for session in sessions:
        if session.error:
            continue
        label = session.label
        try:
            if int(session.value("black_boxes")[0]):
                fail(f"{label}: {session.value('black_boxes')[0]} cells without a Liberty cell")
            if int(session.value("sdc_warnings")[0]):
                fail(f"{label}: {session.value('sdc_warnings')[0]} warnings while reading the SDC (see its log)")
            if int(session.value("unclocked_registers")[0]):
                fail(f"{label}: {session.value('unclocked_registers')[0]} register clock pins without a clock")
            if int(session.value("spef_files")[0]):
                unannotated = int(session.value("unannotated")[0])
                partial = int(session.value("partially_unannotated")[0])
                if unannotated or partial:
                    fail(f"{label}: {unannotated} drivers without parasitics, {partial} partly without")
            for miss in derates_met(session):
                fail(f"{label}: {miss}")
            if session.view != "alone":
                for instance in instances:
                    fields = next((fields for fields in session.values("instance") if fields[0] == instance), None)
                    if fields is None or fields[1] == "missing":
                        fail(f"{label}: no instance {instance}")
                        continue
                    hierarchical = fields[3] == "1"
                    if fields[1] != arguments.part_module or hierarchical != (session.view == "flat"):
                        fail(f"{label}: {instance} is {fields[1]}, hierarchical {fields[3]}")
                    if session.view == "flat" and (int(fields[5]) == 0 or int(fields[7]) != 0):
                        fail(f"{label}: {instance} holds {fields[5]} cells and {fields[7]} nested instances")
        except (TypeError, IndexError, ValueError) as error:
            fail(f"{label}: a result line is missing or unreadable ({error})")

    # The flat netlist holds the top's own cells and one partition per copy.
    for mode in modes:
        for corner in corners:
            flat, model, alone = (by_label[f"{view}_{mode}_{corner}"] for view in VIEWS)
            if flat.error or model.error or alone.error:
                continue
            expected = int(model.value("cells")[0]) - len(instances) + len(instances) * int(alone.value("cells")[0])
            if int(flat.value("cells")[0]) != expected:
                fail(f"flat_{mode}_{corner}: {flat.value('cells')[0]} cells, the levels add up to {expected}")

    # ===== Slack ==============================================================

    boundary_prefixes = [f"{direction}/{instance}" for direction in ("in", "out") for instance in instances]
    inside_prefixes = [f"inside/{instance}" for instance in instances]
    flat_lines = []
    inside_lines = []
    negative = []
    for mode in modes:
        for corner in corners:
            flat, model, alone = (by_label[f"{view}_{mode}_{corner}"] for view in VIEWS)
            for check in CHECKS:
                if not flat.error:
                    try:
                        overall = slack(flat, check, "overall")
                        boundary = worst_of(flat, check, boundary_prefixes)
                        inside = worst_of(flat, check, inside_prefixes)
                        tns = float(next(fields[1] for fields in flat.values("tns") if fields[0] == check))
                        violating = int(next(fields[1] for fields in flat.values("violating") if fields[0] == check))
                    except (KeyError, StopIteration, ValueError) as error:
                        fail(f"{flat.label}: {check} figures missing ({error})")
                        continue
                    if boundary is None or inside is None:
                        fail(f"{flat.label}: no {check} path across or inside a partition")
                    flat_lines.append(f"{mode:6} {corner:6} {check:6} {text(overall and overall[0]):>9} "
                                      f"{text(boundary and boundary[0]):>9} {text(inside and inside[0]):>9} "
                                      f"{tns:>9.3f} {violating:>9}")
                    for name, figure in (("overall", overall), ("boundary", boundary), ("inside", inside)):
                        if figure is not None and figure[0] < 0:
                            negative.append(f"{mode} {corner} {check} {name} {figure[0]:+.3f} ns, "
                                            f"{figure[1]} to {figure[2]}")
                    if tns < 0 or violating:
                        negative.append(f"{mode} {corner} {check}: TNS {tns:.3f} ns, {violating} endpoints")

                # Inside flat against the partition alone
                if not flat.error and not alone.error:
                    try:
                        seen_alone = slack(alone, check, "inside")
                    except KeyError as error:
                        fail(str(error))
                        continue
                    seen_flat = worst_of(flat, check, inside_prefixes)
                    difference = (seen_flat[0] - seen_alone[0]) if seen_flat and seen_alone else None
                    inside_lines.append(f"{mode:6} {corner:6} {check:6} {text(seen_flat and seen_flat[0]):>9} "
                                        f"{text(seen_alone and seen_alone[0]):>9} {text(difference):>9}")

    # ===== Partition model against flat =======================================

    # Each port group of each copy, flat against the top with the model. Flat
    # slack of a path that starts or ends at a top port is moved to the
    # model session's reference register. The row of a group is that of the
    # copy where the model reads most optimistic.
    class_lines = []
    condition_lines = []
    optimistic = []
    for mode in modes:
        for corner in corners:
            flat, model = (by_label[f"{view}_{mode}_{corner}"] for view in ("flat", "model"))
            if flat.error or model.error:
                continue
            try:
                limits, clock_range, load_limit = model_limits(files["part_view"][corner][0])
            except (OSError, ValueError) as error:
                fail(f"{model.label}: model limits unreadable ({error})")
                limits, clock_range, load_limit = {}, None, None
            stated = clock_range is not None and limits and load_limit is not None
            if not stated:
                fail(f"{model.label}: the model states no slew limits or clock slew range")
            # The timer counts a port delay from its reference register's
            # late clock arrival in a setup check and from its early one in a
            # hold check, at the launching and the capturing port alike.
            own = {fields[0]: fields[2:] for fields in flat.values("reference")}
            other = {fields[0]: fields[2:] for fields in flat.values("model_reference")}
            shift = {}
            for clock in set(own) | set(other):
                if clock not in own or clock not in other:
                    fail(f"{flat.label}: no {clock} reference register to compare")
                    continue
                shift[clock] = {"hold": float(own[clock][0]) - float(other[clock][0]),
                                "setup": float(own[clock][1]) - float(other[clock][1])}

            def classes(session):
                found = {}
                for fields in session.values("class"):
                    instance, group, direction, check = fields[:4]
                    if fields[4] != "none" and len(fields) != 9:
                        raise ValueError(f"class line without both clocks: {' '.join(fields)}")
                    figure = None if fields[4] == "none" else (float(fields[4]), *fields[5:9])
                    found[(instance, group, direction, check)] = figure
                return found

            try:
                flat_classes, model_classes = classes(flat), classes(model)
            except ValueError as error:
                fail(f"{flat.label}: {error}")
                continue
            if set(flat_classes) != set(model_classes):
                fail(f"{flat.label}: port groups differ from the model session's")
            rows = {}
            for key, seen_flat in flat_classes.items():
                seen_model = model_classes.get(key)
                if seen_flat is None or seen_model is None:
                    if (seen_flat is None) != (seen_model is None):
                        fail(f"{flat.label}: {' '.join(key)} timed in one view only")
                    continue
                instance, group, direction, check = key
                corrected = seen_flat[0]
                sign = 1 if check == "setup" else -1
                for end, clock, way in ((seen_flat[1], seen_flat[3], sign), (seen_flat[2], seen_flat[4], -sign)):
                    if not is_port(end):
                        continue
                    if clock not in shift:
                        fail(f"{flat.label}: {' '.join(key)} ends at port {end} on clock {clock}, "
                             f"which has no reference register to compare")
                        continue
                    corrected += way * shift[clock][check]
                difference = seen_model[0] - corrected
                row = (group, direction, check)
                if row not in rows or difference > rows[row][0]:
                    rows[row] = (difference, instance, seen_model[0], corrected,
                                 seen_flat[2] if direction == "input" else seen_flat[1])
            for (group, direction, check), (difference, instance, seen_model, seen_flat, pin) in sorted(rows.items()):
                kind = check
                if group == "rst_n":
                    kind = "recovery" if check == "setup" else "removal"
                verdict = "met" if difference <= MODEL_OPTIMISM else "optimistic"
                if verdict != "met":
                    optimistic.append(f"{mode} {corner} {kind} {group} at {instance}: model {seen_model:+.3f} ns, "
                                      f"flat {seen_flat:+.3f} ns")
                class_lines.append(f"{mode:6} {corner:6} {kind:9} {group:16} {direction[:3]:4} {instance:10} "
                                   f"{seen_model:>+9.3f} {seen_flat:>+9.3f} {difference:>+9.3f}  {verdict}")

            # Conditions of use, as the top drives the pins
            if not stated:
                continue
            worst_slew = {}
            for fields in model.values("slew"):
                instance, port, low, high = fields[0], fields[1], float(fields[2]), float(fields[3])
                if port == "clk":
                    inside = clock_range[0] <= low and high <= clock_range[1]
                    key = ("clk", f"{clock_range[0]:.3f} to {clock_range[1]:.3f}")
                    figure = (f"{low:.3f} to {high:.3f}", inside)
                elif port in limits:
                    inside = high <= limits[port]
                    key = (group_of(port), f"at most {limits[port]:.3f}")
                    figure = (f"{high:.3f}", inside)
                else:
                    fail(f"{model.label}: no slew limit in the model for {port}")
                    continue
                worst_slew.setdefault(key, []).append((instance, port, figure))
            for fields in model.values("load"):
                instance, port, load = fields[0], fields[1], float(fields[2])
                key = (group_of(port), f"load at most {load_limit:.3f} pF")
                worst_slew.setdefault(key, []).append((instance, port, (f"{load:.4f} pF", load <= load_limit)))
            for (group, limit), seen in sorted(worst_slew.items()):
                broken = [entry for entry in seen if not entry[2][1]]
                shown = broken[0] if broken else max(seen, key=lambda entry: entry[2][0])
                verdict = "met" if not broken else f"broken at {len(broken)} pins"
                condition_lines.append(f"{mode:6} {corner:6} {group:16} {limit:24} {shown[0]:10} "
                                       f"{shown[2][0]:>14}  {verdict}")
                if broken:
                    fail(f"{model.label}: {group} outside the model's condition ({limit}) at "
                         f"{len(broken)} pins, {shown[0]}/{shown[1]} {shown[2][0]}")

    # ===== Report =============================================================

    summary = []
    summary.append("Flat timing, worst slack in ns by path kind (boundary: through a partition pin;")
    summary.append("inside: both ends in one partition copy), TNS in ns and violating endpoints:")
    summary.append("")
    summary.append(f"{'mode':6} {'corner':6} {'check':6} {'overall':>9} {'boundary':>9} {'inside':>9} {'TNS':>9} {'violating':>9}")
    summary += flat_lines
    summary.append("")
    summary.append("Partition model against flat timing by port group, in ns: the model's slack (the top")
    summary.append("with the partition's Liberty), the flat slack counted from the same reference register,")
    summary.append(f"and their difference at the copy where the model reads most optimistic (limit +{MODEL_OPTIMISM:.3f}):")
    summary.append("")
    summary.append(f"{'mode':6} {'corner':6} {'check':9} {'group':16} {'way':4} {'copy':10} {'model':>9} {'flat':>9} "
                   f"{'model-flat':>9}  verdict")
    summary += class_lines
    summary.append("")
    summary.append("Conditions of use that the model states, against the top's drive of the pins (worst pin):")
    summary.append("")
    summary.append(f"{'mode':6} {'corner':6} {'group':16} {'condition':24} {'copy':10} {'seen':>14}  verdict")
    summary += condition_lines
    summary.append("")
    summary.append("Paths inside the partitions, flat against the partition alone with its own SDC:")
    summary.append("")
    summary.append(f"{'mode':6} {'corner':6} {'check':6} {'flat':>9} {'alone':>9} {'flat-alone':>10}")
    summary += inside_lines
    summary.append("")
    summary.append("Not checked:")
    summary += [f"  {item}" for item in not_checked]
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    print()
    print("\n".join(summary))
    print()

    if negative:
        for line in negative:
            print(f"FLAT FAIL: negative slack {line}")
        print(f"Worst paths: {reports}/flat_MODE_CORNER_setup.rpt and _hold.rpt")
    for line in optimistic:
        print(f"FLAT FAIL: model optimistic by more than {MODEL_OPTIMISM * 1000:.0f} ps: {line}")
    if failures or negative or optimistic:
        print(f"FLAT FAIL: {len(failures)} failures, {len(negative)} negative figures, "
              f"{len(optimistic)} optimistic model rows")
        return 1
    print("FLAT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
