#!/usr/bin/env python3
# ============================================================================
# scan_chains.py  Scan chain order read from the block netlist
# ============================================================================
import argparse
import hashlib
import os
import re
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ============================================================================
# Cells
# ============================================================================
# Cells outside these classes stop the run. Kit cells other than buffers,
# inverters and scan flops are functional loads, and are taken as such only
# while they have more than one input.
SCAN_FLOP = re.compile(r"SDFHx[1-4]_ASAP7_75t_(L|R|SL)$")
BUFFER    = re.compile(r"(BUFx\d+f?|HB[1-4]xp67)_ASAP7_75t_(L|R|SL)$")
INVERTER  = re.compile(r"(INVx\d+|INVxp\d+|CKINVDCx\d+)_ASAP7_75t_(L|R|SL)$")
KIT_CELL  = re.compile(r"[A-Z][A-Za-z0-9]*_ASAP7_75t_(L|R|SL)$")
MACRO     = re.compile(r"fakeram7?_\d+x\d+$")

KIT_OUTPUTS   = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
MACRO_OUTPUTS = {"rd_out"}


class NetlistError(Exception):
    pass


def role(cell):
    for name, pattern in (("flop", SCAN_FLOP), ("buffer", BUFFER), ("inverter", INVERTER),
                          ("logic", KIT_CELL), ("macro", MACRO)):
        if pattern.match(cell):
            return name
    return None


def is_output(cell_role, pin):
    return pin in (MACRO_OUTPUTS if cell_role == "macro" else KIT_OUTPUTS)


# ============================================================================
# Netlist reader
# ============================================================================
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{},;.:=\#])
""", re.VERBOSE | re.DOTALL)


def tokens(text, path):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: unparsed text {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            if kind == "escaped":
                kind, value = "name", value[1:]
            yield kind, value, line
        line += value.count("\n") if kind in ("space", "comment") else 0
        position = match.end()


class Netlist:
    """One flat module: ports, buses, instances and the pins on each net."""

    def __init__(self, path):
        self.path = path
        self.module = None
        self.inputs = set()
        self.outputs = set()
        self.buses = {}
        self.instances = {}
        self.aliases = {}
        self.ahead = None
        with open(path) as handle:
            self.stream = tokens(handle.read(), path)
            self.read()
        del self.stream

    # Token stream
    def next(self):
        if self.ahead is not None:
            self.token, self.ahead = self.ahead, None
            return self.token
        try:
            self.token = next(self.stream)
        except StopIteration:
            raise NetlistError(f"{self.path}: ends inside module {self.module}")
        return self.token

    def peek(self):
        if self.ahead is None:
            current = self.token
            self.ahead = self.next()
            self.token = current
        return self.ahead[1]

    def fail(self, what):
        kind, value, line = self.token
        raise NetlistError(f"{self.path}:{line}: {what}, found {value!r}")

    def expect(self, value):
        if self.next()[1] != value:
            self.fail(f"expected {value!r}")

    def name(self):
        if self.next()[0] != "name":
            self.fail("expected a name")
        return self.token[1]

    def number(self):
        if self.next()[0] != "number":
            self.fail("expected a number")
        return int(self.token[1])

    # Statements
    def read(self):
        if self.next()[1] != "module":
            self.fail("expected module")
        self.module = self.name()
        self.expect("(")
        while self.next()[1] != ")":
            if self.token[1] != "," and self.token[0] != "name":
                self.fail("expected a port name")
        self.expect(";")
        while True:
            kind, value, line = self.next()
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire"):
                self.declaration(value)
            elif value == "assign":
                self.assign()
            elif kind == "name":
                self.instance(value)
            else:
                self.fail("expected a declaration, assign or instance")
        for self.token in self.stream:
            self.fail("text after endmodule")

    def declaration(self, kind):
        bounds = None
        if self.peek() == "[":
            self.next()
            first = self.number()
            self.expect(":")
            bounds = (first, self.number())
            self.expect("]")
        while True:
            name = self.name()
            bits = [name] if bounds is None else [f"{name}[{index}]" for index in bit_range(*bounds)]
            if bounds is not None:
                self.buses[name] = bounds
            if kind in ("input", "inout"):
                self.inputs.update(bits)
            if kind in ("output", "inout"):
                self.outputs.update(bits)
            if self.next()[1] == ";":
                return
            if self.token[1] != ",":
                self.fail("expected ',' or ';'")

    def expression(self):
        """Bits of a connection as net names, None for a constant bit."""
        kind, value, line = self.next()
        if value == "{":
            bits = []
            while True:
                bits += self.expression()
                if self.next()[1] == "}":
                    return bits
                if self.token[1] != ",":
                    self.fail("expected ',' or '}'")
        if kind == "constant":
            return [None] * int(value.split("'")[0] or 1)
        if kind != "name":
            self.fail("expected a net, constant or concatenation")
        if self.peek() != "[":
            if value in self.buses:
                return [f"{value}[{index}]" for index in bit_range(*self.buses[value])]
            return [value]
        self.next()
        first = self.number()
        if self.next()[1] == "]":
            return [f"{value}[{first}]"]
        if self.token[1] != ":":
            self.fail("expected ']' or ':'")
        last = self.number()
        self.expect("]")
        return [f"{value}[{index}]" for index in bit_range(first, last)]

    def assign(self):
        target = self.expression()
        self.expect("=")
        source = self.expression()
        self.expect(";")
        if len(target) != len(source):
            self.fail("assign of unequal widths")
        for left, right in zip(target, source):
            if left is None:
                self.fail("assign to a constant")
            self.aliases[left] = right

    def instance(self, cell):
        if role(cell) is None:
            self.fail(f"statement or cell type {cell} is not known")
        name = self.name()
        if name in self.instances:
            self.fail(f"instance {name} given twice")
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            if pins:
                self.expect(",")
            self.expect(".")
            pin = self.name()
            if pin in pins:
                self.fail(f"pin {pin} of {name} connected twice")
            self.expect("(")
            pins[pin] = [] if self.peek() == ")" else self.expression()
            self.expect(")")
        self.next()
        self.expect(";")
        self.instances[name] = (cell, pins)

    # Connectivity
    def resolve(self, net):
        seen = set()
        while net is not None and net in self.aliases:
            if net in seen:
                raise NetlistError(f"{self.path}: assign loop through {net}")
            seen.add(net)
            net = self.aliases[net]
        return net

    def connect(self):
        """Pins on each net, as (instance, pin) pairs, split into drivers and loads."""
        self.drivers = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            cell_role = role(cell)
            for pin, bits in pins.items():
                for bit in bits:
                    if bit is None:
                        continue
                    net = self.resolve(bit)
                    if net is None:
                        continue
                    side = self.drivers if is_output(cell_role, pin) else self.loads
                    side.setdefault(net, []).append((name, pin))
        self.port_of = {}
        for port in self.inputs | self.outputs:
            net = self.resolve(port)
            if net is not None:
                self.port_of.setdefault(net, []).append(port)


def bit_range(first, last):
    step = -1 if first > last else 1
    return range(first, last + step, step)


# ============================================================================
# Tracing
# ============================================================================
def net_of(netlist, instance, pin):
    bits = netlist.instances[instance][1].get(pin, [])
    if len(bits) != 1 or bits[0] is None:
        return None
    return netlist.resolve(bits[0])


def scan_sinks(netlist, start, inversions):
    """Scan inputs and scan_out ports behind a net, through buffers and
    inverters, each as (kind, name, inversions, cells passed)."""
    found = []
    seen = set()
    stack = [(start, inversions, 0)]
    while stack:
        net, inverted, passed = stack.pop()
        if net in seen:
            raise NetlistError(f"the scan path loops through net {net}")
        seen.add(net)
        drivers = netlist.drivers.get(net, []) + [port for port in netlist.port_of.get(net, [])
                                                  if port in netlist.inputs]
        if len(drivers) != 1:
            raise NetlistError(f"net {net} on a scan path has {len(drivers)} drivers")
        for port in netlist.port_of.get(net, []):
            if port in netlist.outputs and port.startswith("scan_out["):
                found.append(("port", port, inverted, passed))
        for instance, pin in netlist.loads.get(net, []):
            cell, pins = netlist.instances[instance]
            cell_role = role(cell)
            if pin == "SI" and cell_role != "flop":
                raise NetlistError(f"cell type {cell} of {instance} has a scan input and is not known")
            if cell_role == "flop":
                if pin == "SI":
                    found.append(("flop", instance, inverted, passed))
            elif cell_role in ("buffer", "inverter"):
                output = net_of(netlist, instance, "Y")
                if pin != "A" or set(pins) - {"A", "Y"}:
                    raise NetlistError(f"{cell} {instance} has pins {sorted(pins)}, not A and Y")
                if output is not None:
                    stack.append((output, inverted + (cell_role == "inverter"), passed + 1))
            elif cell_role == "logic":
                inputs = [name for name, bits in pins.items() if bits and not is_output(cell_role, name)]
                if len(inputs) == 1:
                    raise NetlistError(f"one-input cell {cell} {instance} on a scan path is not known")
    return found


def trace(netlist, chains):
    """Every chain from scan_in to scan_out, as a list of (flop, inversions)
    with the inversions at scan_out and the cells passed on the links."""
    scan_in = sorted(port for port in netlist.inputs if port.startswith("scan_in["))
    scan_out = sorted(port for port in netlist.outputs if port.startswith("scan_out["))
    if len(scan_in) != chains or len(scan_out) != chains:
        raise NetlistError(f"{len(scan_in)} scan_in and {len(scan_out)} scan_out ports, not {chains} each")

    owner = {}
    result = []
    for index in range(chains):
        port = f"scan_in[{index}]"
        if port not in netlist.inputs:
            raise NetlistError(f"no port {port}")
        flops = []
        cells = 0
        sinks = scan_sinks(netlist, netlist.resolve(port), 0)
        while True:
            where = f"chain {index} after {len(flops)} flops" + (f" ({flops[-1][0]})" if flops else "")
            if not sinks:
                raise NetlistError(f"{where} reaches no scan input and no scan_out port")
            if len(sinks) > 1:
                names = ", ".join(f"{kind} {name}" for kind, name, _, _ in sinks[:4])
                raise NetlistError(f"{where} forks to {len(sinks)} scan sinks: {names}")
            kind, name, inversions, passed = sinks[0]
            cells += passed
            if kind == "port":
                if name != f"scan_out[{index}]":
                    raise NetlistError(f"{where} reaches {name}, not scan_out[{index}]")
                break
            if name in owner:
                raise NetlistError(f"{where} reaches {name}, which chain {owner[name]} holds already")
            owner[name] = index
            flops.append((name, inversions))
            output = net_of(netlist, name, "QN")
            if output is None:
                raise NetlistError(f"{where}: QN of {name} is open")
            sinks = scan_sinks(netlist, output, inversions + 1)
        result.append({"index": index, "scan_in": port, "scan_out": name, "flops": flops,
                       "inversions": inversions, "cells": cells})

    loose = sorted(name for name, (cell, pins) in netlist.instances.items()
                   if role(cell) == "flop" and name not in owner)
    if loose:
        raise NetlistError(f"{len(loose)} scan flops on no chain, among them {', '.join(loose[:3])}")
    return result


# ============================================================================
# Chain file
# ============================================================================
def polarity(inversions):
    return "inverted" if inversions % 2 else "true"


def shown(path):
    """A path inside the repository relative to it, others as given."""
    path = os.path.abspath(path)
    inside = os.path.relpath(path, REPOSITORY)
    return path if inside.startswith("..") else inside


def chain_file(chains, netlist, digest):
    flops = sum(len(chain["flops"]) for chain in chains)
    lengths = sorted(len(chain["flops"]) for chain in chains)
    lines = [
        "# " + "=" * 76,
        "# psw_scan_chains.txt  Scan chain order of the psw block",
        "# " + "=" * 76,
        f"# Written by {shown(__file__)} from {shown(netlist)}",
        f"# Netlist SHA-256 {digest}",
        f"# {len(chains)} chains of {lengths[0]} to {lengths[-1]} flops, {flops} scan flops",
        "#",
        "# A chain line gives the chain, its scan input and output ports, its",
        "# length in flops and its polarity at scan_out. Its flop lines follow,",
        "# from scan_in (position 1) to scan_out, each with the flop's polarity",
        "# and instance name.",
        "#",
        "# The value that a flop holds is the complement of its QN output. Its",
        "# polarity is true when that value equals the bit that entered at the",
        "# chain's scan_in, and inverted when it is the complement. The chain's",
        "# polarity compares the bit at scan_out with the bit that entered.",
        "# While scan_en is 1, a bit at scan_in at rising edge k of clk is held",
        "# by the flop at position p after edge k + p - 1, and it is at scan_out",
        "# after edge k + L - 1 of a chain of L flops, until the next edge.",
        "#",
        "# chain  <index>  <scan_in port>  <scan_out port>  <flops>  <polarity>",
        "# flop   <position>  <polarity>  <instance>",
    ]
    for chain in chains:
        lines.append(f"chain  {chain['index']:>2}  {chain['scan_in']:<12}  {chain['scan_out']:<13}  "
                     f"{len(chain['flops']):>5}  {polarity(chain['inversions'])}")
        for position, (name, inversions) in enumerate(chain["flops"], start=1):
            lines.append(f"flop   {position:>5}  {polarity(inversions):<8}  {name}")
    return "\n".join(lines) + "\n"


def write_atomic(path, text):
    temporary = f"{path}.{os.getpid()}.new"
    try:
        with open(temporary, "w") as handle:
            handle.write(text)
        os.replace(temporary, path)
    finally:
        if os.path.exists(temporary):
            os.remove(temporary)


def main():
    parser = argparse.ArgumentParser(description="Scan chain order of a flat netlist")
    parser.add_argument("netlist", help="flat Verilog netlist of the block")
    parser.add_argument("output", help="chain file to write")
    parser.add_argument("--chains", type=int, default=16, help="number of chains expected")
    args = parser.parse_args()

    # A failed run must leave no chain file, old or new
    if os.path.exists(args.output):
        os.remove(args.output)

    try:
        with open(args.netlist, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        netlist = Netlist(args.netlist)
        netlist.connect()
        chains = trace(netlist, args.chains)
    except (NetlistError, OSError) as error:
        sys.exit(f"scan_chains: {error}")

    write_atomic(args.output, chain_file(chains, args.netlist, digest))

    for chain in chains:
        print(f"chain {chain['index']:>2}  {len(chain['flops']):>5} flops  "
              f"{polarity(chain['inversions']):<8} at scan_out  {chain['cells']:>3} buffers and inverters")
    lengths = sorted(len(chain["flops"]) for chain in chains)
    print(f"Scan: {len(chains)} chains of {lengths[0]} to {lengths[-1]} flops written to {args.output}")


if __name__ == "__main__":
    main()
