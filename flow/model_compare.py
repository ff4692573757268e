#!/usr/bin/env python3
# ============================================================================
# model_compare.py  Liberty model arcs against flat port timing
# ============================================================================
import argparse
import re
import sys

LIMIT_PS = 2.0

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
    for pin in pins:
        capacitance = float(pin.attributes.get('capacitance', 0.0))
        for timing in pin.find('timing'):
            kind = timing.attributes.get('timing_type')
            tables = {group.kind: Table(group, templates) for group in timing.children}
            if kind in ('setup_rising', 'hold_rising'):
                arc = kind.split('_')[0]
                for edge in ('rise', 'fall'):
                    if edge + '_constraint' in tables:
                        arcs[(pin.name, '%s_%s' % (arc, edge))] = (tables[edge + '_constraint'], capacitance)
            elif kind == 'rising_edge':
                # The writer puts the early arcs in the groups with an sdf_cond.
                side = 'min' if 'sdf_cond' in timing.attributes else 'max'
                for edge in ('rise', 'fall'):
                    if 'cell_' + edge in tables:
                        arcs[(pin.name, 'c2o_%s_%s' % (side, edge))] = (tables['cell_' + edge], capacitance)
    return arcs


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
    flat = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ['port', 'arc', 'value_ps', 'pin', 'cell']:
            raise ValueError('%s: unexpected header %s' % (path, header))
        for line in handle:
            port, arc, value, pin, cell = line.rstrip('\n').split('\t')
            flat[(port, arc)] = (None if value == 'none' else float(value), pin, cell)
    return flat


def cause(port, arc, model, flat, arcs):
    value, pin, cell = flat[(port, arc)]
    if model is None:
        return 'arc only in flat timing'
    if value is None and cell == 'path_delay':
        return 'flat timing bounds the port by set_max_delay, which no Liberty arc holds; the model times it as a setup check'
    if value is None:
        return 'arc only in the model'
    if cell.startswith('fakeram'):
        return 'path at an SRAM (%s), typical-only view' % cell
    if arc.startswith('c2o'):
        unloaded = model_value(arcs[(port, arc)], 0.0)
        flat_unloaded = flat.get((port, arc + '_unloaded'), (None,))[0]
        flat_underated = flat.get((port, arc + '_underated'), (None,))[0]
        if flat_underated is not None and abs(unloaded - flat_underated) <= LIMIT_PS:
            return 'derates: the arc equals flat timing without OCV derates (%+.1f ps at no load)' % (unloaded - flat_underated)
        if flat_unloaded is not None and abs(unloaded - flat_unloaded) <= LIMIT_PS:
            return 'load: the arc agrees with flat timing at no load outside'
    return 'not found'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--corner', required=True)
    parser.add_argument('liberty')
    parser.add_argument('flat')
    options = parser.parse_args()

    with open(options.liberty) as handle:
        library = parse_liberty(handle.read()).find('library')[0]
    arcs = model_arcs(library)
    flat = read_flat(options.flat)
    if not arcs:
        raise ValueError('no port arcs in %s' % options.liberty)

    # ========================================================================
    # Table
    # ========================================================================
    keys = sorted({key for key in flat if not key[1].endswith(('_unloaded', '_underated'))} | set(arcs))
    rows = []
    for port, arc in keys:
        value, pin, cell = flat.get((port, arc), (None, '-', '-'))
        load = float(pin) if arc.startswith('c2o') and value is not None else 0.0
        model = model_value(arcs[(port, arc)], load) if (port, arc) in arcs else None
        if model is None and value is None:
            continue
        if (port, arc) not in flat:
            flat[(port, arc)] = (None, '-', '-')
        difference = None if model is None or value is None else model - value
        rows.append((port, arc, model, value, difference))

    show = lambda number: '-' if number is None else '%.2f' % number
    print('Liberty model against flat timing at %s, in ps' % options.corner)
    print('Model arcs at zero slew, outputs at the constraints\' load; difference is model less flat.')
    print()
    print('%-20s %-14s %10s %10s %10s' % ('port', 'arc', 'model', 'flat', 'difference'))
    for port, arc, model, value, difference in rows:
        print('%-20s %-14s %10s %10s %10s' % (port, arc, show(model), show(value), show(difference)))

    # ========================================================================
    # Differences
    # ========================================================================
    large = [row for row in rows if row[4] is None or abs(row[4]) > LIMIT_PS]
    print()
    print('Differences over %.0f ps: %d of %d arcs' % (LIMIT_PS, len(large), len(rows)))
    for port, arc, model, value, difference in large:
        print('%-20s %-14s %10s  %s' % (port, arc, show(difference), cause(port, arc, model, flat, arcs)))

    print()
    print('Largest difference by arc kind')
    for kind in ('setup', 'hold', 'c2o_max', 'c2o_min'):
        found = [row for row in rows if row[1].startswith(kind) and row[4] is not None]
        if not found:
            print('%-10s no arcs' % kind)
            continue
        worst = max(found, key=lambda row: abs(row[4]))
        print('%-10s %4d arcs, largest %+8.2f ps at %s %s' % (kind, len(found), worst[4], worst[0], worst[1]))

    sram = sorted({(port, arc) for (port, arc), (value, pin, cell) in flat.items() if cell.startswith('fakeram')})
    print()
    print('The SRAM macros have a typical-only timing view, so every arc whose path starts or ends at one')
    print('is an estimate at this corner. Such arcs here: %d.' % len(sram))


if __name__ == '__main__':
    try:
        main()
    except (OSError, ValueError, KeyError, IndexError) as error:
        print('model_compare: %s' % error, file=sys.stderr)
        sys.exit(1)
