#!/usr/bin/env python3
# ============================================================
# compare_ports.py : port traces of two gdec4 source trees
# ============================================================
"""Runs every bench run of gdec4 on two source trees and compares the port
traces of gdec4 and its four slices, edge for edge.

    compare_ports.py --design designs/gdec4.json --recorder RECORDER
                     --simulate TEMPLATE --out DIR [--jobs N] A B

TEMPLATE is the simulator's command line for one run, with {files} and
{plusargs} where the sources and the run's plusargs go. Runs start in the
current folder, where the bench finds its cases. Prints one line a run,
"same" or the first difference of each clock's trace, and exits 1 on any
difference, a run that doesn't pass, an empty trace, or port lists that
differ between the trees or from the recorder's.
"""

import argparse
import concurrent.futures
import glob
import json
import os
import re
import shlex
import subprocess
import sys

SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
PREFIX = "build/gdec4/src"

# ------------------------------------------------------------
# Ports
# ------------------------------------------------------------


def declared_ports(tree, module):
    """Names of a module's ports, in order, from its ANSI header."""
    text = open(os.path.join(tree, "rtl", module + ".sv")).read()
    start = re.search(r"^module\s+%s\b" % module, text, re.M)
    if start is None:
        sys.exit(f"no module {module} in {tree}")
    header = text[start.start():text.index("\n);", start.start())]
    names = re.findall(r"^\s*(?:input|output|inout)\s+(?:logic|wire)?\s*(?:\[[^\]]+\]\s*)?(\w+)\s*,?\s*$",
                       header, re.M)
    declared = len(re.findall(r"^\s*(?:input|output|inout)\b", header, re.M))
    if not names or len(names) != declared:
        sys.exit(f"{module} in {tree}: {declared} port lines, {len(names)} read")
    return names


def expected_paths(tree):
    top = declared_ports(tree, "gdec4")
    slice_ports = declared_ports(tree, "gdec4_slice")
    paths = [f"dut.{name}" for name in top]
    paths += [f"dut.{instance}.{name}" for instance in SLICES for name in slice_ports]
    return top, slice_ports, paths


def recorded_paths(recorder):
    text = open(recorder).read()
    return re.findall(r'note\("clk",\s*stamp,\s*"([\w.]+)",\s*\$sampled\(([\w.]+)\)\)', text)


def check_ports(trees, recorder):
    lists = [expected_paths(tree) for tree in trees]
    if lists[0][:2] != lists[1][:2]:
        print("FAIL  the port lists of A and B differ")
        for level, first, second in zip(("gdec4", "gdec4_slice"), lists[0], lists[1]):
            if first != second:
                print(f"      {level}: A only {sorted(set(first) - set(second))}, "
                      f"B only {sorted(set(second) - set(first))}")
        return False

    recorded = recorded_paths(recorder)
    mislabelled = [label for label, path in recorded if label != path]
    names = [path for _, path in recorded]
    missing = sorted(set(lists[0][2]) - set(names))
    extra = sorted(set(names) - set(lists[0][2]))
    if missing or extra or mislabelled or len(names) != len(set(names)):
        print(f"FAIL  recorder against the RTL: missing {missing}, not ports {extra}, "
              f"mislabelled {mislabelled}, {len(names) - len(set(names))} twice")
        return False
    print(f"ports {len(lists[0][0])} of gdec4 and {len(lists[0][1])} of each slice, "
          f"{len(names)} traced on clk")
    return True

# ------------------------------------------------------------
# Runs
# ------------------------------------------------------------


def run_name(plusargs):
    return re.sub(r"[^A-Za-z0-9=,]", "_", plusargs)


def tree_files(design, tree):
    rtl = [path.replace(PREFIX, tree, 1) for path in design["files"]]
    bench = [path.replace(PREFIX, tree, 1) for path in design["bench"]["files"]]
    models = sorted(glob.glob(os.path.join(tree, "models", "*.sv")))
    return rtl, models, bench


def simulate(template, files, plusargs, log, timeout):
    command = "exec " + template.replace("{files}", " ".join(shlex.quote(path) for path in files))
    command = command.replace("{plusargs}", plusargs)
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, shell=True, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return f"no end within {timeout} s"
    lines = open(log).read().splitlines()
    if status != 0:
        return f"exit {status}"
    if not lines or lines[-1] != "BENCH PASS":
        return "no BENCH PASS"
    return None

# ------------------------------------------------------------
# Traces
# ------------------------------------------------------------


def read_trace(path):
    """A trace's lines, split by clock."""
    clocks = {"clk": [], "hclk": []}
    if os.path.exists(path):
        with open(path) as trace:
            for line in trace:
                line = line.rstrip("\n")
                clocks.setdefault(line.split(" ", 1)[0], []).append(line)
    return clocks


def edges(lines):
    """The trace as {(cycle, edge): {port: value}}, the changes at each edge."""
    changes = {}
    for line in lines:
        _, cycle, edge, port, value = line.split(" ", 4)
        changes.setdefault((int(cycle), edge == "fall"), {})[port] = value
    return changes


def first_difference(first, second):
    """The first edge at which the ports of the two traces differ, and the
    ports that differ there with both values."""
    changes_a = edges(first)
    changes_b = edges(second)
    state_a = {}
    state_b = {}
    for stamp in sorted(set(changes_a) | set(changes_b)):
        state_a.update(changes_a.get(stamp, {}))
        state_b.update(changes_b.get(stamp, {}))
        if state_a != state_b:
            ports = [port for port in dict.fromkeys(list(state_a) + list(state_b))
                     if state_a.get(port) != state_b.get(port)]
            where = f"cycle {stamp[0]} {'fall' if stamp[1] else 'rise'}"
            return where, [(port, state_a.get(port, "none"), state_b.get(port, "none")) for port in ports]
    return None


def compare_run(plusargs, trace_a, trace_b):
    first = read_trace(trace_a)
    second = read_trace(trace_b)
    report = []
    for clock in sorted(set(first) | set(second)):
        lines_a = first.get(clock, [])
        lines_b = second.get(clock, [])
        if not lines_a or not lines_b:
            report.append(f"      {clock}: empty trace (A {len(lines_a)} lines, B {len(lines_b)} lines)")
            continue
        difference = first_difference(lines_a, lines_b)
        if difference:
            stamp, ports = difference
            report.append(f"      {clock} trace, first difference at {stamp}")
            for port, value_a, value_b in ports[:8]:
                report.append(f"        {port}")
                report.append(f"          A {value_a}")
                report.append(f"          B {value_b}")
            if len(ports) > 8:
                report.append(f"        and {len(ports) - 8} more ports")
    counts = ", ".join(f"{clock} {len(first.get(clock, []))}" for clock in ("clk", "hclk"))
    if report:
        print(f"DIFFER  {plusargs}  (lines of A: {counts})")
        for line in report:
            print(line)
        return False
    print(f"same    {plusargs}  ({counts} lines)")
    return True

# ------------------------------------------------------------
# Main
# ------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--design", required=True)
    parser.add_argument("--recorder", required=True)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--runs", help="only the runs whose plusargs contain this text")
    parser.add_argument("tree_a")
    parser.add_argument("tree_b")
    arguments = parser.parse_args()

    design = json.load(open(arguments.design))
    trees = {"A": os.path.realpath(arguments.tree_a), "B": os.path.realpath(arguments.tree_b)}
    recorder = os.path.realpath(arguments.recorder)
    period = design["clocks"][0]["period_ns"]
    timeout = 10 * design["bench"].get("seconds", 60)
    runs = [run for run in design["bench"]["plusargs"]
            if arguments.runs is None or arguments.runs in run]
    if not runs:
        sys.exit("no runs")
    print(f"A {trees['A']}")
    print(f"B {trees['B']}")
    if not check_ports(list(trees.values()), recorder):
        return 1

    # Every run of both trees, the recorder's file before the bench's
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for label, tree in trees.items():
            folder = os.path.join(os.path.realpath(arguments.out), label)
            os.makedirs(folder, exist_ok=True)
            rtl, models, bench = tree_files(design, tree)
            for plusargs in runs:
                stem = os.path.join(folder, run_name(plusargs))
                if os.path.exists(stem + ".trace"):
                    os.remove(stem + ".trace")
                words = f"{plusargs} +period_ns={period} +port_trace={stem}.trace"
                jobs[label, plusargs] = (stem, pool.submit(simulate, arguments.simulate,
                                                           rtl + models + [recorder] + bench,
                                                           words, stem + ".log", timeout))

    failed = 0
    differing = 0
    for plusargs in runs:
        failures = [f"{label} {jobs[label, plusargs][1].result()} ({jobs[label, plusargs][0]}.log)"
                    for label in trees if jobs[label, plusargs][1].result()]
        if failures:
            print(f"FAIL    {plusargs}  " + "; ".join(failures))
            failed += 1
        elif not compare_run(plusargs, jobs["A", plusargs][0] + ".trace", jobs["B", plusargs][0] + ".trace"):
            differing += 1

    if failed or differing:
        print(f"PORTS DIFFER in {differing} of {len(runs)} runs, {failed} runs failed")
        return 1
    print(f"PORTS SAME in {len(runs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
