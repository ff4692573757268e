#!/usr/bin/env python3
# ============================================================================
# eco_check.py  Report and targets of the metal-only ECO
# ============================================================================
"""Figures of an ECO layout against its base, as a report or as a check.

With --report the figures are written out. Without it every target is
judged, and a missed target, a missing result or an unread file fails.
"""
import argparse
import os
import sys

from eco_results import compare_components, components, net_digests, pairs, table, timing


def figures(args):
    directory = args.dir
    result = {}
    base_cells, eco_cells = components(args.base_def), components(args.eco_def)
    result["cells"] = compare_components(base_cells, eco_cells)
    result["cell_count"] = len(base_cells)

    base_nets, base_special = net_digests(args.base_def)
    eco_nets, eco_special = net_digests(args.eco_def)
    result["nets_rerouted"] = sorted(name for name in eco_nets if base_nets.get(name) != eco_nets[name])
    result["nets_removed"] = sorted(set(base_nets) - set(eco_nets))
    result["special_changed"] = base_special != eco_special

    result["spares"] = table(os.path.join(directory, "spares_used.txt"))
    result["registers"] = table(os.path.join(directory, "functions.txt"))
    result["trace"] = table(os.path.join(directory, "trace.txt"))
    result["xor"] = table(os.path.join(directory, "xor.txt"))
    result["wiring"] = pairs(os.path.join(directory, "wiring.txt"))
    endpoints = set(open(os.path.join(directory, "endpoints.txt")).read().split())
    result["endpoints"] = endpoints
    result["timing"] = timing(directory, endpoints)
    result["equivalence"] = open(os.path.join(directory, "equivalence.txt")).read().strip()

    times = {}
    times_dir = os.path.join(directory, "times")
    for name in os.listdir(times_dir):
        step, kind = os.path.splitext(name)
        times.setdefault(step, {})[kind] = float(open(os.path.join(times_dir, name)).read())
    result["times"] = {step: value[".end"] - value[".start"] for step, value in times.items()
                       if ".start" in value and ".end" in value and value[".end"] >= value[".start"]}
    return result


def verdicts(result, args):
    """One (target, passed, figure) for every target."""
    changed_layers = [line for line in result["xor"] if int(line[2])]
    allowed = set(args.layers.split())
    layers_ok = all(line[1] in allowed for line in changed_layers)
    cells = result["cells"]
    checks = [
        ("spares used", len(result["spares"]) <= args.max_spares,
         "%d, at most %d" % (len(result["spares"]), args.max_spares)),
        ("nets rerouted", len(result["nets_rerouted"]) <= args.max_nets,
         "%d, at most %d" % (len(result["nets_rerouted"]), args.max_nets)),
        ("cells added, removed, resized, moved", not any(cells.values()),
         ", ".join("%d %s" % (len(names), key.split("_")[1]) for key, names in cells.items())),
        ("nets removed", not result["nets_removed"], "%d" % len(result["nets_removed"])),
        ("supply wiring unchanged", not result["special_changed"],
         "changed" if result["special_changed"] else "unchanged"),
        ("layers changed", layers_ok and bool(changed_layers),
         " ".join(line[1] or line[0] for line in changed_layers) or "none"),
        ("wiring faults", result["wiring"].get("wiring_faults") == ["0"],
         " ".join(result["wiring"].get("wiring_faults", ["missing"]))),
        ("router violations", result["wiring"].get("drc_violations") == ["0"],
         " ".join(result["wiring"].get("drc_violations", ["missing"]))),
        ("equivalence with the patched RTL", result["equivalence"].startswith("equivalence PASS"),
         result["equivalence"].splitlines()[-1]),
    ]
    for run in result["timing"]:
        label = "%s %s %s" % (run["check"], run["corner"], run["mode"])
        checks.append(("%s worst slack" % label, run["eco_worst"] >= 0.0, "%.2f ps" % run["eco_worst"]))
        loss, name = run["worst_loss"]
        checks.append(("%s loss off the changed paths" % label, loss <= args.max_loss_ps and not run["missing"],
                       "%.2f ps at %s%s" % (loss, name, ", %d endpoints missing" % len(run["missing"])
                                            if run["missing"] else "")))
    return checks


def write_report(result, checks, path):
    lines = ["ECO report", "==========", ""]

    lines += ["Changed registers and their new functions (truth table over the leaves, leaf 0 lowest):", ""]
    for fields in result["registers"]:
        leaves = ", ".join(fields[3::2])
        lines.append("  %-42s %s over %s" % (fields[0], fields[1], leaves))
    lines += ["", "Data pins that take the new logic, with their old nets:", ""]
    for fields in result["trace"]:
        if fields[0] == "register":
            lines.append("  %-42s %-12s from %s" % (fields[1], fields[2], fields[3]))
    lines += ["", "Inputs of the new logic:", ""]
    for fields in result["trace"]:
        if fields[0] == "source":
            lines.append("  %-20s read from %s%s" % (fields[2], fields[3], " inverted" if fields[4] == "1" else ""))
    unloaded = [fields for fields in result["trace"] if fields[0] == "unloaded"]
    lines += ["", "Buffers left in place without a load (%d):" % len(unloaded), ""]
    for fields in unloaded:
        lines.append("  %-20s %-22s output %s" % (fields[1], fields[2], fields[3]))

    lines += ["", "Spares used (%d):" % len(result["spares"]), "",
              "  %-22s %-22s %18s %9s  %s" % ("Instance", "Cell", "Place (um)", "Reach", "Function and pins")]
    for name, cell, x, y, reach, function, pins in result["spares"]:
        lines.append("  %-22s %-22s %8s %9s %6s um  %s; %s" % (name, cell, x, y, reach, function, pins))

    lines += ["", "Nets rerouted (%d): %s" % (len(result["nets_rerouted"]), " ".join(result["nets_rerouted"]))]
    changed_layers = [line for line in result["xor"] if int(line[2])]
    lines += ["", "GDS layers that differ from the base (%d of %d compared):" % (len(changed_layers), len(result["xor"])), ""]
    for layer, name, count in changed_layers:
        lines.append("  %-8s %-6s %6s areas" % (layer, name, count))

    lines += ["", "Timing, extracted, base against ECO (ps):", "",
              "  %-18s %9s %9s   %-40s" % ("Check", "base", "ECO", "changed endpoints, base to ECO")]
    for run in result["timing"]:
        changed = sorted(run["changed"].items(), key=lambda item: item[1][1])[:3]
        text = "; ".join("%s %s to %.1f" % (name, "%.1f" % base if base is not None else "new", eco)
                         for name, (base, eco) in changed)
        lines.append("  %-18s %9.2f %9.2f   %s" % ("%s %s %s" % (run["check"], run["corner"], run["mode"]),
                                                   run["base_worst"], run["eco_worst"], text))
    lines += ["", "Equivalence: %s" % result["equivalence"].splitlines()[-1]]
    lines += ["", "Run time (s): " + ", ".join("%s %.0f" % (step, seconds) for step, seconds in
                                              sorted(result["times"].items(), key=lambda item: item[0]))
              + "; total %.0f" % sum(result["times"].values())]

    lines += ["", "Targets:", ""]
    for target, passed, figure in checks:
        lines.append("  %-4s %-46s %s" % ("PASS" if passed else "FAIL", target, figure))
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--report")
    parser.add_argument("--max-spares", type=int, required=True)
    parser.add_argument("--max-nets", type=int, required=True)
    parser.add_argument("--max-loss-ps", type=float, required=True)
    parser.add_argument("--layers", required=True)
    args = parser.parse_args()
    try:
        result = figures(args)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print("ECO CHECK FAIL: a result could not be read: %s" % error)
        sys.exit(1)
    checks = verdicts(result, args)
    if args.report:
        write_report(result, checks, args.report)
        return
    for target, passed, figure in checks:
        print("%s %s: %s" % ("PASS" if passed else "FAIL", target, figure))
    failed = [target for target, passed, _ in checks if not passed]
    print("ECO CHECK %s" % ("FAIL: " + ", ".join(failed) if failed else "PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
