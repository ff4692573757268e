#!/usr/bin/env python3
# ============================================================================
# clock_report.py  Clock insertion and skew table for hand-off
# ============================================================================
import argparse
import statistics
import sys


def read_arrivals(path):
    arrivals = {"flop": {}, "sram": {}, "sram_cells": {}}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "flop" and len(fields) == 3:
                arrivals["flop"][fields[1]] = float(fields[2])
            elif fields[0] == "sram" and len(fields) == 5:
                arrivals["sram"][fields[1]] = float(fields[2])
                arrivals["sram_cells"][fields[1]] = (fields[3], fields[4])
            else:
                raise ValueError(f"unparsed line: {line.strip()}")
    return arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True)
    parser.add_argument("--insertion-ps", type=float, required=True)
    parser.add_argument("--skew-ps", type=float, required=True)
    parser.add_argument("--srams", type=int, required=True, help="SRAM clock pins expected")
    parser.add_argument("--table", required=True, help="hand-off table to write")
    parser.add_argument("--run", default="", help="run that made the layout")
    parser.add_argument("arrivals", nargs="+", help="CORNER=FILE from clock_latency.tcl")
    args = parser.parse_args()

    corners = {}
    problems = []
    for item in args.arrivals:
        corner, path = item.split("=", 1)
        try:
            corners[corner] = read_arrivals(path)
        except (OSError, ValueError) as error:
            problems.append(f"{corner}: {error}")
            continue
        found = corners[corner]
        if len(found["sram"]) != args.srams or not found["flop"]:
            problems.append(f"{corner}: {len(found['sram'])} SRAM clock pins of {args.srams}, "
                            f"{len(found['flop'])} flops")
    if problems:
        print("\n".join(problems))
        print(f"CHECK clock_report FAIL none {args.insertion_ps:g}ps/{args.skew_ps:g}ps")
        sys.exit(1)

    # ========================================================================
    # Figures
    # ========================================================================
    summary = {}
    for corner, found in corners.items():
        flops = list(found["flop"].values())
        every = flops + list(found["sram"].values())
        mean = statistics.fmean(flops)
        srams = list(found["sram"].values())
        summary[corner] = {"min": min(flops), "mean": mean, "max": max(flops),
                           "spread": max(flops) - min(flops),
                           "sram_min": min(srams) - mean, "sram_max": max(srams) - mean,
                           "insertion": max(every), "skew": max(every) - min(every)}

    names = list(corners)
    first = corners[names[0]]
    instance = {pin: pin.rsplit("/", 1)[0] for pin in first["sram"]}
    width = max(len(name) for name in instance.values())
    macro_width = max(len(cells[0]) for cells in first["sram_cells"].values())
    gate_width = max(len(cells[1]) for cells in first["sram_cells"].values())
    run = f" of run {args.run}" if args.run else ""
    lines = [f"Clock insertion and skew of psw at {args.stage}{run}, in ps. Made by make",
             "clock-report (signoff/checks/clock_report.py). Insertion is the late rising",
             "arrival with propagated clocks and the constraints' derates. Against mean is",
             "an SRAM clock pin's insertion less the mean flop insertion (negative: the",
             "SRAM leads). The SRAM pins load the tree with their typical-only view.", ""]
    heading = (f"{'SRAM instance':<{width}}  {'macro':<{macro_width}}  {'clock gate':<{gate_width}}"
               + "".join(f"  {corner + ' arrival':>10}  {corner + ' vs mean':>10}" for corner in names))
    lines += [heading, "-" * len(heading)]
    for pin in sorted(first["sram"]):
        macro, gate = first["sram_cells"][pin]
        row = f"{instance[pin]:<{width}}  {macro:<{macro_width}}  {gate:<{gate_width}}"
        for corner in names:
            arrival = corners[corner]["sram"][pin]
            row += f"  {arrival:10.1f}  {arrival - summary[corner]['mean']:10.1f}"
        lines.append(row)
    lines.append("")
    lines.append(f"{'':<28}" + "".join(f"{corner:>10}" for corner in names))
    for key, label in (("min", "flop insertion, least"), ("mean", "flop insertion, mean"),
                       ("max", "flop insertion, most"), ("spread", "flop spread"),
                       ("sram_min", "SRAM against mean, least"), ("sram_max", "SRAM against mean, most"),
                       ("insertion", "insertion, flops and SRAMs"), ("skew", "skew, flops and SRAMs")):
        lines.append(f"{label:<28}" + "".join(f"{summary[corner][key]:10.1f}" for corner in names))
    flop_count = len(corners[names[0]]["flop"])
    lines.append(f"\n{flop_count} flops and {args.srams} SRAM clock pins.")
    with open(args.table, "w") as table:
        table.write("\n".join(lines) + "\n")
    print("\n".join(lines[-11:]))
    print(f"table written to {args.table}")

    insertion = max(figures["insertion"] for figures in summary.values())
    skew = max(figures["skew"] for figures in summary.values())
    verdict = "PASS" if insertion <= args.insertion_ps and skew <= args.skew_ps else "FAIL"
    print(f"CHECK clock_report {verdict} {insertion:.1f}ps/{skew:.1f}ps "
          f"{args.insertion_ps:g}ps/{args.skew_ps:g}ps")
    sys.exit(verdict == "FAIL")


if __name__ == "__main__":
    main()
