#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  Shift simulation against the scan chain file
# ============================================================================
import argparse
import hashlib
import re
import sys

from scan_chain_file import ChainFileError, read_chains

CHAINS = 16
SNAPSHOTS = 16
SHOWN = 12
KINDS = ("length", "scan_out", "order", "polarity", "value")

SHIFT = re.compile(r"SHIFT (\d+) ([01xz]{16}) ([01xz]{16})$")
DONE = re.compile(r"SHIFT DONE (\d+)$")
PROBE = re.compile(r"QN (\d+) (\d+) ([01xz]+)$")


class Problem(Exception):
    pass


def stitched_lengths(path):
    lengths = {}
    with open(path) as log:
        for line in log:
            match = re.match(r"Scan: chain (\d+) holds (\d+) flops", line)
            if match:
                lengths[int(match[1])] = int(match[2])
    if sorted(lengths) != list(range(CHAINS)):
        raise Problem(f"stitch report in {path} names chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return lengths


def simulation(path):
    """Per chain, the bits entering and leaving at each cycle, and the QN
    strings of each snapshot cycle by chain. Every line must be read."""
    entering = [[] for _ in range(CHAINS)]
    leaving = [[] for _ in range(CHAINS)]
    snapshots = {}
    done = None
    with open(path) as log:
        for number, line in enumerate(log, start=1):
            line = line.rstrip("\n")
            shift = SHIFT.match(line)
            finished = DONE.match(line)
            probe = PROBE.match(line)
            if shift and done is None and int(shift[1]) == len(entering[0]):
                for chain in range(CHAINS):
                    entering[chain].append(shift[2][CHAINS - 1 - chain])
                    leaving[chain].append(shift[3][CHAINS - 1 - chain])
            elif finished and done is None:
                done = int(finished[1])
            elif probe and done is None:
                snapshots.setdefault(int(probe[1]), {})[int(probe[2])] = probe[3]
            else:
                raise Problem(f"unparsed line {number} of {path}: {line[:100]}")
    if done is None or done != len(entering[0]):
        raise Problem(f"simulation did not finish: {len(entering[0])} cycles shown, no end line")
    return entering, leaving, snapshots


# ============================================================================
# Scan outputs
# ============================================================================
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
    return "inverted" if inverted else "true"


# ============================================================================
# Flops
# ============================================================================
def expected_words(entering, chains, cycles):
    """The bits that each listed flop must hold at the snapshot cycles, with
    its polarity. Two flops with the same word could be exchanged unseen,
    so every word must be unique."""
    owners = {}
    for chain in chains:
        bits = entering[chain["index"]]
        for position, (name, inverted) in enumerate(chain["flops"], start=1):
            word = "".join(bits[cycle - position] for cycle in cycles)
            word = complement(word) if inverted else word
            if word in owners:
                other = owners[word]
                raise Problem(f"the snapshots give chain {other[0]} position {other[1]} and chain "
                              f"{chain['index']} position {position} the same bits {word}")
            owners[word] = (chain["index"], position)
    return owners


def complement(word):
    return word.translate(str.maketrans("01", "10"))


def flop_faults(chain, entering, snapshots, cycles, owners):
    faults = []
    index = chain["index"]
    for position, (name, inverted) in enumerate(chain["flops"], start=1):
        expected = "".join(entering[index][cycle - position] for cycle in cycles)
        expected = complement(expected) if inverted else expected
        held = complement("".join(snapshots[cycle][index][position - 1] for cycle in cycles))
        if held == expected:
            continue
        where = f"chain {index} position {position} {name}"
        if held == complement(expected):
            faults.append(("polarity", f"{where}: holds its bits {polarity(not inverted)}, "
                                       f"listed {polarity(inverted)}"))
        elif held in owners:
            owner = owners[held]
            faults.append(("order", f"{where}: holds the bits listed at chain {owner[0]} position {owner[1]}"))
        elif complement(held) in owners:
            owner = owners[complement(held)]
            faults.append(("order", f"{where}: holds the bits listed at chain {owner[0]} position {owner[1]}, "
                                    f"inverted"))
        else:
            faults.append(("value", f"{where}: holds {held} against {expected}"))
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="scan chain file")
    parser.add_argument("--stitch-log", required=True, help="placement log with the stitch report")
    parser.add_argument("--netlist", help="simulated netlist, to compare with the chain file's")
    parser.add_argument("shift_log", help="simulation log of scan_shift_tb")
    args = parser.parse_args()

    try:
        chains, digest = read_chains(args.chains, CHAINS)
        lengths = stitched_lengths(args.stitch_log)
        entering, leaving, snapshots = simulation(args.shift_log)
        cycles = sorted(snapshots)
        if len(cycles) != SNAPSHOTS:
            raise Problem(f"{len(cycles)} snapshots in {args.shift_log}, not {SNAPSHOTS}")
        for cycle in cycles:
            for chain in chains:
                shown = snapshots[cycle].get(chain["index"], "")
                if len(shown) != chain["length"]:
                    raise Problem(f"snapshot at cycle {cycle} shows {len(shown)} flops of chain "
                                  f"{chain['index']}, not {chain['length']}")
            if cycle < max(chain["length"] for chain in chains) or cycle >= len(entering[0]):
                raise Problem(f"snapshot at cycle {cycle} is outside the full chains")
        owners = expected_words(entering, chains, cycles)
        simulated = None
        if args.netlist:
            with open(args.netlist, "rb") as handle:
                simulated = hashlib.sha256(handle.read()).hexdigest()
    except (Problem, ChainFileError, OSError) as error:
        print(error)
        print("CHECK scan_shift FAIL none 0")
        sys.exit(1)

    # A chain file of another netlist can still describe this one, so the
    # simulation alone decides.
    if simulated and simulated != digest:
        print(f"note: the chain file was written from netlist {str(digest)[:16]}, "
              f"the simulated netlist is {simulated[:16]}")

    faults = []
    for chain in chains:
        index = chain["index"]
        if chain["length"] != lengths[index]:
            faults.append(("length", f"chain {index}: {chain['length']} flops listed, "
                                     f"{lengths[index]} in the stitch report"))
        if not matches(entering[index], leaving[index], chain["length"], chain["inverted"]):
            found = measured(entering[index], leaving[index])
            seen = f"{found[0]} flops, {polarity(found[1])}" if found else "no consistent shift"
            faults.append(("scan_out", f"chain {index} at {chain['scan_out']}: listed {chain['length']} "
                                       f"flops, {polarity(chain['inverted'])}; seen {seen}"))
        faults += flop_faults(chain, entering, snapshots, cycles, owners)

    counts = {kind: sum(1 for fault_kind, text in faults if fault_kind == kind) for kind in KINDS}
    for kind in KINDS:
        texts = [text for fault_kind, text in faults if fault_kind == kind]
        for text in texts[:SHOWN]:
            print(text)
        if len(texts) > SHOWN:
            print(f"... {len(texts) - SHOWN} more {kind} faults")

    flops = sum(chain["length"] for chain in chains)
    longest = max(chain["length"] for chain in chains)
    shortest = min(chain["length"] for chain in chains)
    inverted = sum(chain["inverted"] for chain in chains)
    print(f"{CHAINS} chains of {shortest} to {longest} flops, {inverted} inverted at scan_out, "
          f"{flops} flops checked at {SNAPSHOTS} snapshots (cycles {cycles[0]} and {cycles[1]} to {cycles[-1]})")
    verdict = "FAIL" if faults else "PASS"
    print(f"CHECK scan_shift {verdict} {len(faults)} 0 {flops} flops in {CHAINS} chains at {SNAPSHOTS} snapshots; "
          + ", ".join(f"{counts[kind]} {kind}" for kind in KINDS))
    sys.exit(verdict == "FAIL")


if __name__ == "__main__":
    main()
