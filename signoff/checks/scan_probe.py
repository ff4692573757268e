#!/usr/bin/env python3
# ============================================================================
# scan_probe.py  Testbench probes of every flop in a chain file
# ============================================================================
import argparse
import os
import re
import sys

from scan_chain_file import ChainFileError, read_chains

SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
TOP = "scan_shift_tb.dut"


def reference(name):
    """Hierarchical reference to a flop's QN pin in the testbench."""
    if SIMPLE.match(name):
        return f"{TOP}.{name}.QN"
    return f"{TOP}.\\{name} .QN"


def probe(chains, source):
    longest = max(chain["length"] for chain in chains)
    lines = [
        "// " + "=" * 76,
        "// scan_shift_probe.sv  QN of every listed flop, by chain",
        "// " + "=" * 76,
        f"// Written by signoff/checks/scan_probe.py from {source}",
        "`timescale 1ns/1ps",
        "",
        "package scan_shift_plan;",
        f"    localparam int CHAINS  = {len(chains)};",
        f"    localparam int LONGEST = {longest};",
        "endpackage",
        "",
        "module scan_shift_probe;",
        "",
        "    // One line a chain, from position 1 at the left",
        "    task automatic show(input int cycle);",
    ]
    for chain in chains:
        lines.append(f"        $display(\"QN %0d {chain['index']} %b\", cycle, {{")
        lines += [f"            {reference(name)}," for name, inverted in chain["flops"]]
        lines[-1] = lines[-1].rstrip(",")
        lines.append("        });")
    lines += ["    endtask", "", "endmodule"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Probe module of the scan shift testbench")
    parser.add_argument("chains", help="chain file")
    parser.add_argument("output", help="SystemVerilog file to write")
    args = parser.parse_args()

    if os.path.exists(args.output):
        os.remove(args.output)
    try:
        chains, digest = read_chains(args.chains)
    except (ChainFileError, OSError) as error:
        sys.exit(f"scan_probe: {error}")

    with open(args.output + ".new", "w") as handle:
        handle.write(probe(chains, args.chains))
    os.replace(args.output + ".new", args.output)
    print(f"{sum(chain['length'] for chain in chains)} flops of {len(chains)} chains probed in {args.output}")


if __name__ == "__main__":
    main()
