#!/usr/bin/env python3
# ============================================================================
# strip_ports.py  Turn named output ports of a netlist into wires
# ============================================================================
"""Copy a flat Verilog netlist with the named output ports made internal.

The scan outputs exist only after stitching, so the equivalence check
takes them off both the reference and a copy of the netlist.
"""
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: strip_ports.py IN.v OUT.v PORT...")
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()

    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit("strip_ports: no module header in " + source)
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit("strip_ports: port %s not in the module header" % port)
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + "\n    " + kept + text[header.end(1):]

    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
        text, count = pattern.subn(lambda m: m.group(1) + "wire" + (m.group(2) or "") + " " + port + ";", text)
        if count != 1:
            sys.exit("strip_ports: %d output declarations of %s" % (count, port))

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
