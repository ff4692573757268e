#!/usr/bin/env python3
# ============================================================================
# clock_report.py  Clock insertion and skew table for hand-off
# ============================================================================
import argparse
import statistics
import sys


def read_arrivals(path):
    arrivals = {"flop": {}, "sram": {}}
    with open(path) as table:
        for line in table:
            kind, pin, latency = line.rstrip("\n").split("\t")
            arrivals[kind][pin] = float(latency)
    return arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True)
    parser.add_argument("--insertion-ps", type=float, required=True)
    parser.add_argument("--skew-ps", type=float, required=True)
    parser.add_argument("--srams", type=int, required=True, help="SRAM clock pins expected")
    parser.add_argument("--table", required=True, help="hand-off table to write")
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
        summary[corner] = {"min": min(flops), "mean": statistics.fmean(flops), "max": max(flops),
                           "insertion": max(every), "skew": max(every) - min(every)}

    names = list(corners)
    width = max(len(pin) for pin in corners[names[0]]["sram"])
    lines = [f"Clock insertion and skew of psw at {args.stage}, in ps. Insertion is the late",
             "rising arrival with propagated clocks and the constraints' derates. The skew",
             "of an SRAM clock pin is its insertion less the mean flop insertion.", ""]
    heading = f"{'SRAM clock pin':<{width}}" + "".join(f"  {corner + ' insertion':>12}  {corner + ' skew':>8}"
                                                      for corner in names)
    lines += [heading, "-" * len(heading)]
    for pin in sorted(corners[names[0]]["sram"]):
        row = f"{pin:<{width}}"
        for corner in names:
            arrival = corners[corner]["sram"][pin]
            row += f"  {arrival:12.1f}  {arrival - summary[corner]['mean']:8.1f}"
        lines.append(row)
    lines.append("")
    lines.append(f"{'':<28}" + "".join(f"{corner:>10}" for corner in names))
    for key, label in (("min", "flop insertion, least"), ("mean", "flop insertion, mean"),
                       ("max", "flop insertion, most"), ("insertion", "insertion, flops and SRAMs"),
                       ("skew", "skew, flops and SRAMs")):
        lines.append(f"{label:<28}" + "".join(f"{summary[corner][key]:10.1f}" for corner in names))
    flop_count = len(corners[names[0]]["flop"])
    lines.append(f"\n{flop_count} flops and {args.srams} SRAM clock pins.")
    with open(args.table, "w") as table:
        table.write("\n".join(lines) + "\n")
    print("\n".join(lines[-8:]))
    print(f"table written to {args.table}")

    insertion = max(figures["insertion"] for figures in summary.values())
    skew = max(figures["skew"] for figures in summary.values())
    verdict = "PASS" if insertion <= args.insertion_ps and skew <= args.skew_ps else "FAIL"
    print(f"CHECK clock_report {verdict} {insertion:.1f}ps/{skew:.1f}ps "
          f"{args.insertion_ps:g}ps/{args.skew_ps:g}ps")
    sys.exit(verdict == "FAIL")


if __name__ == "__main__":
    main()
