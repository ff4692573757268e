#!/usr/bin/env python3
# ============================================================================
# eco_map.py  New logic mapped onto the spare types
# ============================================================================
"""Build the new functions of all target nets and map them onto spare cells.

The library is cut down at run time to the cell types of the free spares.
The targets are written as balanced trees and mapped together at several
delay targets, once with the mapper's own restructuring and once on the
written structure. Every mapping is simulated against the truth tables.
A target that keeps a hold delay gets a spare buffer after its logic.
The mapping of least depth, then fewest gates, is kept, and each of its
gates takes the nearest free spare of its type, from the inputs on. Where a gate's spare lies beyond the reach limit, or where a
type is worth trying without, that type is left out and the logic mapped
again.
"""
import os
import re
import subprocess
import sys

from eco_liberty import evaluate, open_text, read_cells, read_netlist


def read_trace(path):
    targets, sources, spares, places, delayed = [], {}, [], {}, set()
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "delay":
            delayed.add(fields[1])
        elif fields[0] == "target":
            net, parity, table = fields[1:4]
            leaves = list(zip(fields[4::2], fields[5::2]))
            targets.append({"net": net, "parity": int(parity), "table": table, "leaves": leaves})
        elif fields[0] == "source":
            sources[(fields[1], fields[2])] = (fields[3], int(fields[4]))
        elif fields[0] == "spare":
            spares.append({"name": fields[1], "master": fields[2], "x": int(fields[3]), "y": int(fields[4])})
        elif fields[0] == "place":
            values = [float(value) for value in fields[2:6]]
            places[fields[1]] = {"driver": tuple(values[0:2]), "loads": tuple(values[2:4])}
    return targets, sources, spares, places, delayed


def cut_library(paths, keep, out_path):
    """Write one Liberty file with only the named cells of all the given ones.

    The mapper refuses a library of fewer than three kinds of cell, so the
    cells are gathered under the first file's header. The kit's files share
    their table templates.
    """
    header, groups = None, []
    for path in paths:
        text = open_text(path).read()
        starts = [match.start() for match in re.finditer(r"^\s*cell\s*\(", text, re.M)]
        if not starts:
            continue
        if header is None:
            header = text[:starts[0]]
        for index, start in enumerate(starts):
            end = starts[index + 1] if index + 1 < len(starts) else text.rindex("}")
            name = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)", text[start:]).group(1)
            if name in keep:
                groups.append(text[start:end])
    open(out_path, "w").write(header + "".join(groups) + "}\n")
    return len(groups)


def balanced(items, operator):
    """Items joined as a balanced tree, so that targets share their first pairs."""
    while len(items) > 1:
        items = ["(%s %s %s)" % (items[index], operator, items[index + 1]) if index + 1 < len(items)
                 else items[index] for index in range(0, len(items), 2)]
    return items[0]


def write_function(targets, signals, signal_nets, path, chosen=None):
    """The chosen targets' functions as sums of minterms over the signals."""
    chosen = range(len(targets)) if chosen is None else chosen
    ports = ["input s%d;" % index for index in range(len(signal_nets))]
    ports += ["output t%d;" % index for index in chosen]
    body = []
    for index, target in enumerate(targets):
        if index not in chosen:
            continue
        terms = []
        for row, bit in enumerate(target["table"]):
            if bit != "1":
                continue
            literals = []
            for position, leaf in enumerate(target["leaves"]):
                net, parity = signals[leaf]
                value = (row >> position & 1) ^ parity
                literals.append(("" if value else "~") + "s%d" % signal_nets.index(net))
            terms.append(balanced(literals or ["1'b1"], "&"))
        expression = balanced(terms or ["1'b0"], "|")
        if target["parity"]:
            expression = "~(%s)" % expression
        body.append("assign t%d = %s;" % (index, expression))
    names = ["s%d" % index for index in range(len(signal_nets))] + ["t%d" % index for index in chosen]
    with open(path, "w") as out:
        out.write("module eco_logic(%s);\n" % ", ".join(names))
        out.write("\n".join("  " + line for line in ports + body) + "\nendmodule\n")


def run_mapper(verilog, library, buffer, delay, keep, work_dir, tag):
    """Instances of one mapping, or None where the mapper failed."""
    mapped = os.path.join(work_dir, "mapped_%s.v" % tag)
    if keep:
        abc_script = os.path.join(work_dir, "map_%s.abc" % tag)
        open(abc_script, "w").write("strash; map%s\n" % (" -D %d" % delay if delay else ""))
        script = ["read_verilog %s" % verilog, "hierarchy -top eco_logic", "proc", "opt_clean", "techmap",
                  "opt_clean", "abc -script %s -liberty %s" % (abc_script, library)]
    else:
        script = ["read_verilog %s" % verilog, "synth -top eco_logic -flatten",
                  "abc %s-liberty %s" % ("-D %d " % delay if delay else "", library)]
    script.append("opt_clean -purge")
    if buffer:
        script.append("insbuf -buf %s A Y" % buffer)
    script += ["stat", "write_verilog -noattr -noexpr %s" % mapped]
    environment = dict(os.environ, TERM="xterm", TMPDIR="/tmp")
    with open(os.path.join(work_dir, "yosys_%s.log" % tag), "w") as log:
        status = subprocess.call(["yosys", "-p", "; ".join(script)], stdout=log, stderr=subprocess.STDOUT,
                                 env=environment, timeout=300)
    if status:
        return None
    if re.search(r"^\s*assign\b", open(mapped).read(), re.M):
        sys.exit("eco_map: the mapped logic holds a constant or a plain connection, see %s" % mapped)
    return read_netlist(mapped)[2]


def check_logic(instances, cells, targets, signals, signal_nets):
    """Gates in order from the inputs on, and the depth, after simulation over every input.

    A mapping that differs from the tables gives None and the reason.
    """
    rows = 1 << len(signal_nets)
    full = (1 << rows) - 1
    values, depth = {}, {}
    for index in range(len(signal_nets)):
        values["s%d" % index] = sum(1 << row for row in range(rows) if row >> index & 1)
        depth["s%d" % index] = 0
    order = []
    pending = dict(instances)
    while pending:
        ready = [name for name, (cell, pins) in pending.items()
                 if all(pins[pin] in values for pin in cells[cell]["inputs"])]
        if not ready:
            sys.exit("eco_map: the mapped logic has a loop or an undriven input")
        for name in sorted(ready):
            cell, pins = pending.pop(name)
            level = 1 + max(depth[pins[pin]] for pin in cells[cell]["inputs"])
            for pin, function in cells[cell]["outputs"].items():
                local = {input_pin: values[pins[input_pin]] for input_pin in cells[cell]["inputs"]}
                values[pins[pin]] = evaluate(function, local, full)
                depth[pins[pin]] = level
            order.append(name)
    for index, target in enumerate(targets):
        expected = 0
        for row in range(rows):
            leaves = 0
            for position, leaf in enumerate(target["leaves"]):
                net, parity = signals[leaf]
                leaves |= ((row >> signal_nets.index(net) & 1) ^ parity) << position
            expected |= (int(target["table"][leaves]) ^ target["parity"]) << row
        if values.get("t%d" % index) != expected:
            return None, "the mapped logic of %s differs from its function" % target["net"]
    return order, max(depth["t%d" % index] for index in range(len(targets)))


# Delay targets in ps, where 0 maps for area
DELAY_TARGETS = (0, 10, 50, 200)


def map_logic(types, libraries, cells, work_dir, targets, signals, signal_nets):
    """Mappings of the targets onto the given types, as (depth, gates), each gate (cell, {pin: net})."""
    library = os.path.join(work_dir, "spares.lib")
    if cut_library(libraries, set(types), library) != len(types):
        sys.exit("eco_map: not every spare type is in the libraries")
    buffer = next((name for name in types if name.startswith("BUF")), None)
    verilog = os.path.join(work_dir, "eco_logic.v")
    write_function(targets, signals, signal_nets, verilog)
    mappings = []
    for delay in DELAY_TARGETS:
        for keep in (False, True):
            tag = "%s_%d" % ("kept" if keep else "restructured", delay)
            instances = run_mapper(verilog, library, buffer, delay, keep, work_dir, tag)
            if instances is not None:
                mappings.append((tag, instances))

    # Layout names: signals, targets, and new nets between gates
    result = []
    for tag, instances in mappings:
        order, depth = check_logic(instances, cells, targets, signals, signal_nets)
        if order is None:
            print("eco_map: mapping %s onto %d types dropped, %s" % (tag, len(types), depth))
            continue
        names = {"s%d" % index: net for index, net in enumerate(signal_nets)}
        names.update({"t%d" % index: target["net"] for index, target in enumerate(targets)})
        gates = []
        for name in order:
            cell, pins = instances[name]
            for net in pins.values():
                if net not in names:
                    names[net] = "eco_net_%d" % sum(1 for value in names.values() if value.startswith("eco_net_"))
            gates.append((cell, {pin: names[net] for pin, net in pins.items()}))
        result.append((depth, gates))
    return result


def add_delays(gates, delayed, delay_cell, cells, targets):
    """A delay cell between the logic and each target net that keeps a hold delay.

    The targets of most leaves come first, so that their delay cells, which
    take the nearest spares, cost the deeper logic the least wire.
    """
    if not delayed:
        return gates
    leaves = {target["net"]: len(target["leaves"]) for target in targets}
    order = sorted(delayed, key=lambda net: (-leaves.get(net, 0), net))
    taken = {net for _, pins in gates for net in pins.values()}
    renamed = {}
    for net in order:
        index = 0
        while "eco_net_%d" % index in taken or "eco_net_%d" % index in renamed.values():
            index += 1
        renamed[net] = "eco_net_%d" % index
    result = []
    for cell, pins in gates:
        result.append((cell, {pin: renamed[net] if pin in cells[cell]["outputs"] and net in renamed else net
                              for pin, net in pins.items()}))
    (input_pin,) = cells[delay_cell]["inputs"]
    (output_pin,) = cells[delay_cell]["outputs"]
    for net in order:
        result.append((delay_cell, {input_pin: renamed[net], output_pin: net}))
    return result


def place_gates(gates, cells, spares, places, targets):
    """Nearest free spare of each gate's type to the mean place of what it connects."""
    target_nets = {target["net"] for target in targets}
    driven = {}
    used = set()
    result = []
    for cell, pins in gates:
        points = []
        for pin, net in pins.items():
            if pin in cells[cell]["outputs"]:
                if net in target_nets:
                    points.append(places[net]["loads"])
            elif net in driven:
                points.append(driven[net])
            else:
                points.append(places[net]["driver"])
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        free = [spare for spare in spares if spare["master"] == cell and spare["name"] not in used]
        if not free:
            return None
        spare = min(free, key=lambda item: (abs(item["x"] - x) + abs(item["y"] - y), item["name"]))
        used.add(spare["name"])
        for pin, net in pins.items():
            if pin in cells[cell]["outputs"]:
                driven[net] = (spare["x"], spare["y"])
        result.append((cell, pins, spare, abs(spare["x"] - x) + abs(spare["y"] - y)))
    return result


def main():
    if len(sys.argv) < 6:
        sys.exit("usage: eco_map.py TRACE.txt WORK_DIR GATES.txt REACH_UM LIBERTY...")
    trace_path, work_dir, gates_path = sys.argv[1:4]
    reach_limit = float(sys.argv[4]) * 1000
    libraries = sys.argv[5:]
    targets, sources, spares, places, delayed = read_trace(trace_path)
    cells = read_cells(libraries)
    os.makedirs(work_dir, exist_ok=True)

    # Spare types that can compute: combinational, with inputs. The delay
    # cells serve hold alone. A kept hold delay takes the group's buffer,
    # which gives at FF about the 10 ps of the flow's hold margin and costs
    # setup at SS half of what a delay cell does, or else a delay cell.
    types = sorted({spare["master"] for spare in spares
                    if spare["master"] in cells and not cells[spare["master"]]["sequential"]
                    and cells[spare["master"]]["inputs"] and cells[spare["master"]]["outputs"]
                    and not spare["master"].startswith("HB")})
    if not types:
        sys.exit("eco_map: no free spare of a logic type")
    delay_cells = sorted({spare["master"] for spare in spares if spare["master"].startswith("BUF")}) + \
        sorted({spare["master"] for spare in spares if spare["master"].startswith("HB")})
    if delayed and not delay_cells:
        sys.exit("eco_map: %s keeps a hold delay, and no spare buffer or delay cell is free" % " ".join(sorted(delayed)))
    delay_cell = delay_cells[0] if delay_cells else None

    signals = dict(sorted(sources.items()))
    signal_nets = sorted({net for net, _ in signals.values()})

    # Mapping and placing. The kept mapping is the one within reach of least
    # depth, then fewest gates, then nearest spares. A type whose spare lies
    # beyond reach is left out and the logic mapped again, and so is, once,
    # each type that the best mapping so far uses.
    best = None
    tried = set()
    queue = [frozenset()]
    while queue and len(tried) < 6:
        left_out = queue.pop(0)
        kept_types = [name for name in types if name not in left_out]
        if left_out in tried or not kept_types:
            continue
        tried.add(left_out)
        own, far = None, set()
        for depth, gates in map_logic(kept_types, libraries, cells, work_dir, targets, signals, signal_nets):
            gates = add_delays(gates, delayed, delay_cell, cells, targets)
            placed = place_gates(gates, cells, spares, places, targets)
            if not placed:
                continue
            reach = max(item[3] for item in placed)
            if reach > reach_limit:
                score = (True, reach, depth, len(placed))
            else:
                score = (False, depth, len(placed), reach)
            far |= {item[0] for item in placed if item[3] > reach_limit}
            if own is None or score < own[0]:
                own = (score, placed)
        if own is None:
            print("eco_map: without %s, no mapping placed" % " ".join(sorted(left_out)))
            continue
        depth, gates = own[0][1:3] if not own[0][0] else own[0][2:4]
        print("eco_map: without %s, %d levels, %d gates, farthest spare %.2f um"
              % (" ".join(sorted(left_out)) or "any type left out", depth, gates,
                 max(item[3] for item in own[1]) / 1000))
        if far - left_out:
            queue.append(left_out | far)
        if best is None or own[0] < best[0]:
            best = own
            queue += [left_out | {cell} for cell in sorted({item[0] for item in own[1]})]
    if best is None:
        sys.exit("eco_map: the logic could not be mapped onto the free spares, see %s" % work_dir)
    placed = best[1]

    with open(gates_path, "w") as out:
        for cell, pins, spare, reach in placed:
            ordered = cells[cell]["inputs"] + list(cells[cell]["outputs"])
            function = "; ".join("%s = %s" % (pin, text) for pin, text in cells[cell]["outputs"].items())
            out.write("\t".join(["gate", cell, spare["name"], "%.3f" % (reach / 1000)]
                                + ["%s=%s" % (pin, pins[pin]) for pin in ordered] + [function]) + "\n")
    print("eco_map: %d gates in %d levels for %d targets over %d signals, farthest spare %.2f um from its pins"
          % (len(placed), best[0][2 if best[0][0] else 1], len(targets), len(signal_nets), max(item[3] for item in placed) / 1000))


if __name__ == "__main__":
    main()
