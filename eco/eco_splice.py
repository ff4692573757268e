#!/usr/bin/env python3
# ============================================================================
# eco_splice.py  Splice routed nets into the patched DEF
# ============================================================================
import re
import sys


def net_name(line):
    return line.split()[1].replace("\\", "")


def net_entries(lines):
    """Map each net of the NETS section to its (first, last) line index."""
    entries = {}
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    index = start + 1
    while not lines[index].startswith("END NETS"):
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        entries[net_name(lines[first])] = (first, index)
        index += 1
    return entries


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: eco_splice.py PATCHED.def ROUTED.def NETS.txt OUT.def")
    patched_path, routed_path, nets_path, out_path = sys.argv[1:]
    patched = open(patched_path).read().split("\n")
    routed = open(routed_path).read().split("\n")
    names = [name for name in open(nets_path).read().split() if name]

    patched_entries = net_entries(patched)
    routed_entries = net_entries(routed)
    replacement = {}
    for name in names:
        if name not in patched_entries:
            sys.exit("eco_splice: net %s is not in %s" % (name, patched_path))
        if name not in routed_entries:
            sys.exit("eco_splice: net %s was not routed in %s" % (name, routed_path))
        first, last = routed_entries[name]
        # The router's spacing rule stays out of the layout, since the wires
        # have the default width
        lines = [re.sub(r" TAPERRULE \S+", "", line) for line in routed[first:last + 1]]
        lines = [line for line in lines if not re.match(r"\s*\+ NONDEFAULTRULE\b", line)]
        replacement[patched_entries[name][0]] = (patched_entries[name][1], lines)

    output = []
    index = 0
    while index < len(patched):
        if index in replacement:
            last, lines = replacement[index]
            output.extend(lines)
            index = last + 1
        else:
            output.append(patched[index])
            index += 1
    open(out_path, "w").write("\n".join(output))
    print("eco_splice: %d nets spliced into %s" % (len(replacement), out_path))


if __name__ == "__main__":
    main()
