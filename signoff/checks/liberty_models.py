#!/usr/bin/env python3
# ============================================================================
# liberty_models.py  Zero-delay Verilog cell models from Liberty
# ============================================================================
import argparse
import gzip
import re
import sys

# Some kit cells end an attribute at the line, without its semicolon
TOKEN = re.compile(r"""\s*(?:
    (?P<open>[A-Za-z_]\w*)\s*\((?P<args>[^)]*)\)\s*\{ |
    (?P<complex>[A-Za-z_]\w*)\s*\((?:"[^"]*"|[^)"])*\)\s*; |
    (?P<key>[A-Za-z_]\w*)\s*:\s*(?P<value>"[^"]*"|[^;{}\n]*?)[ \t]*[;\n] |
    (?P<close>\})
)""", re.VERBOSE)


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    return text.replace("\\\n", " ")


def parse_cells(text, path):
    """Yield (name, attributes, groups) for each cell, one level deep."""
    stack = []
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                sys.exit(f"{path}: cannot parse near: {text[position:position + 60]!r}")
            return
        position = match.end()
        if match["open"]:
            stack.append({"kind": match["open"], "name": match["args"].strip().strip('"'),
                          "attributes": {}, "groups": []})
        elif match["key"]:
            if stack:
                stack[-1]["attributes"][match["key"]] = match["value"].strip().strip('"')
        elif match["close"]:
            group = stack.pop()
            if group["kind"] == "cell":
                yield group
            elif stack and stack[-1]["kind"] == "cell":
                stack[-1]["groups"].append(group)


def expression(function):
    """Liberty Boolean function to a Verilog expression."""
    verilog = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return {"1": "1'b1", "0": "1'b0"}.get(verilog.strip(), verilog)


def model(cell):
    pins = [group for group in cell["groups"] if group["kind"] == "pin"]
    ports = [pin for pin in pins if pin["attributes"].get("direction") in ("input", "output")]
    lines = [f"module {cell['name']} ({', '.join(pin['name'] for pin in ports)});"]
    for pin in ports:
        lines.append(f"    {pin['attributes']['direction']} {pin['name']};")

    # Flops update by non-blocking assignment, so that a flop clocked late in
    # a zero-delay clock tree never takes the new value of one clocked early
    # at the same edge. Cells with a clear or preset get no model, and a
    # netlist that uses one then fails to elaborate.
    for group in cell["groups"]:
        attributes = group["attributes"]
        if group["kind"] == "ff":
            if "clear" in attributes or "preset" in attributes:
                return None
            state, inverse = [name.strip() for name in group["name"].split(",")]
            lines += [f"    reg {state};",
                      f"    wire {inverse} = ~{state};",
                      f"    always @(posedge ({expression(attributes['clocked_on'])}))",
                      f"        {state} <= {expression(attributes['next_state'])};"]
        elif group["kind"] == "latch":
            state, inverse = [name.strip() for name in group["name"].split(",")]
            lines += [f"    reg {state};",
                      f"    wire {inverse} = ~{state};",
                      f"    always @*",
                      f"        if ({expression(attributes['enable'])}) {state} <= {expression(attributes['data_in'])};"]

    # Integrated clock gate: the enable latch is open while the clock is low
    if cell["attributes"].get("clock_gating_integrated_cell") == "latch_posedge_precontrol":
        clock = [pin["name"] for pin in pins if pin["attributes"].get("clock_gate_clock_pin") == "true"]
        enables = [pin["name"] for pin in pins
                   if pin["attributes"].get("clock_gate_enable_pin") == "true"
                   or pin["attributes"].get("clock_gate_test_pin") == "true"]
        state = [pin["name"] for pin in pins if pin["attributes"].get("direction") == "internal"]
        if len(clock) != 1 or len(state) != 1 or not enables:
            return None
        lines += [f"    reg {state[0]};",
                  f"    always @*",
                  f"        if (!{clock[0]}) {state[0]} = {' | '.join(enables)};"]

    for pin in ports:
        function = pin["attributes"].get("function") or pin["attributes"].get("state_function")
        if pin["attributes"]["direction"] == "output" and function:
            lines.append(f"    assign {pin['name']} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    modules = {}
    skipped = []
    for path in args.liberty:
        for cell in parse_cells(read_liberty(path), path):
            text = model(cell)
            if text is None:
                skipped.append(cell["name"])
            else:
                modules.setdefault(cell["name"], text)
    if not modules:
        sys.exit("no cell models written")

    with open(args.output, "w") as handle:
        handle.write("// Cell models written from Liberty, without delays\n")
        handle.write("`timescale 1ns/1ps\n\n")
        handle.write("\n\n".join(modules[name] for name in sorted(modules)) + "\n")
    print(f"{len(modules)} cell models written, {len(skipped)} left out: {' '.join(sorted(skipped))}")


if __name__ == "__main__":
    main()
