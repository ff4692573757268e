#!/usr/bin/env python3
# ============================================================================
# saif_period.py  Switching activity retimed to another clock period
# ============================================================================
import argparse
import re
import sys

# Times in a SAIF file: the window and each net's time at 0, 1, X and Z.
# Toggle counts stay, so every toggle rate scales with the clock.
TIME = re.compile(r"\((DURATION|T0|T1|TX|TZ) ([0-9]+)\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--from-ps", type=float, required=True, help="clock period of the simulation")
    parser.add_argument("--to-ps", type=float, required=True, help="clock period to price")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    factor = args.to_ps / args.from_ps
    windows = 0
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            windows += line.startswith("(DURATION ")
            target.write(TIME.sub(lambda time: f"({time.group(1)} {round(int(time.group(2)) * factor)})", line))
    if windows != 1:
        print(f"{args.source}: {windows} DURATION lines, expected one")
        sys.exit(1)
    print(f"{args.target}: times scaled by {factor:.6f} ({args.from_ps:g} ps to {args.to_ps:g} ps)")


if __name__ == "__main__":
    main()
