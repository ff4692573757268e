#!/usr/bin/env python3
# ============================================================================
# unit_gates.py  Verdict on the runs with unit gates forced open
# ============================================================================
import argparse
import math
import re


def read(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        print(f"{path}: {error}")
        return None


def gates(text, kind):
    return re.findall(rf"^UNITGATE {kind} (\S+)$", text or "", re.MULTILINE)


def first_difference(designed_path, open_path):
    """Lines of the first cycle that differs, or None when the traces agree."""
    try:
        with open(designed_path) as designed, open(open_path) as opened:
            cycle = 0
            for designed_line, open_line in zip(designed, opened):
                if designed_line != open_line:
                    return cycle, designed_line.strip(), open_line.strip()
                cycle += 1
            designed_rest = designed.readline().strip()
            open_rest = opened.readline().strip()
            if designed_rest or open_rest:
                return cycle, designed_rest or "end of trace", open_rest or "end of trace"
            if cycle == 0:
                return None, "empty trace", "empty trace"
    except OSError as error:
        return None, str(error), ""
    return None


def open_share(text, gate, start_ns):
    """Open edges and edges of one gate from the first edge at start_ns."""
    changes = [(int(edge), float(time), int(state)) for edge, time, state in
               re.findall(rf"^UNITGATE open {re.escape(gate)} (\d+) (\S+) (\d)$", text, re.MULTILINE)]
    end = re.search(rf"^UNITGATE end {re.escape(gate)} (\d+) (\S+) (\d+)$", text, re.MULTILINE)
    if not changes or not end:
        return None
    last_edge, last_time = int(end.group(1)), float(end.group(2))
    first_edge, first_time = changes[0][0], changes[0][1]
    period = (last_time - first_time) / max(last_edge - first_edge, 1)
    start_edge = max(first_edge, first_edge + math.ceil((start_ns - first_time) / period - 1e-6))
    bounds = [edge for edge, _, _ in changes[1:]] + [last_edge + 1]
    opened = 0
    for (edge, _, state), bound in zip(changes, bounds):
        if state:
            opened += max(0, bound - max(edge, start_edge))
    return opened, last_edge - start_edge + 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--share", default="", help="runs whose open share is reported")
    parser.add_argument("--idle-run", default="idle", help="run in which every unit gate must stay closed")
    parser.add_argument("--idle-limit", type=float, required=True, help="largest open share there, in percent")
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()

    # Bench verdicts, gates and traces
    failed = []
    found_count = 0
    for run in args.runs:
        base = f"{args.folder}/{run}"
        designed = read(f"{base}.designed.log")
        opened = read(f"{base}.open.log")
        for name, text in (("designed", designed), ("open", opened)):
            if text is None or not re.search(r"^BENCH PASS$", text, re.MULTILINE):
                reason = re.findall(r"^BENCH FAIL.*", text or "", re.MULTILINE)
                print(f"run {run}: the {name} simulation did not pass ({reason[0] if reason else 'no verdict'})")
                failed.append((run, None))

        found = gates(designed, "found")
        forced = gates(opened, "forced")
        found_count = max(found_count, len(found))
        if not forced or sorted(forced) != sorted(found):
            print(f"run {run}: {len(found)} unit gates found, {len(forced)} forced")
            failed.append((run, None))

        # A forced gate must pass every edge
        for gate, edges, opened_edges in re.findall(r"^UNITGATE end (\S+) (\d+) \S+ (\d+)$", opened or "", re.MULTILINE):
            if gate in forced and edges != opened_edges:
                print(f"run {run}: {gate} forced, yet open at {opened_edges} of {edges} edges")
                failed.append((run, None))

        difference = first_difference(f"{base}.designed.trace", f"{base}.open.trace")
        if difference and difference[0] is None:
            print(f"run {run}: no traces to compare ({difference[1]})")
            failed.append((run, None))
        elif difference:
            cycle, designed_line, open_line = difference
            print(f"run {run}: traces differ at cycle {cycle}")
            print(f"   designed: {designed_line[:160]}")
            print(f"   open:     {open_line[:160]}")
            failed.append((run, cycle))
        else:
            print(f"run {run}: traces equal, {len(forced)} unit gates forced")

    # Open share in the designed runs
    # Taken from the start of the run's measured window, as the idle power
    # check records activity, or from the first edge without one.
    shared = [run for run in args.share.split(",") if run in args.runs] if found_count else []
    open_at_idle = []
    for run in shared:
        text = read(f"{args.folder}/{run}.designed.log") or ""
        start = re.search(rf"^FIGURE {run}_start_ns (\S+)$", text, re.MULTILINE)
        start_ns = float(start.group(1)) if start else 0.0
        print(f"\nOpen share of the unit gates, run {run}, from {start_ns:g} ns")
        print(f"{'Gate':<44} {'Open':>8} {'Edges':>8} {'Share':>8}")
        for gate in gates(text, "found"):
            share = open_share(text, gate, start_ns)
            if share is None:
                print(f"{gate:<44} {'none':>8}")
                continue
            opened, edges = share
            percent = 100.0 * opened / max(edges, 1)
            print(f"{gate:<44} {opened:>8} {edges:>8} {percent:>7.1f}%")
            if run == args.idle_run and percent > args.idle_limit:
                open_at_idle.append(gate)
        print()
    if found_count and args.idle_run not in shared:
        print(f"run {args.idle_run}: no open share, so the gates at idle are not judged")
        failed.append((args.idle_run, None))
    for gate in open_at_idle:
        print(f"run {args.idle_run}: {gate} open above {args.idle_limit:g}% of the edges")
        failed.append((args.idle_run, None))

    runs = len(args.runs)
    failing = sorted({run for run, _ in failed})
    cycles = [(run, cycle) for run, cycle in failed if cycle is not None]
    unpassed = sorted({run for run, cycle in failed if cycle is None})
    notes = [f"{runs} runs compared", f"{found_count} unit gates"]
    if found_count == 0:
        notes.append("no unit gate found")
    if open_at_idle:
        notes.append(f"{len(open_at_idle)} unit gates open at idle")
    if unpassed:
        notes.append(f"{len(unpassed)} runs without a pass, without every gate forced or with a gate open at idle")
    if cycles:
        notes.append(f"first difference in run {cycles[0][0]} at cycle {cycles[0][1]}")
    figure = len(failing) if found_count else "none"
    verdict = "PASS" if found_count and not failing else "FAIL"
    print(f"CHECK unit_gates {verdict} {figure} 0 ({', '.join(notes)})")


if __name__ == "__main__":
    main()
