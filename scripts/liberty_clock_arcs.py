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
CORNERS = ["SS", "TT", "FF"]
TOLERANCE_PS = 0.1
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TRACE_FIELDS = ["mode", "corner", "clock", "source", "sink_edge", "bound", "latency", "sink", "kind",
                "path_latency", "sink_master", "active_edge", "start", "start_master", "inverting", "via"]

failures = []


def report(passed, text):
    print(f"liberty_clock_arcs: {'PASS' if passed else 'FAIL'} {text}")
    if not passed:
        failures.append(text)


# LIBERTY
# Clock tree arcs of the model: (pin, min or max, sense, rise or fall) -> value in ps

def read_clock_tree_arcs(path):
    arcs = {}
    problems = []
    pin = None
    timing = None
    table = None
    depth = 0
    with open(path) as liberty:
        for number, line in enumerate(liberty, 1):
            text = line.strip()
            if depth == 2:
                match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{$', text)
                if match:
                    pin = match.group(1)
            elif depth == 3 and pin is not None and re.match(r"timing\s*\(\s*\)\s*\{$", text):
                timing = {"line": number, "values": {}}
            elif timing is not None:
                match = re.match(r"(timing_type|timing_sense)\s*:\s*(\w+)\s*;", text)
                if match:
                    timing[match.group(1)] = match.group(2)
                match = re.match(r"(cell_rise|cell_fall)\s*\(", text)
                if match:
                    table = match.group(1)
                match = re.match(r'values\s*\(\s*"([^"]*)"\s*\)\s*;', text)
                if match and table is not None:
                    timing["values"][table] = match.group(1)
            depth += text.count("{") - text.count("}")
            if timing is not None and depth == 3:
                if timing.get("timing_type", "").endswith("clock_tree_path"):
                    bound = timing["timing_type"].split("_")[0]
                    sense = timing.get("timing_sense")
                    if bound not in ("min", "max") or sense not in ("positive_unate", "negative_unate"):
                        problems.append(f"{path}:{timing['line']}: {timing.get('timing_type')} with sense {sense}")
                    elif not timing["values"]:
                        problems.append(f"{path}:{timing['line']}: clock tree arc without cell_rise or cell_fall")
                    else:
                        for table, value in timing["values"].items():
                            try:
                                arcs[(pin, bound, sense, table.split("_")[1])] = float(value)
                            except ValueError:
                                problems.append(f"{path}:{timing['line']}: {table} value '{value}' is not one number")
                timing = None
                table = None
            if depth < 3:
                pin = None
    if depth != 0:
        problems.append(f"{path}: braces do not balance")
    return arcs, problems


# A positive-unate arc keeps the edge and a negative-unate arc turns it over, so the arc's own edge
# is the sink's edge.
def edges_of(sense, edge):
    if sense == "positive_unate":
        return edge, edge
    return ("fall" if edge == "rise" else "rise"), edge


# SESSIONS

def run_session(job, arguments):
    mode, corner = job
    log = os.path.join(arguments.out, f"{mode}_{corner}.log")
    openroad = shlex.split(os.environ.get("OPENROAD", "openroad -no_init -exit"))
    env = dict(os.environ,
               OPEN_CORNERS=corner.lower(),
               THREADS=str(arguments.threads),
               ARCS_DATABASE=arguments.database,
               ARCS_VIEWS=arguments.views,
               ARCS_MODE=mode)
    with open(log, "w") as output:
        try:
            result = subprocess.run(openroad + ["scripts/liberty_clock_arcs.tcl"], stdout=output,
                                    stderr=subprocess.STDOUT, env=env, cwd=ROOT, timeout=arguments.timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = f"time-out after {arguments.timeout} s"
    return job, log, status


def read_traces(log):
    traces = {}
    problems = []
    with open(log) as file:
        text = file.read()
    for line in text.splitlines():
        if line.startswith("trace\t"):
            values = line.split("\t")[1:]
            if len(values) != len(TRACE_FIELDS):
                problems.append(f"unread trace line: {line}")
                continue
            trace = dict(zip(TRACE_FIELDS, values))
            key = (trace["corner"].upper(), trace["clock"], trace["source"], trace["sink_edge"], trace["bound"])
            traces[key] = trace
        elif line.startswith("liberty_clock_arcs: unread"):
            problems.append(line)
    finished = re.search(r"^liberty_clock_arcs: done$", text, re.M) is not None
    return traces, problems, finished, text.strip().splitlines()[-1:] if text.strip() else []


# CAUSES

def cause(trace):
    edge = {"rise": "rising", "fall": "falling"}[trace["source"]]
    if trace["kind"] == "data":
        return (f"data path from {trace['start']} ({trace['start_master']}, launched on the {edge} edge) "
                f"through {trace['via'].replace(',', ', ')}")
    if trace["inverting"] != "-":
        cells = [item.split(":") for item in trace["inverting"].split(",")]
        return "inverted by " + ", ".join(f"{name} ({master}, {sense})" for name, master, sense in cells)
    return f"{edge} edge through the tree"


# A top balances its tree on the rising edge of the clock to the registers clocked by that edge.
def balancing_use(trace):
    if trace["kind"] != "clock":
        return "no, data path"
    if trace["inverting"] != "-":
        return "no, inverted"
    if trace["source"] != "rise":
        return "no, falling edge"
    if trace["active_edge"] != "rise":
        return f"no, sink clocked on {trace['active_edge']}"
    return "yes"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--lib", action="append", default=[], metavar="MODE_CORNER=FILE",
                        help="another model in place of the view of MODE and CORNER")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    for name in ["database", "views", "out"]:
        setattr(arguments, name, os.path.abspath(getattr(arguments, name)))

    libraries = {(mode, corner): f"{arguments.views}/{TOP}_{mode}_{corner}.lib"
                 for mode in arguments.modes for corner in arguments.corners}
    for item in arguments.lib:
        name, path = item.split("=", 1)
        mode, corner = name.split("_")
        if (mode, corner) not in libraries:
            raise ValueError(f"--lib {name}: {mode} {corner} is not among the models checked")
        libraries[(mode, corner)] = os.path.abspath(path)
    inputs = [arguments.database] + list(libraries.values())
    inputs += [f"{arguments.views}/{TOP}_{corner}.spef" for corner in arguments.corners]
    absent = [path for path in inputs if not os.path.isfile(path) or os.path.getsize(path) == 0]
    if absent:
        report(False, f"{len(absent)} inputs missing or empty: {', '.join(absent)}")
        return 1
    os.makedirs(arguments.out, exist_ok=True)

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        sessions = list(pool.map(lambda job: run_session(job, arguments), libraries))

    rows = []
    for (mode, corner), log, status in sessions:
        traces, problems, finished, last = read_traces(log)
        if status != 0 or not finished:
            report(False, f"{mode} {corner} session did not finish (exit {status}), see {log}: {' '.join(last)}")
        for problem in problems:
            report(False, f"{mode} {corner} {problem}")
        arcs, parse_problems = read_clock_tree_arcs(libraries[(mode, corner)])
        for problem in parse_problems:
            report(False, f"{mode} {corner} unparsed arc: {problem}")
        if not arcs and not parse_problems:
            report(False, f"{mode} {corner}: no clock tree arcs in {libraries[(mode, corner)]}")
        matched = set()
        for (pin, bound, sense, edge), value in sorted(arcs.items()):
            source, sink_edge = edges_of(sense, edge)
            key = (corner, pin, source, sink_edge, bound)
            trace = traces.get(key)
            name = f"{mode} {corner} {pin} {bound} {sense} {edge}"
            if trace is None or trace["kind"] == "none":
                report(False, f"{name} {value:.1f} ps: not traced"
                              + ("" if trace is None else f", no path to {trace['sink']}"))
                rows.append([mode, corner, pin, bound, sense, edge, f"{value:.1f}", "-", "-", "not traced"])
                continue
            matched.add(key)
            latency = float(trace["latency"])
            path_latency = float(trace["path_latency"])
            if abs(latency - value) > TOLERANCE_PS or abs(path_latency - value) > TOLERANCE_PS:
                report(False, f"{name}: model {value:.3f} ps, database {latency:.3f} ps "
                              f"(path {path_latency:.3f} ps) to {trace['sink']}")
            sink = f"{trace['sink']} ({trace['sink_master']}, {trace['active_edge']})"
            rows.append([mode, corner, pin, bound, sense, edge, f"{value:.1f}", balancing_use(trace), sink,
                         cause(trace)])
        for key, trace in traces.items():
            if key[0] == corner and key not in matched:
                report(False, f"{mode} {corner} {key[1]} {key[4]} {key[2]} to {key[3]} at {trace['sink']}: "
                              f"{float(trace['latency']):.1f} ps in the database, no arc in the model")

    header = ["mode", "corner", "pin", "bound", "sense", "edge", "ps", "balance", "sink (master, active edge)",
              "cause"]
    widths = [max([len(header[column])] + [len(row[column]) for row in rows]) for column in range(len(header) - 1)]
    print()
    print(f"Clock tree arcs of the models in {arguments.views}, traced on {arguments.database}")
    print("  ".join(name.ljust(width) for name, width in zip(header, widths + [0])).rstrip())
    for row in rows:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths + [0])).rstrip())
    print()

    # Balancing
    print("Arcs for balancing a top's tree (rising, positive unate, through the tree to a rising-edge sink):")
    for mode in arguments.modes:
        for corner in arguments.corners:
            chosen = [f"{row[2]} {row[3]} {row[6]} ps" for row in rows
                      if row[0] == mode and row[1] == corner and row[7] == "yes"]
            print(f"  {mode} {corner}: {', '.join(chosen) if chosen else 'none'}")
    print()
    report(not failures, f"{len(rows)} clock tree arcs of {len(libraries)} models read and traced"
           if not failures else f"{len(failures)} problems in {len(rows)} arcs")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        status = main()
    except (OSError, ValueError, KeyError) as error:
        report(False, f"could not run: {error}")
        status = 1
    print(f"liberty_clock_arcs: {'FAIL' if status else 'PASS'}")
    sys.exit(status)
