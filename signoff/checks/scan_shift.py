#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  Chain length and polarity from a shift simulation
# ============================================================================
import argparse
import re
import sys

CHAINS = 16


def stitched_lengths(path):
    lengths = {}
    with open(path) as log:
        for line in log:
            match = re.match(r"Scan: chain (\d+) holds (\d+) flops", line)
            if match:
                lengths[int(match[1])] = int(match[2])
    return lengths


def shifted_bits(path):
    """Per chain, the lists of bits entering and leaving, one per cycle."""
    entering = [[] for _ in range(CHAINS)]
    leaving = [[] for _ in range(CHAINS)]
    done = False
    with open(path) as log:
        for line in log:
            fields = line.split()
            if fields[:2] == ["SHIFT", "DONE"]:
                done = True
            elif fields[:1] == ["SHIFT"]:
                if len(fields) != 4 or len(fields[2]) != CHAINS or len(fields[3]) != CHAINS:
                    sys.exit(f"unparsed line in {path}: {line.strip()}")
                for chain in range(CHAINS):
                    entering[chain].append(fields[2][CHAINS - 1 - chain])
                    leaving[chain].append(fields[3][CHAINS - 1 - chain])
    return entering, leaving, done


def matches(entering, leaving, length, inverted):
    """True when every bit leaves exactly length cycles after it entered."""
    flip = {"0": "1", "1": "0"} if inverted else {"0": "0", "1": "1"}
    window = range(length, len(leaving))
    return len(window) > length and all(leaving[cycle] == flip.get(entering[cycle - length])
                                        for cycle in window)


def measured(entering, leaving):
    """Length and polarity that explain the chain's output, if any."""
    for length in range(1, len(leaving) // 2):
        for inverted in (False, True):
            if matches(entering, leaving, length, inverted):
                return length, inverted
    return None


def polarity(inverted):
    return "inverting" if inverted else "true"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stitch_log", help="placement log with the stitch report")
    parser.add_argument("shift_log", help="simulation log of scan_shift_tb")
    args = parser.parse_args()

    problems = []
    try:
        lengths = stitched_lengths(args.stitch_log)
        entering, leaving, done = shifted_bits(args.shift_log)
    except OSError as error:
        lengths, done = {}, False
        problems.append(str(error))
    if not problems and sorted(lengths) != list(range(CHAINS)):
        problems.append(f"stitch report names chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    if not problems and not done:
        problems.append("simulation did not finish")
    if problems:
        print("\n".join(problems))
        print("CHECK scan_shift FAIL none 0")
        sys.exit(1)

    # Every SDFH stage inverts through QN and the stitch adds only buffers,
    # so a chain of odd length inverts.
    failed = 0
    for chain, length in sorted(lengths.items()):
        inverted = length % 2 == 1
        if matches(entering[chain], leaving[chain], length, inverted):
            continue
        failed += 1
        found = measured(entering[chain], leaving[chain])
        seen = f"{found[0]} stages, {polarity(found[1])}" if found else "no consistent shift"
        print(f"chain {chain}: expected {length} stages, {polarity(inverted)}; seen {seen}")

    verdict = "FAIL" if failed else "PASS"
    print(f"{CHAINS - failed} of {CHAINS} chains shift correctly, longest {max(lengths.values())} flops")
    print(f"CHECK scan_shift {verdict} {failed} 0")
    sys.exit(verdict == "FAIL")


if __name__ == "__main__":
    main()
