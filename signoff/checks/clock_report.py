#!/usr/bin/env python3
# ============================================================================
# clock_report.py  Clock insertion, skew and slew table for hand-off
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


SLEW_KINDS = (("port", "clock port"), ("buffer", "buffer pins"), ("gate", "clock gate pins"),
              ("other", "other cell pins"), ("flop", "flop clock pins"), ("sram", "SRAM clock pins"))


def read_slews(path):
    slews = []
    kinds = {kind for kind, _ in SLEW_KINDS}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[0] not in kinds:
                raise ValueError(f"unparsed line: {line.strip()}")
            slews.append((fields[0], fields[1], fields[2], float(fields[3])))
    return slews


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True)
    parser.add_argument("--insertion-ps", type=float, required=True)
    parser.add_argument("--skew-ps", type=float, required=True)
    parser.add_argument("--slew-ps", type=float, required=True)
    parser.add_argument("--srams", type=int, required=True, help="SRAM clock pins expected")
    parser.add_argument("--table", required=True, help="hand-off table to write")
    parser.add_argument("--run", default="", help="run that made the layout")
    parser.add_argument("--slews", action="append", required=True, help="MODE/CORNER=FILE from clock_slew.tcl")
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

    # Every register and SRAM clock pin must be reached from the port
    slews = {}
    for item in args.slews:
        scene, path = item.split("=", 1)
        try:
            slews[scene] = read_slews(path)
        except (OSError, ValueError) as error:
            problems.append(f"{scene}: {error}")
            continue
        corner = scene.split("/")[-1]
        counts = {kind: sum(1 for pin in slews[scene] if pin[0] == kind) for kind, _ in SLEW_KINDS}
        flops = len(corners[corner]["flop"]) if corner in corners else None
        if counts["port"] != 1 or counts["sram"] != args.srams or counts["flop"] != flops:
            problems.append(f"{scene}: {counts['port']} clock port, {counts['sram']} SRAM clock pins of "
                            f"{args.srams}, {counts['flop']} flop clock pins of {flops}")
    limits = f"{args.insertion_ps:g}ps/{args.skew_ps:g}ps/{args.slew_ps:g}ps"
    if problems:
        print("\n".join(problems))
        print(f"CHECK clock_report FAIL none {limits}")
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
    lines = [f"Clock insertion, skew and slew of psw at {args.stage}{run}, in ps. Made by make",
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
    shown = len(lines)
    lines.append(f"{'':<28}" + "".join(f"{corner:>10}" for corner in names))
    for key, label in (("min", "flop insertion, least"), ("mean", "flop insertion, mean"),
                       ("max", "flop insertion, most"), ("spread", "flop spread"),
                       ("sram_min", "SRAM against mean, least"), ("sram_max", "SRAM against mean, most"),
                       ("insertion", "insertion, flops and SRAMs"), ("skew", "skew, flops and SRAMs")):
        lines.append(f"{label:<28}" + "".join(f"{summary[corner][key]:10.1f}" for corner in names))
    flop_count = len(corners[names[0]]["flop"])
    lines.append(f"\n{flop_count} flops and {args.srams} SRAM clock pins.")

    # ========================================================================
    # Slew
    # ========================================================================
    scenes = list(slews)
    worst = {scene: max(slews[scene], key=lambda pin: pin[3]) for scene in scenes}
    lines += ["", "Clock-path slew of psw, the largest late slew at each kind of tree pin, in ps,",
              f"against a limit of {args.slew_ps:g} ps at every pin of the tree, corner and mode. A tree pin",
              "is an input or output of a clock buffer or gate, or a register or SRAM clock pin,",
              "traced from the clock port.", ""]
    lines.append(f"{'':<28}" + "".join(f"{scene.replace('/', ' '):>10}" for scene in scenes))
    for kind, label in SLEW_KINDS:
        row = f"{label:<28}"
        for scene in scenes:
            figures = [pin[3] for pin in slews[scene] if pin[0] == kind]
            row += f"{max(figures):10.1f}" if figures else f"{'-':>10}"
        lines.append(row)
    lines.append(f"{'pins of the tree':<28}" + "".join(f"{len(slews[scene]):10d}" for scene in scenes))
    lines.append("")
    scene_width = max(len(scene) for scene in scenes)
    pin_width = max(len(worst[scene][1]) for scene in scenes)
    for scene in scenes:
        kind, pin, cell, slew = worst[scene]
        lines.append(f"{scene.replace('/', ' '):<{scene_width}}  largest {slew:6.1f} at {pin:<{pin_width}}  {cell}")

    with open(args.table, "w") as table:
        table.write("\n".join(lines) + "\n")
    print("\n".join(lines[shown:]))
    print(f"table written to {args.table}")

    # ========================================================================
    # Verdict
    # ========================================================================
    insertion = max(figures["insertion"] for figures in summary.values())
    skew = max(figures["skew"] for figures in summary.values())
    largest = max(scenes, key=lambda scene: worst[scene][3])
    slew = worst[largest][3]
    items = (("insertion", insertion, args.insertion_ps, ""),
             ("skew", skew, args.skew_ps, ""),
             ("slew", slew, args.slew_ps, f" at {worst[largest][1]}, {largest.replace('/', ' ')}"))
    for name, figure, limit, where in items:
        print(f"ITEM {name} {'PASS' if figure <= limit else 'FAIL'} {figure:.1f} ps{where}, limit {limit:g} ps")
    verdict = "PASS" if all(figure <= limit for _, figure, limit, _ in items) else "FAIL"
    print(f"CHECK clock_report {verdict} {insertion:.1f}ps/{skew:.1f}ps/{slew:.1f}ps {limits}")
    sys.exit(verdict == "FAIL")


if __name__ == "__main__":
    main()
