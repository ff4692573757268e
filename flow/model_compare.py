#!/usr/bin/env python3
# ============================================================================
# model_compare.py  Liberty model arcs against flat port timing
# ============================================================================
import argparse
import re
import sys

LIMIT_PS = 1.0

# Arc kinds and the sign that makes a model arc safe for the top. A setup or
# hold constraint and a late delay are safe when at least flat timing, an
# early delay when at most.
DIRECTION = {'setup': +1, 'hold': +1, 'c2o_max': +1, 'c2o_min': -1, 'tree_max': +1, 'tree_min': -1}
DIRECTION_TEXT = {
    'setup':    'setup constraint, optimistic when smaller than flat',
    'hold':     'hold constraint, optimistic when smaller than flat',
    'c2o_max':  'late clock to output, optimistic when smaller than flat',
    'c2o_min':  'early clock to output, optimistic when larger than flat',
    'tree_max': 'latest clock arrival at a register, optimistic when smaller than flat',
    'tree_min': 'earliest clock arrival at a register, optimistic when larger than flat',
}

# Timing groups of the clock pin that are no port arcs
CLOCK_FIGURES = {
    'min_pulse_width': 'pulse width of the clock pin, checked by the top on its own clock',
    'minimum_period':  'internal register paths, signed off in flat timing of the block',
}

# Arcs on one side only that are allowed, by port and arc kind. Each applies
# only where flat timing reads the port as bounded by a path delay.
EXCEPTIONS = {
    ('rst_n', 'setup'): 'flat timing bounds rst_n by set_max_delay -ignore_clock_latency to the synchronizer, '
                        'which no Liberty arc holds; the model gives a setup arc against clk instead, '
                        'and the top bounds the reset at the instance pin',
}

# Port arcs that neither side has, each with its reason, by port, arc kinds
# and the modes in which the constraints leave them untimed. Any other arc
# that both sides lack fails, as does a reason that matches nothing.
UNTIMED = [
    (r'vertex_side\[([6-9]|1[0-5])\]', ('setup', 'hold'), ('func', 'shift'),
     'reserved sideband bits, ignored by the block (Hollandite-PSW Interface, section 3.1)'),
    (r'rst_n', ('hold',), ('func', 'shift'),
     'asynchronous reset, no hold check in the constraints'),
    (r'scan_en', ('setup', 'hold'), ('func',),
     'held at 0 by case analysis in the func mode'),
]

FLAT_ARC = re.compile(r'^(setup|hold)_(rise|fall)$|^c2o_(max|min)_(rise|fall)(_unloaded|_underated)?$'
                      r'|^tree_(max|min)_(rise|fall)(_underated)?$')
DIAGNOSTIC = ('_unloaded', '_underated')
NUMBER = re.compile(r'^-?\d+(\.\d+)?$')

TOKEN = re.compile(r'''
    (?P<comment>/\*.*?\*/)
  | (?P<group>(?P<gtype>\w+)\s*\((?P<gname>[^)]*)\)\s*\{)
  | (?P<complex>(?P<ctype>\w+)\s*\((?P<cvalue>(?:[^;])*?)\)\s*;)
  | (?P<simple>(?P<aname>\w+)\s*:\s*(?P<avalue>[^;]*);)
  | (?P<close>\})
  | (?P<space>\s+|\\\n)
''', re.S | re.X)


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name.strip().strip('"')
        self.attributes = {}
        self.complex = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse_liberty(text):
    root = Group('file', '')
    stack = [root]
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError('cannot parse Liberty at offset %d: %r' % (position, text[position:position + 60]))
        position = match.end()
        if match.group('group'):
            group = Group(match.group('gtype'), match.group('gname'))
            stack[-1].children.append(group)
            stack.append(group)
        elif match.group('complex'):
            stack[-1].complex[match.group('ctype')] = match.group('cvalue')
        elif match.group('simple'):
            stack[-1].attributes[match.group('aname')] = match.group('avalue').strip().strip('"')
        elif match.group('close'):
            stack.pop()
            if not stack:
                raise ValueError('unbalanced braces in Liberty')
    if len(stack) != 1:
        raise ValueError('Liberty ends inside a group')
    return root


def numbers(value):
    rows = re.findall(r'"([^"]*)"', value)
    return [[float(item) for item in row.split(',')] for row in rows]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    low, high = axis[index], axis[index + 1]
    share = (point - low) / (high - low)
    return values[index] + share * (values[index + 1] - values[index])


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.name, Group('lu_table_template', group.name))
        self.variables = [template.attributes.get('variable_%d' % number) for number in (1, 2)]
        self.indices = []
        for number in (1, 2):
            key = 'index_%d' % number
            source = group.complex.get(key, template.complex.get(key))
            if source is not None:
                self.indices.append(numbers(source)[0])
        self.values = numbers(group.complex['values'])

    def lookup(self, point):
        """point maps each variable name to its value"""
        if not self.indices:
            return self.values[0][0]
        first = point[self.variables[0]]
        if len(self.indices) == 1:
            return interpolate(self.indices[0], self.values[0], first)
        second = point[self.variables[1]]
        column = [interpolate(self.indices[1], row, second) for row in self.values]
        return interpolate(self.indices[0], column, first)


def model_arcs(library):
    """Port arcs by (port, arc), and the clock pin figures that are not compared"""
    templates = {group.name: group for group in library.find('lu_table_template')}
    cells = library.find('cell')
    if len(cells) != 1:
        raise ValueError('expected one cell in the model, found %d' % len(cells))
    pins = []
    for child in cells[0].children:
        if child.kind == 'pin':
            pins.append(child)
        elif child.kind == 'bus':
            pins.extend(child.find('pin'))
    arcs = {}
    figures = []

    def add(key, table, capacitance):
        if key in arcs:
            raise ValueError('%s %s appears twice in the model' % key)
        arcs[key] = (table, capacitance)

    for pin in pins:
        capacitance = float(pin.attributes.get('capacitance', 0.0))
        for timing in pin.find('timing'):
            kind = timing.attributes.get('timing_type')
            if timing.attributes.get('related_pin') not in (None, 'clk'):
                raise ValueError('%s: arc related to %s' % (pin.name, timing.attributes.get('related_pin')))
            tables = {group.kind: Table(group, templates) for group in timing.children}
            if kind in CLOCK_FIGURES:
                figures.append((pin.name, kind))
            elif kind in ('setup_rising', 'hold_rising'):
                arc = kind.split('_')[0]
                for edge in ('rise', 'fall'):
                    if edge + '_constraint' in tables:
                        add((pin.name, '%s_%s' % (arc, edge)), tables[edge + '_constraint'], capacitance)
            elif kind == 'rising_edge':
                # The writer puts the early arcs in the groups with an sdf_cond.
                side = 'min' if 'sdf_cond' in timing.attributes else 'max'
                for edge in ('rise', 'fall'):
                    if 'cell_' + edge in tables:
                        add((pin.name, 'c2o_%s_%s' % (side, edge)), tables['cell_' + edge], capacitance)
            elif kind in ('min_clock_tree_path', 'max_clock_tree_path'):
                for edge in ('rise', 'fall'):
                    if 'cell_' + edge in tables:
                        add((pin.name, 'tree_%s_%s' % (kind[:3], edge)), tables['cell_' + edge], capacitance)
            else:
                raise ValueError('%s: arc of kind %s, which the comparison does not read' % (pin.name, kind))
    return arcs, figures


def model_value(entry, load):
    """Constraint arcs at zero slew on both pins, delay arcs at zero clock slew and the given load outside"""
    table, capacitance = entry
    return table.lookup({
        'related_pin_transition': 0.0,
        'constrained_pin_transition': 0.0,
        'input_net_transition': 0.0,
        'total_output_net_capacitance': capacitance + load,
    })


def read_flat(path):
    """Flat port timing by (port, arc), and the lines that could not be read"""
    flat = {}
    unread = []
    with open(path) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header != ['port', 'arc', 'value_ps', 'pin', 'cell']:
            raise ValueError('%s: unexpected header %s' % (path, header))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 5 or not FLAT_ARC.match(fields[1]) \
                    or not (fields[2] == 'none' or NUMBER.match(fields[2])) or (fields[0], fields[1]) in flat:
                unread.append('%s line %d: %s' % (path, number, line.rstrip('\n')))
                continue
            port, arc, value, pin, cell = fields
            flat[(port, arc)] = (None if value == 'none' else float(value), pin, cell)
    if not flat:
        raise ValueError('%s: no port timing' % path)
    return flat, unread


def arc_kind(arc):
    return arc.rsplit('_', 1)[0]


def untimed_reason(port, kind, mode):
    for pattern, kinds, modes, reason in UNTIMED:
        if re.fullmatch(pattern, port) and kind in kinds and mode in modes:
            return reason
    return None


def cause(port, arc, model, flat, arcs):
    """Likely reason for an optimistic arc, from flat timing's diagnostic rows"""
    value, pin, cell = flat[(port, arc)]
    if cell.startswith('fakeram'):
        return 'path at an SRAM (%s), whose derate is twice the design-wide one' % cell
    if arc.startswith(('c2o', 'tree')):
        unloaded = model_value(arcs[(port, arc)], 0.0)
        underated = flat.get((port, arc + '_underated'), (None,))[0]
        if underated is not None and abs(unloaded - underated) <= LIMIT_PS:
            return 'no OCV: equals flat timing without derates (%+.2f ps at no load)' % (unloaded - underated)
    return '-'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--name', required=True, help='model name in the report')
    parser.add_argument('--mode', required=True, choices=('func', 'shift'), help='mode of the constraints')
    parser.add_argument('liberty')
    parser.add_argument('flat')
    options = parser.parse_args()

    try:
        with open(options.liberty) as handle:
            libraries = parse_liberty(handle.read()).find('library')
        if len(libraries) != 1:
            raise ValueError('%s: expected one library, found %d' % (options.liberty, len(libraries)))
        arcs, figures = model_arcs(libraries[0])
        if not arcs:
            raise ValueError('no port arcs in %s' % options.liberty)
        flat, unread = read_flat(options.flat)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print('CHECK model_compare %s FAIL cannot read: %s' % (options.name, error))
        return 1

    # ========================================================================
    # Pairs
    # ========================================================================
    keys = sorted({key for key in flat if not key[1].endswith(DIAGNOSTIC)} | set(arcs))
    rows = []
    one_sided = []
    excepted = []
    used = set()
    absent = []
    untimed = []
    for port, arc in keys:
        value, pin, cell = flat.get((port, arc), (None, '-', '-'))
        model = None
        if (port, arc) in arcs:
            load = float(pin) if arc.startswith('c2o') and value is not None else 0.0
            model = model_value(arcs[(port, arc)], load)
        if model is None and value is None:
            reason = untimed_reason(port, arc_kind(arc), options.mode)
            if reason is None:
                absent.append((port, arc))
            else:
                untimed.append((port, arc, reason))
            continue
        if model is None or value is None:
            side = 'model' if value is None else 'flat timing'
            reason = EXCEPTIONS.get((port, arc_kind(arc)))
            if reason and value is None and model is not None and cell == 'path_delay':
                used.add((port, arc_kind(arc)))
                excepted.append((port, arc, side, reason))
            else:
                one_sided.append((port, arc, side, cell))
            continue
        margin = DIRECTION[arc_kind(arc)] * (model - value)
        rows.append((port, arc, model, value, model - value, margin))

    unused = sorted(set(EXCEPTIONS) - used)
    unmatched = [entry for entry in UNTIMED if options.mode in entry[2]
                 and not any(reason == entry[3] for port, arc, reason in untimed)]
    optimistic = [row for row in rows if row[5] < -LIMIT_PS]
    failed = bool(optimistic or one_sided or unread or unused or absent or unmatched)

    # ========================================================================
    # Report
    # ========================================================================
    show = lambda number: '-' if number is None else '%.2f' % number
    print('Liberty model %s against flat timing of the routed block, in ps' % options.name)
    print('Model:       %s' % options.liberty)
    print('Flat timing: %s' % options.flat)
    print('Model arcs are read at zero slew and outputs at the constraints\' load. The difference is')
    print('model less flat, and the margin is positive where the model is pessimistic for the top:')
    for kind, text in DIRECTION_TEXT.items():
        print('  %-8s %s' % (kind, text))
    print()
    print('%-20s %-14s %10s %10s %10s %10s' % ('port', 'arc', 'model', 'flat', 'difference', 'margin'))
    for port, arc, model, value, difference, margin in rows:
        print('%-20s %-14s %10s %10s %10s %10s' % (port, arc, show(model), show(value), show(difference), show(margin)))

    print()
    print('Optimistic by more than %.0f ps: %d of %d arcs' % (LIMIT_PS, len(optimistic), len(rows)))
    for port, arc, model, value, difference, margin in optimistic:
        print('%-20s %-14s %10s  %s' % (port, arc, show(margin), cause(port, arc, model, flat, arcs)))

    print()
    print('Arcs on one side only: %d failing, %d with a written reason' % (len(one_sided), len(excepted)))
    for port, arc, side, cell in one_sided:
        print('%-20s %-14s only in %s (%s)' % (port, arc, side, cell))
    for port, arc, side, reason in excepted:
        print('%-20s %-14s only in %s: %s' % (port, arc, side, reason))
    for port, kind in unused:
        print('%-20s %-14s reason given but no such arc on one side only' % (port, kind))

    print()
    print('Arcs on neither side: %d failing, %d with a written reason' % (len(absent), len(untimed)))
    for port, arc in absent:
        print('%-20s %-14s on neither side, no reason given' % (port, arc))
    for port, arc, reason in untimed:
        print('%-20s %-14s on neither side: %s' % (port, arc, reason))
    for pattern, kinds, modes, reason in unmatched:
        print('%-20s %-14s reason given but no such arc on neither side' % (pattern, '/'.join(kinds)))

    print()
    print('Unread lines: %d' % len(unread))
    for line in unread:
        print('  %s' % line)

    print()
    print('Clock pin figures, not compared: %d' % len(figures))
    for pin, kind in figures:
        print('%-20s %-20s %s' % (pin, kind, CLOCK_FIGURES[kind]))

    print()
    print('Least and largest margin by arc kind')
    print('%-8s %6s %9s  %-32s %9s  %s' % ('kind', 'arcs', 'least', 'at', 'largest', 'at'))
    for kind in DIRECTION:
        found = [row for row in rows if arc_kind(row[1]) == kind]
        if not found:
            print('%-8s %6d' % (kind, 0))
            continue
        low = min(found, key=lambda row: row[5])
        high = max(found, key=lambda row: row[5])
        print('%-8s %6d %+9.2f  %-32s %+9.2f  %s'
              % (kind, len(found), low[5], '%s %s' % low[:2], high[5], '%s %s' % high[:2]))

    sram = sorted({key for key, (value, pin, cell) in flat.items() if cell.startswith('fakeram')})
    print()
    print('Port arcs whose path starts or ends at an SRAM (typical-only view, estimates): %d' % len(sram))

    # ========================================================================
    # Summary
    # ========================================================================
    def describe(row):
        port, arc, model, value, difference, margin = row
        return '%s %s model %.2f flat %.2f difference %+.2f' % (port, arc, model, value, difference)

    print()
    if rows:
        low = min(rows, key=lambda row: row[5])
        high = max(rows, key=lambda row: row[5])
        worst = 'worst optimistic %s' % describe(low) if low[5] < 0 else 'worst optimistic none, least margin %s' % describe(low)
        extremes = '%s; worst pessimistic %s' % (worst, describe(high))
        print('WORST %s optimistic %s' % (options.name, describe(low) if low[5] < 0 else 'none'))
        print('WORST %s pessimistic %s' % (options.name, describe(high)))
    else:
        extremes = 'no arcs on both sides'
        failed = True
    print('CHECK model_compare %s %s %d of %d arcs optimistic over %.0f ps, %d one-sided, %d untimed, %d unread; %s'
          % (options.name, 'FAIL' if failed else 'PASS', len(optimistic), len(rows), LIMIT_PS,
             len(one_sided) + len(unused), len(absent) + len(unmatched), len(unread), extremes))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
