#!/usr/bin/env python3

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys

TOP = "dqp_top"
MODES = ["FAST", "SLOW", "SHIFT"]
CORNER = "TT"
TOLERANCE_PS = 0.1
SOURCES = ["project", "view"]
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

failures = []


def report(passed, text):
    print(f"sdc_views: {'PASS' if passed else 'FAIL'} {text}")
    if not passed:
        failures.append(text)


# SESSIONS
# One OpenROAD session for each mode and source, with TT alone loaded as in the view sessions.
def run_session(job, arguments):
    mode, source, sdc_file = job
    log = os.path.join(arguments.out, f"{mode}_{source}.log")
    openroad = shlex.split(os.environ.get("OPENROAD", "openroad -no_init -exit"))
    env = dict(os.environ,
               OPEN_CORNERS=CORNER.lower(),
               THREADS=str(arguments.threads),
               SDC_CHECK_DATABASE=arguments.database,
               SDC_CHECK_SPEF=f"{arguments.views}/{TOP}_{CORNER}.spef",
               SDC_CHECK_FILE=sdc_file,
               SDC_CHECK_SOURCE=source)
    with open(log, "w") as output:
        try:
            result = subprocess.run(openroad + ["scripts/check_sdc_views.tcl"], stdout=output,
                                    stderr=subprocess.STDOUT, env=env, cwd=ROOT, timeout=arguments.timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = f"time-out after {arguments.timeout} s"
    return job, log, status


def read_log(log):
    with open(log) as file:
        text = file.read()
    started = text.find("sdc_views: reading ")
    figures = {}
    for kind, bound, value in re.findall(r"^(worst slack|tns) (max|min) (\S+)$", text, re.M):
        try:
            figures[(kind, bound)] = float(value)
        except ValueError:
            figures[(kind, bound)] = None
    after = text[started:] if started >= 0 else ""
    warnings = [line for line in after.splitlines() if re.match(r"\[WARNING|Warning:", line)]
    finished = re.search(r"^sdc_views: done$", text, re.M) is not None
    return figures, warnings, finished, text.strip().splitlines()[-1:] if text.strip() else []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--view-sdc", action="append", default=[], metavar="MODE=FILE",
                        help="another SDC in place of the view of MODE")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()

    for name in ["database", "views", "out"]:
        setattr(arguments, name, os.path.abspath(getattr(arguments, name)))
    replaced = {mode: os.path.abspath(path) for mode, path in (item.split("=", 1) for item in arguments.view_sdc)}
    jobs = []
    for mode in arguments.modes:
        jobs.append((mode, "project", f"{ROOT}/constraints/dqp_{mode.lower()}.sdc"))
        jobs.append((mode, "view", replaced.get(mode, f"{arguments.views}/{TOP}_{mode}.sdc")))

    inputs = [arguments.database, f"{arguments.views}/{TOP}_{CORNER}.spef"] + [job[2] for job in jobs]
    absent = [path for path in inputs if not os.path.isfile(path) or os.path.getsize(path) == 0]
    if absent:
        report(False, f"{len(absent)} inputs missing or empty: {', '.join(absent)}")
        return 1
    os.makedirs(arguments.out, exist_ok=True)

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for job, log, status in pool.map(lambda job: run_session(job, arguments), jobs):
            results[(job[0], job[1])] = (job[2], log, status)

    rows = []
    for mode in arguments.modes:
        figures = {}
        for source in SOURCES:
            sdc_file, log, status = results[(mode, source)]
            found, warnings, finished, last = read_log(log)
            figures[source] = found
            if status != 0 or not finished:
                report(False, f"{mode} {source} session on {sdc_file} did not finish (exit {status}), "
                              f"see {log}: {' '.join(last)}")
            if source == "view":
                if warnings:
                    report(False, f"{mode} warnings: {len(warnings)} on reading {sdc_file}, first: {warnings[0]}")
                else:
                    report(True, f"{mode} warnings: none on reading {sdc_file}")
        row = [mode]
        for kind, bound, label in [("worst slack", "max", "setup"), ("worst slack", "min", "hold")]:
            project = figures["project"].get((kind, bound))
            view = figures["view"].get((kind, bound))
            row += [project, view]
            if project is None or view is None:
                report(False, f"{mode} {label}: no worst slack (project {project}, view {view})")
            elif abs(project - view) > TOLERANCE_PS:
                report(False, f"{mode} {label}: view {view:.3f} ps against project {project:.3f} ps")
            else:
                report(True, f"{mode} {label}: view {view:.3f} ps, project {project:.3f} ps")
        row += [figures["project"].get(("tns", "max")), figures["view"].get(("tns", "max"))]
        rows.append(row)

    def cell(value):
        return "-" if value is None else f"{value:.3f}"

    print()
    print(f"Worst slack at {CORNER} in ps, project constraints against the SDC view, on {arguments.database}")
    header = ["mode", "setup project", "setup view", "hold project", "hold view", "setup TNS project",
              "setup TNS view"]
    widths = [max(len(header[column]), 8) for column in range(len(header))]
    print("  ".join(name.ljust(width) for name, width in zip(header, widths)))
    for row in rows:
        print("  ".join([row[0].ljust(widths[0])] + [cell(value).rjust(width) for value, width in
                                                    zip(row[1:], widths[1:])]))
    print()
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        status = main()
    except (OSError, ValueError) as error:
        report(False, f"could not run: {error}")
        status = 1
    print(f"sdc_views: {'FAIL' if status else 'PASS'}")
    sys.exit(status)
