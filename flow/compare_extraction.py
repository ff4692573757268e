#!/usr/bin/env python3
# ============================================================================
# compare_extraction.py  Endpoint slack of two extractions side by side
# ============================================================================
import argparse
import re
import statistics
import sys

ROW = re.compile(r"^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")


def read_slacks(path):
    slacks = {}
    with open(path) as report:
        for line in report:
            line = line.strip()
            match = ROW.match(line)
            if match:
                slacks[match.group(1)] = float(match.group(4))
            elif line and not line.startswith(("min_delay", "max_delay", "Required", "Endpoint", "---", "Delay")):
                raise ValueError(f"{path}: unparsed line: {line}")
    if not slacks:
        raise ValueError(f"{path}: no endpoints")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True)
    parser.add_argument("flow", help="endpoint report with the flow's parasitics")
    parser.add_argument("signoff", help="endpoint report with sign-off's parasitics")
    parser.add_argument("--margin", type=float, help="routed margin of the check in ps")
    parser.add_argument("--near", type=float, help="sign-off slack in ps within which the margin applies")
    args = parser.parse_args()
    try:
        flow = read_slacks(args.flow)
        signoff = read_slacks(args.signoff)
    except (OSError, ValueError) as error:
        print(f"COMPARE {args.label} FAIL {error}")
        sys.exit(1)
    if set(flow) != set(signoff):
        print(f"COMPARE {args.label} FAIL endpoints differ: {len(set(flow) ^ set(signoff))}")
        sys.exit(1)

    # Sign-off less flow: negative where sign-off reads less slack
    differences = sorted((signoff[end] - flow[end], end) for end in flow)
    values = [value for value, _ in differences]
    count = len(values)
    per_mille = values[count // 1000]
    worst, worst_end = differences[0]
    most, most_end = differences[-1]
    print(f"COMPARE {args.label} endpoints {count} mean {statistics.fmean(values):+.1f} ps "
          f"1/1000 {per_mille:+.1f} ps least {worst:+.1f} ps at {worst_end} "
          f"most {most:+.1f} ps at {most_end} "
          f"worst slack flow {min(flow.values()):+.1f} signoff {min(signoff.values()):+.1f} ps")

    # Ends where the flow's reading could hide a miss or eat the margin
    if args.margin is None:
        return
    near = args.margin if args.near is None else args.near
    for difference, end in differences:
        slack = signoff[end]
        reasons = []
        if abs(difference) > slack:
            reasons.append("difference over sign-off slack")
        if slack < near and abs(difference) > args.margin:
            reasons.append(f"difference over the {args.margin:g} ps margin within {near:g} ps of zero")
        if reasons:
            print(f"END {args.label} {end} difference {difference:+.1f} ps signoff {slack:+.1f} ps "
                  f"flow {flow[end]:+.1f} ps: {', '.join(reasons)}")

if __name__ == "__main__":
    main()
