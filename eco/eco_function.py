#!/usr/bin/env python3
# ============================================================================
# eco_function.py  Next-state functions of the changed registers
# ============================================================================
"""Truth table of each changed register's data input in the patched netlist.

The fan-in cone of the data pin is walked back to ports and register
outputs, and simulated over every input combination. A register leaf
stands for the register's state, so a QN output reads as its complement.
"""
import sys

from eco_liberty import MAX_LEAVES, evaluate, read_cells, read_netlist


def cone(net, instances, drivers, cells, inputs, leaves, gates, seen):
    if net in seen:
        return
    seen.add(net)
    if net in inputs:
        leaves.append(("port", net))
        return
    if net not in drivers:
        sys.exit("eco_function: net %s has no driver" % net)
    name, pin = drivers[net]
    cell, pins = instances[name]
    if cell not in cells or (cells[cell]["outputs"].get(pin) is None and not cells[cell]["sequential"]):
        sys.exit("eco_function: %s (%s) has no function; only ports and registers may feed a change" % (name, cell))
    if cells[cell]["sequential"]:
        leaves.append(("register", name))
        return
    gates.append((net, cell, pins, pin))
    for input_pin in cells[cell]["inputs"]:
        cone(pins[input_pin], instances, drivers, cells, inputs, leaves, gates, seen)


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: eco_function.py PATCHED.v CHANGED.txt OUT.txt LIBERTY...")
    netlist_path, changed_path, out_path = sys.argv[1:4]
    cells = read_cells(sys.argv[4:])
    inputs, outputs, instances = read_netlist(netlist_path)

    drivers = {}
    for name, (cell, pins) in instances.items():
        outputs_of = cells.get(cell, {}).get("outputs", {})
        for pin, net in pins.items():
            if pin in outputs_of and net:
                drivers[net] = (name, pin)

    result = {}
    for register in open(changed_path).read().split():
        if register not in instances:
            sys.exit("eco_function: register %s is not in %s" % (register, netlist_path))
        cell, pins = instances[register]
        if not cells.get(cell, {}).get("sequential") or "D" not in pins:
            sys.exit("eco_function: %s (%s) is not a flop with a D pin" % (register, cell))
        leaves, gates = [], []
        cone(pins["D"], instances, drivers, cells, inputs, leaves, gates, set())
        leaves = sorted(set(leaves))
        if len(leaves) > MAX_LEAVES:
            sys.exit("eco_function: %s depends on %d signals, more than %d" % (register, len(leaves), MAX_LEAVES))

        # Simulation of the cone, one bit per input combination
        rows = 1 << len(leaves)
        full = (1 << rows) - 1
        masks = []
        for index in range(len(leaves)):
            masks.append(sum(1 << row for row in range(rows) if row >> index & 1))
        values = {}
        for (kind, name), mask in zip(leaves, masks):
            if kind == "port":
                values[name] = mask
            else:
                leaf_cell, leaf_pins = instances[name]
                for pin, net in leaf_pins.items():
                    if pin in cells[leaf_cell]["outputs"]:
                        values[net] = full & ~mask if pin.startswith("QN") else mask
        for net, gate_cell, gate_pins, pin in reversed(gates):
            local = {input_pin: values[gate_pins[input_pin]] for input_pin in cells[gate_cell]["inputs"]}
            values[net] = evaluate(cells[gate_cell]["outputs"][pin], local, full)
        table = values[pins["D"]]
        result[register] = {
            "leaves": [{"kind": kind, "name": name} for kind, name in leaves],
            "table": "".join(str(table >> row & 1) for row in range(rows)),
        }
        print("eco_function: %s = f(%s) table %s" % (register, ", ".join(name for _, name in leaves),
                                                     result[register]["table"]))

    # One register a line: name, table, then each leaf's kind and name, by tabs
    with open(out_path, "w") as out:
        for register, function in result.items():
            fields = [register, function["table"]]
            for leaf in function["leaves"]:
                fields += [leaf["kind"], leaf["name"]]
            out.write("\t".join(fields) + "\n")


if __name__ == "__main__":
    main()
