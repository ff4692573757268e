#!/usr/bin/env python3
# ============================================================================
# x_after_reset.py  Verdict on the four-state reset simulations
# ============================================================================
import re
import sys


def judge(path):
    """Unknown samples in one run, and whether the run was complete."""
    try:
        with open(path) as log:
            text = log.read()
    except OSError as error:
        print(f"{path}: {error}")
        return 0, False
    for line in re.findall(r"^UNKNOWN .*", text, re.MULTILINE)[:5]:
        print(f"{path}: {line}")
    for line in re.findall(r"^XCHECK the run stopped .*", text, re.MULTILINE):
        print(f"{path}: {line}")
    summary = re.search(r"^XCHECK unknown (\d+) index_beats (\d+) packed_words (\d+)$", text, re.MULTILINE)
    if not summary:
        print(f"{path}: the simulation ended without its summary")
        return 0, False
    unknown, index_beats, packed_words = (int(value) for value in summary.groups())
    print(f"{path}: {unknown} unknown samples, {index_beats} index beats, {packed_words} packed words")
    if index_beats == 0 or packed_words == 0:
        print(f"{path}: an output stream never transferred, so its data were not judged")
        return unknown, False
    return unknown, True


def main():
    results = [judge(path) for path in sys.argv[1:]]
    unknown = sum(count for count, _ in results)
    complete = bool(results) and all(done for _, done in results)
    verdict = "PASS" if complete and unknown == 0 else "FAIL"
    print(f"CHECK x_after_reset {verdict} {unknown} 0")
    sys.exit(verdict == "FAIL")


if __name__ == "__main__":
    main()
