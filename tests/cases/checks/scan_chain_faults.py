#!/usr/bin/env python3
# ============================================================================
# scan_chain_faults.py  Chain file copies with two flops exchanged or flipped
# ============================================================================
import os
import re
import sys

FLOP = re.compile(r"^(flop\s+(\d+)\s+(true|inverted)\s+)(\S+)$")


def chain_lines(lines):
    """Line numbers of the flop lines of each chain, in order."""
    chains = []
    for number, line in enumerate(lines):
        if line.startswith("chain "):
            chains.append([])
        elif FLOP.match(line) and chains:
            chains[-1].append(number)
    return chains


def write(path, lines, note):
    with open(path + ".new", "w") as handle:
        handle.write(f"# Case copy: {note}\n")
        handle.write("\n".join(lines) + "\n")
    os.replace(path + ".new", path)
    print(f"{os.path.basename(path)}: {note}")


def main():
    source, folder = sys.argv[1:3]
    with open(source) as handle:
        lines = handle.read().splitlines()
    chains = chain_lines(lines)
    if len(chains) < 2 or not all(chains):
        sys.exit(f"{source}: no chains with flops found")

    # The middle flop of the first chain and the next one of its polarity
    # exchange names, so that only the order is wrong.
    swapped = list(lines)
    first = chains[0][len(chains[0]) // 2]
    match = FLOP.match(lines[first])
    second = next((number for number in chains[0] if number > first
                   and FLOP.match(lines[number])[3] == match[3]), None)
    if second is None:
        sys.exit(f"{source}: no second flop of polarity {match[3]} in chain 0")
    other = FLOP.match(lines[second])
    swapped[first] = match[1] + other[4]
    swapped[second] = other[1] + match[4]
    write(os.path.join(folder, "scan_chain_swap.txt"), swapped,
          f"chain 0 positions {match[2]} and {other[2]} exchanged ({match[4]}, {other[4]})")

    # The middle flop of the last chain takes the other polarity
    flipped = list(lines)
    number = chains[-1][len(chains[-1]) // 2]
    match = FLOP.match(lines[number])
    turned = "true" if match[3] == "inverted" else "inverted"
    flipped[number] = match[1].replace(match[3], f"{turned:<8}").rstrip() + "  " + match[4]
    write(os.path.join(folder, "scan_chain_polarity.txt"), flipped,
          f"chain {len(chains) - 1} position {match[2]} listed {turned} ({match[4]})")


if __name__ == "__main__":
    main()
