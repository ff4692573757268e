#!/usr/bin/env python3
# ============================================================================
# eco_points.py  Changed registers from the checker's report
# ============================================================================
"""List the registers whose next state differs between two netlists.

Reads the JSON report of a register-by-register equivalence run and
writes one register instance a line. Every compare point must have been
compared and every difference listed, or the list would be partial, so
anything else fails, as does a differing point that is not a register's
data input.
"""
import json
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: eco_points.py REPORT.json EXIT_CODE OUT.txt")
    report_path, exit_code, out_path = sys.argv[1], int(sys.argv[2]), sys.argv[3]
    try:
        report = json.load(open(report_path))
    except (OSError, ValueError) as error:
        sys.exit("eco_points: no report: %s" % error)

    if exit_code == 0:
        sys.exit("eco_points: the patched netlist is equivalent to the base, so there is no change")
    if exit_code != 1 or report.get("verdict") != "NOT-EQUIVALENT":
        sys.exit("eco_points: the comparison did not decide (exit %d, %s)" % (exit_code, report.get("why")))

    comparison = report["comparison"]
    diagnosis = report["diagnosis"]
    if comparison["compare_points_compared"] != comparison["compare_points_comparable"]:
        sys.exit("eco_points: %d of %d compare points compared" % (
            comparison["compare_points_compared"], comparison["compare_points_comparable"]))
    if comparison["differences_truncated"] or diagnosis["undecided"] or diagnosis["open"] or diagnosis["unmatched"]:
        sys.exit("eco_points: the list of differences is incomplete")
    for design in report["designs"]:
        if design["compare_points"]["one_sided"] or design["free_variables"]["one_sided"]:
            sys.exit("eco_points: %s has points that the other netlist lacks" % design["role"])

    registers = []
    for difference in comparison["differences"]:
        point = difference["candidate"]
        if difference["golden"] != point or not point.endswith(":data"):
            sys.exit("eco_points: %s is not the data input of a register kept by name" % point)
        registers.append(point[:-len(":data")])
    if len(registers) != comparison["differences_found"]:
        sys.exit("eco_points: %d differences found, %d listed" % (comparison["differences_found"], len(registers)))

    with open(out_path, "w") as out:
        for register in sorted(registers):
            out.write(register + "\n")
    print("eco_points: %d registers change" % len(registers))


if __name__ == "__main__":
    main()
