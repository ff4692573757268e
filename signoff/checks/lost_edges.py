#!/usr/bin/env python3
# ============================================================================
# lost_edges.py  Verdict of the lost-edge runs
# ============================================================================
import argparse
import os
import re
import sys
from collections import defaultdict

SUMMARY = re.compile(r"^LOST EDGES gates (\d+) unit_gates (\d+) flops (\d+) lost (\d+)")
EDGE = re.compile(r"^LOST EDGE (gate|flop) (.+?) edge (\d+) time ([\d.]+) ns")
TOTAL = re.compile(r"^LOST EDGE (gate|flop) (.+?) (\d+) edges in all")
FLOPS = re.compile(r"^UNIT FLOPS gates (\d+) flops (\d+)")
PASSED = re.compile(r"^(BENCH|CASES) PASS")


def unit_of(path):
    # Design path from the instance below the testbench's dut
    path = path.replace("\\", "").replace(" ", "")
    path = re.sub(r"^.*?\bdut\.", "", path)
    path = re.sub(r"\.u_lost_edge$", "", path)
    return path.split(".")[0], path


def run_name(log):
    return os.path.basename(log)[:-4]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flops", required=True, help="log of the unit flop search")
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    problems = []
    lost_total = 0

    # Unit gates and their flops in the netlist
    unit_flops = None
    if os.path.exists(args.flops):
        for line in open(args.flops):
            match = FLOPS.match(line)
            if match:
                unit_flops = (int(match.group(1)), int(match.group(2)))
            elif line.startswith(("unit ", "unit gate ")):
                print(line.rstrip())
    if unit_flops is None:
        problems.append("the unit flop search gave no result")
    elif unit_flops[0] == 0:
        problems.append("no u_gate_unit clock gate in the netlist")

    # Runs
    print()
    print(f"{'Run':36s} {'Result':8s} {'Gates':>6s} {'Unit':>5s} {'Flops':>6s} {'Lost':>6s}")
    edges = defaultdict(list)
    without_unit_gate = []
    for log in args.logs:
        name = run_name(log)
        text = open(log, errors="replace").read().splitlines() if os.path.exists(log) else []
        passed = any(PASSED.match(line) for line in text)
        summary = None
        for line in text:
            match = SUMMARY.match(line)
            if match:
                summary = [int(value) for value in match.groups()]
            match = EDGE.match(line)
            if match:
                unit, path = unit_of(match.group(2))
                edges[(name, unit)].append(f"{match.group(1)} {path} edge {match.group(3)} at {match.group(4)} ns")
            match = TOTAL.match(line)
            if match:
                unit, path = unit_of(match.group(2))
                edges[(name, unit)].append(f"{match.group(1)} {path} {match.group(3)} lost edges in all")
        if summary is None:
            problems.append(f"{name}: no lost-edge summary, the run did not finish")
            print(f"{name:36s} {'none':8s}")
            continue
        gates, unit_gates, flops, lost = summary
        lost_total += lost
        print(f"{name:36s} {'pass' if passed else 'FAIL':8s} {gates:6d} {unit_gates:5d} {flops:6d} {lost:6d}")
        if not passed:
            problems.append(f"{name}: the testbench failed")
        if gates == 0:
            problems.append(f"{name}: no clock gate was monitored")
        if unit_gates == 0:
            without_unit_gate.append(name)
        if name.startswith("netlist") and unit_flops and flops != unit_flops[1]:
            problems.append(f"{name}: {flops} unit flops monitored, {unit_flops[1]} found")
        if lost:
            problems.append(f"{name}: {lost} lost edges")

    if without_unit_gate:
        problems.append(f"no u_gate_unit clock gate in {len(without_unit_gate)} of {len(args.logs)} runs")

    # Lost edges by run and unit
    if edges:
        print()
        for (name, unit), lines in sorted(edges.items()):
            print(f"{name} {unit}:")
            for line in lines:
                print(f"    {line}")

    print()
    for problem in problems:
        print(problem)
    verdict = "FAIL" if problems else "PASS"
    print(f"CHECK lost_edges {verdict} {lost_total} 0")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
