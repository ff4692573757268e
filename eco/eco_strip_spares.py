#!/usr/bin/env python3
# ============================================================================
# eco_strip_spares.py  Netlist without the unused spare cells
# ============================================================================
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: eco_strip_spares.py IN.v SPARES_USED.txt OUT.v")
    source, used_path, target = sys.argv[1:]
    used = {line.split("\t")[0] for line in open(used_path) if line.strip()}
    text = open(source).read()

    removed = 0
    kept_used = set()

    def keep(match):
        nonlocal removed
        name = match.group(2).lstrip("\\")
        if not name.startswith("spare_"):
            return match.group(0)
        if name in used:
            kept_used.add(name)
            return match.group(0)
        removed += 1
        return ""

    text = re.sub(r"^\s*(\w+)\s+(\\?spare_\S+)\s*\(.*?\);\n", keep, text, flags=re.M | re.S)
    missing = used - kept_used
    if missing:
        sys.exit("eco_strip_spares: used spares not in the netlist: %s" % ", ".join(sorted(missing)))
    open(target, "w").write(text)
    print("eco_strip_spares: %d unused spares removed, %d used kept" % (removed, len(kept_used)))


if __name__ == "__main__":
    main()
