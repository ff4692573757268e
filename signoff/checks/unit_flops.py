#!/usr/bin/env python3
# ============================================================================
# unit_flops.py  Hold checks for flops under the unit gates
# ============================================================================
import argparse
import re
import sys
from collections import Counter

UNIT_GATE = "u_gate_unit"
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[[^\]]*\])?)?\s*\)")


def statements(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    for statement in text.split(";"):
        yield statement


def instances(path):
    for statement in statements(path):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: (net or "").strip() for pin, net in PIN.findall(match.group(3))}
        yield match.group(1), match.group(2).strip(), pins


def plain(name):
    return name[1:] if name.startswith("\\") else name


def net(name):
    # Escaped identifiers keep their closing space inside an expression
    return name + " " if name.startswith("\\") else name


def unit_of(gate):
    path = plain(gate)
    return path[: path.index(UNIT_GATE)].rstrip(".") or "psw"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    cells = list(instances(args.netlist))

    # Unit gates and their clock nets
    unit_clocks = {}
    for cell, name, pins in cells:
        if cell.startswith("ICG") and UNIT_GATE in name:
            unit_clocks[pins.get("GCLK", "")] = unit_of(name)
    for clock, unit in sorted(unit_clocks.items(), key=lambda item: item[1]):
        print(f"unit gate {unit} clock {plain(clock)}")

    gates = len(unit_clocks)

    # Buffers on a unit clock carry it on
    grown = True
    while grown:
        grown = False
        for cell, name, pins in cells:
            if cell.startswith(("BUF", "HB")) and pins.get("A") in unit_clocks and pins.get("Y") not in unit_clocks:
                unit_clocks[pins["Y"]] = unit_clocks[pins["A"]]
                print(f"buffer {plain(name)} on the clock of {unit_clocks[pins['A']]}")
                grown = True

    # Flops on those nets
    binds = []
    per_unit = Counter()
    for cell, name, pins in cells:
        if not cell.startswith("DFF") or pins.get("CLK") not in unit_clocks:
            continue
        if "QN" in pins:
            state = f"~{net(pins['QN'])}"
        elif "Q" in pins:
            state = net(pins["Q"])
        else:
            print(f"flop {plain(name)} has no Q or QN")
            return 1
        label = re.sub(r"\$_\w+_$", "", plain(name))
        per_unit[unit_clocks[pins["CLK"]]] += 1
        binds.append(
            f"bind psw psw_lost_edge_flop #(.NAME(\"{label}\")) u_lost_edge_flop_{len(binds)} (\n"
            f"    .free_clock (clk),\n"
            f"    .clock      ({net(pins['CLK'])}),\n"
            f"    .d          ({net(pins['D'])}),\n"
            f"    .state      ({state})\n"
            f");\n"
        )

    with open(args.output, "w") as output:
        output.write("`timescale 1ns/1ps\n\n")
        output.write("".join(binds))

    for unit, count in sorted(per_unit.items()):
        print(f"unit {unit} flops {count}")
    print(f"UNIT FLOPS gates {gates} flops {len(binds)}")
    if not gates:
        print(f"no {UNIT_GATE} clock gate in {args.netlist}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
