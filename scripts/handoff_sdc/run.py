#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# run.py
# Hand-off SDC timing against the sign-off figures
# -----------------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SESSION = Path(__file__).resolve().parent / "handoff_sdc.tcl"
CHECKS = ("setup", "hold")


def corner_files(pairs):
    files = {}
    for pair in pairs or []:
        corner, _, paths = pair.partition("=")
        files[corner] = [path for path in re.split(r"[,\s]+", paths) if path]
    return files


def parse_arguments():
    parser = argparse.ArgumentParser(description="Hand-off SDC timing against the sign-off figures")
    parser.add_argument("--out", required=True)
    parser.add_argument("--level", action="append", required=True, help="NAME=HANDOFF_FOLDER,REPORT_JSON")
    parser.add_argument("--liberty", action="append", required=True, help="CORNER=FILE,FILE")
    parser.add_argument("--block-view", action="append", default=[], help="LEVEL:CORNER=FILE for a block inside")
    parser.add_argument("--spef", action="append", default=[], help="LEVEL:CORNER=FILE in place of LEVEL_CORNER.spef")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="slow typ fast")
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a session")
    return parser.parse_args()


# ===== Sign-off figures =======================================================

def signoff_figures(report_path):
    """{(mode, corner, check): slack} from report.json, corner by its first word"""
    with open(report_path) as handle:
        figures = json.load(handle)["figures"]
    found = {}
    for key, value in figures.items():
        match = re.fullmatch(r"(setup|hold)_slack_([a-z]+)_([a-z]+)_\w+_ns", key)
        if match:
            check, mode, corner = match.groups()
            found[(mode, corner, check)] = float(value)
    return found


# ===== Sessions ===============================================================

def run_session(job, arguments):
    reports = Path(arguments.out) / job["label"]
    reports.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, HANDOFF_LIBERTY=" ".join(job["liberty"]), HANDOFF_NETLIST=job["netlist"],
                       HANDOFF_DESIGN=job["level"], HANDOFF_SDC=job["sdc"], HANDOFF_SPEF=job["spef"],
                       HANDOFF_REPORTS=str(reports))
    log = reports / "sta.log"
    try:
        completed = subprocess.run(["sta", "-no_splash", "-exit", str(SESSION)], env=environment,
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   timeout=arguments.timeout)
        output, failed = completed.stdout, completed.returncode != 0
    except subprocess.TimeoutExpired as expired:
        output, failed = f"{expired.stdout or ''}\ntimed out after {arguments.timeout} s", True
    except OSError as error:
        output, failed = str(error), True
    log.write_text(output)
    results = [line.split()[1:] for line in output.splitlines() if line.startswith("RESULT ")]
    job["results"] = {fields[0]: fields[1:] for fields in results if fields}
    job["worst"] = {fields[1]: float(fields[2]) for fields in results if len(fields) == 3 and fields[0] == "worst"}
    job["failed"] = failed or re.search(r"^Error", output, re.MULTILINE) is not None
    job["log"] = str(log)
    return job


def session_problems(job):
    results = job["results"]
    problems = []
    if job["failed"]:
        problems.append(f"session failed, see {job['log']}")
    wanted = {"black_boxes": "0", "sdc_messages": "0", "unclocked_registers": "0"}
    for key, good in wanted.items():
        if key not in results:
            problems.append(f"no {key} in {job['log']}")
        elif results[key][0] != good:
            problems.append(f"{key} {results[key][0]}")
    clocks = results.get("clocks")
    if not clocks or len(clocks) < 3:
        problems.append(f"no clock count in {job['log']}")
    elif clocks[0] == "0" or clocks[2] != "0":
        problems.append(f"{clocks[0]} clocks, {clocks[2]} of them ideal")
    annotation = results.get("unannotated")
    if not annotation or len(annotation) < 3:
        problems.append(f"no parasitic annotation in {job['log']}")
    elif annotation[2] != "0":
        problems.append(f"{annotation[2]} drivers partly without parasitics")
    return problems


def main():
    arguments = parse_arguments()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    liberty = corner_files(arguments.liberty)
    blocks = corner_files(arguments.block_view)
    spefs = corner_files(arguments.spef)
    modes = arguments.modes.split()
    corners = arguments.corners.split()

    jobs = []
    references = {}
    failures = []
    for entry in arguments.level:
        level, _, paths = entry.partition("=")
        folder, _, report = paths.partition(",")
        try:
            references[level] = signoff_figures(report)
        except (OSError, ValueError, KeyError) as error:
            failures.append(f"{level}: cannot read sign-off figures from {report}: {error}")
            references[level] = {}
        for mode in modes:
            for corner in corners:
                if corner not in liberty:
                    failures.append(f"no Liberty given for corner {corner}")
                    continue
                jobs.append({
                    "level": level, "mode": mode, "corner": corner, "label": f"{level}_{mode}_{corner}",
                    "liberty": liberty[corner] + blocks.get(f"{level}:{corner}", []),
                    "netlist": f"{folder}/{level}.v", "sdc": f"{folder}/{level}_{mode}.sdc",
                    "spef": (spefs.get(f"{level}:{corner}") or [f"{folder}/{level}_{corner}.spef"])[0],
                })

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        finished = list(pool.map(lambda job: run_session(job, arguments), jobs))

    # ===== Comparison =========================================================

    rows = []
    for job in finished:
        problems = session_problems(job)
        failures.extend(f"{job['label']}: {problem}" for problem in problems)
        for check in CHECKS:
            handoff = job["worst"].get(check)
            signoff = references[job["level"]].get((job["mode"], job["corner"], check))
            if handoff is None:
                failures.append(f"{job['label']}: no worst {check} slack")
            if signoff is None:
                failures.append(f"{job['label']}: no sign-off {check} slack in report.json")
            difference = None if handoff is None or signoff is None else handoff - signoff
            verdict = "miss" if difference is None or abs(difference) * 1000 > arguments.tolerance_ps else "ok"
            if verdict == "miss" and difference is not None:
                failures.append(f"{job['label']}: {check} {handoff:+.4f} ns against sign-off {signoff:+.4f} ns")
            rows.append((job["level"], job["mode"], job["corner"], check, handoff, signoff, difference, verdict))

    def number(value, digits):
        return "-" if value is None else f"{value:+.{digits}f}"

    lines = [f"{'level':<10} {'mode':<6} {'corner':<6} {'check':<6} {'hand-off (ns)':>13} {'sign-off (ns)':>13} "
             f"{'difference (ps)':>15}  verdict"]
    for level, mode, corner, check, handoff, signoff, difference, verdict in rows:
        lines.append(f"{level:<10} {mode:<6} {corner:<6} {check:<6} {number(handoff, 4):>13} {number(signoff, 4):>13} "
                     f"{number(None if difference is None else difference * 1000, 1):>15}  {verdict}")
    lines.append("")
    lines.append(f"Tolerance {arguments.tolerance_ps:g} ps. SPEF read: " +
                 ", ".join(sorted({f"{job['label']}={job['spef']}" for job in finished})))
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append("HANDOFF SDC " + ("FAIL" if failures or not rows else "PASS"))
    summary = "\n".join(lines) + "\n"
    (out / "summary.txt").write_text(summary)
    print(summary, end="")
    return 1 if failures or not rows else 0


if __name__ == "__main__":
    sys.exit(main())
