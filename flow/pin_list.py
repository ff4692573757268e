#!/usr/bin/env python3
# ============================================================================
# pin_list.py  Die and pin shapes of a DEF layout
# ============================================================================
import argparse
import hashlib
import os
import sys
from decimal import Decimal

RULE = '# ' + '=' * 76
ROW = '%-3s %-18s %-6s %-5s %s  %s'
SHOWN = 10

# DEF orientation of a pin port applied to a point relative to its origin
ORIENT = {
    'N':  lambda x, y: (x, y),
    'W':  lambda x, y: (-y, x),
    'S':  lambda x, y: (-x, -y),
    'E':  lambda x, y: (y, -x),
    'FN': lambda x, y: (-x, y),
    'FW': lambda x, y: (y, x),
    'FS': lambda x, y: (x, -y),
    'FE': lambda x, y: (-y, -x),
}


class Unread(Exception):
    pass


# ============================================================================
# DEF reader
# ============================================================================
def statements(handle, path, stop):
    """Statements of the DEF as (line number, tokens), up to the line stop"""
    tokens = []
    start = 0
    for line_number, line in enumerate(handle, 1):
        stripped = line.strip()
        if stripped.startswith('#'):
            continue
        if stripped == stop:
            yield line_number, [stop]
            return
        if stripped.startswith('END ') and not tokens:
            yield line_number, stripped.split()
            continue
        for token in line.split():
            if not tokens:
                start = line_number
            if token == ';':
                yield start, tokens
                tokens = []
            else:
                tokens.append(token)
    raise Unread('%s: no line %r' % (path, stop))


def number(token, where):
    try:
        return int(token)
    except ValueError:
        raise Unread('%s: cannot read %r as a coordinate' % (where, token))


def point(tokens, index, where):
    if tokens[index:index + 1] != ['('] or tokens[index + 3:index + 4] != [')']:
        raise Unread('%s: cannot read a point at %r' % (where, ' '.join(tokens[index:index + 4])))
    return number(tokens[index + 1], where), number(tokens[index + 2], where)


def read_pin(tokens, where):
    """Name, direction and the ports of one PINS statement"""
    name = tokens[1]
    direction = '-'
    ports = []
    shapes = []
    index = 2
    while index < len(tokens):
        if tokens[index] != '+':
            raise Unread('%s: cannot read %r in pin %s' % (where, tokens[index], name))
        keyword = tokens[index + 1] if index + 1 < len(tokens) else ''
        if keyword in ('NET', 'USE'):
            index += 3
        elif keyword == 'SPECIAL':
            index += 2
        elif keyword == 'DIRECTION':
            direction = tokens[index + 2]
            index += 3
        elif keyword == 'PORT':
            if shapes:
                raise Unread('%s: pin %s has shapes without a placement' % (where, name))
            index += 2
        elif keyword == 'LAYER':
            layer = tokens[index + 2]
            index += 3
            if tokens[index:index + 1] == ['MASK']:
                index += 2
            lower = point(tokens, index, where)
            upper = point(tokens, index + 4, where)
            shapes.append((layer, lower, upper))
            index += 8
        elif keyword in ('FIXED', 'PLACED', 'COVER'):
            origin = point(tokens, index + 2, where)
            orient = tokens[index + 6] if index + 6 < len(tokens) else ''
            if orient not in ORIENT or not shapes:
                raise Unread('%s: cannot read the placement of pin %s' % (where, name))
            ports.append((origin, orient, shapes))
            shapes = []
            index += 7
        else:
            raise Unread('%s: cannot read %r in pin %s' % (where, keyword, name))
    if shapes or not ports:
        raise Unread('%s: pin %s has shapes without a placement' % (where, name))
    return name, direction, ports


def read_def(path):
    """Database units, die points and pin rows of a DEF file"""
    units = None
    die = None
    pins = []
    declared = None
    inside = False
    with open(path) as handle:
        for line, tokens in statements(handle, path, 'END PINS'):
            where = '%s line %d' % (path, line)
            if tokens == ['END PINS']:
                break
            if inside:
                if tokens[0] != '-' or len(tokens) < 2:
                    raise Unread('%s: cannot read %r' % (where, ' '.join(tokens[:6])))
                try:
                    pins.append(read_pin(tokens, where))
                except IndexError:
                    raise Unread('%s: pin statement %s cut short' % (where, tokens[1]))
            elif tokens[:3] == ['UNITS', 'DISTANCE', 'MICRONS']:
                units = number(tokens[3], where)
            elif tokens[0] == 'DIEAREA':
                die = [point(tokens, index, where) for index in range(1, len(tokens), 4)]
            elif tokens[0] == 'PINS':
                declared = number(tokens[1], where)
                inside = True
    if units is None or not die or len(die) < 2:
        raise Unread('%s: no UNITS or DIEAREA before the pins' % path)
    if declared != len(pins):
        raise Unread('%s: PINS declares %s pins, %d read' % (path, declared, len(pins)))
    return units, die, pins


# ============================================================================
# Pin list
# ============================================================================
def micron(value, units):
    if (value * 1000) % units:
        raise Unread('coordinate %d off the 1 nm grid at %d units per um' % (value, units))
    return '%.3f' % (Decimal(value) / units)


def rows(units, die, pins):
    die_row = '%-35s ' % 'die' + ' '.join('%9s %9s' % (micron(x, units), micron(y, units)) for x, y in die)
    pin_rows = []
    for name, direction, ports in pins:
        for (x, y), orient, shapes in ports:
            for layer, lower, upper in shapes:
                corners = [ORIENT[orient](*lower), ORIENT[orient](*upper)]
                left = x + min(corner[0] for corner in corners)
                right = x + max(corner[0] for corner in corners)
                bottom = y + min(corner[1] for corner in corners)
                top = y + max(corner[1] for corner in corners)
                box = ' '.join('%9s' % micron(value, units) for value in (left, bottom, right, top))
                pin_rows.append(ROW % ('pin', name, direction, layer, box, orient))
    return die_row, sorted(pin_rows)


def write_list(args):
    units, die, pins = read_def(args.layout)
    die_row, pin_rows = rows(units, die, pins)
    with open(args.layout, 'rb') as handle:
        digest = hashlib.file_digest(handle, 'sha256').hexdigest()
    header = [
        RULE,
        '# %s  Die and pin shapes of a final layout' % os.path.basename(args.output),
        RULE,
        '# Generated file, not to be edited by hand.',
        '# Generator: flow/pin_list.py, run by make %s' % args.target,
        '# Source: %s' % (args.source or args.layout),
        '# Source DEF sha256: %s' % digest,
        '# Rectangles are absolute, in um, lower left then upper right.',
        '#',
        ROW % ('#', 'Name', 'Dir', 'Layer', ' '.join('%9s' % label for label in ('x1', 'y1', 'x2', 'y2')), 'Orient'),
    ]
    with open(args.output, 'w') as handle:
        handle.write('\n'.join(header + [die_row] + pin_rows) + '\n')
    return len(pins)


# ============================================================================
# Comparison
# ============================================================================
def read_list(path):
    die = None
    pins = {}
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith('#'):
                continue
            try:
                values = [Decimal(field) for field in (fields[1:] if fields[0] == 'die' else fields[4:8])]
            except ArithmeticError:
                values = []
            if fields[0] == 'die' and len(values) >= 4 and len(values) % 2 == 0 and die is None:
                die = values
            elif fields[0] == 'pin' and len(fields) == 9 and len(values) == 4 and fields[8] in ORIENT:
                name, direction, layer = fields[1:4]
                pins.setdefault(name, []).append((layer, tuple(values), direction, fields[8]))
            else:
                raise Unread('%s line %d: cannot read %r' % (path, line_number, line.strip()))
    if die is None or not pins:
        raise Unread('%s: no die or no pins' % path)
    return die, pins


def size(die):
    width = max(die[0::2]) - min(die[0::2])
    height = max(die[1::2]) - min(die[1::2])
    return '%s x %s um' % (width.normalize(), height.normalize())


def offset(delta):
    return ' and '.join('%+.3f um in %s' % (value, axis) for value, axis in zip(delta, 'xy') if value)


def differences(release, layout):
    found = []
    for name in sorted(set(release) | set(layout)):
        old = sorted(release.get(name, []))
        new = sorted(layout.get(name, []))
        if not new:
            found.append(('missing', '%s missing (%s at %s)' % (name, old[0][0], ' '.join(map(str, old[0][1])))))
        elif not old:
            found.append(('extra', '%s extra (%s at %s)' % (name, new[0][0], ' '.join(map(str, new[0][1])))))
        elif [shape[0] for shape in old] != [shape[0] for shape in new]:
            found.append(('other layer', '%s on %s, release %s' % (
                name, ' '.join(shape[0] for shape in new), ' '.join(shape[0] for shape in old))))
        else:
            for before, after in zip(old, new):
                if before[1] != after[1]:
                    lower = [after[1][index] - before[1][index] for index in (0, 1)]
                    upper = [after[1][index] - before[1][index] for index in (2, 3)]
                    place = '%s at %s' % (after[0], ' '.join(map(str, after[1])))
                    if lower == upper:
                        found.append(('moved', '%s moved %s, %s' % (name, offset(lower), place)))
                    else:
                        found.append(('resized', '%s resized, %s' % (name, place)))
                    break
            for index, label in ((2, 'direction'), (3, 'orientation')):
                if {shape[index] for shape in old} != {shape[index] for shape in new}:
                    found.append((label, '%s %s %s, release %s' % (
                        name, label, new[0][index], old[0][index])))
    return found


def check(args):
    try:
        if not os.path.isfile(args.layout):
            raise Unread('no layout %s' % args.layout)
        write_list(args)
        release_die, release = read_list(args.release)
        layout_die, layout = read_list(args.output)
    except (OSError, Unread) as error:
        print('CHECK pins FAIL %s' % error)
        return 1

    found = differences(release, layout)
    if layout_die != release_die:
        found.insert(0, ('die', 'die %s, release %s' % (size(layout_die), size(release_die))))
    if not found:
        print('CHECK pins PASS %d pins, die %s' % (len(layout), size(layout_die)))
        return 0

    for kind, text in found[:SHOWN]:
        print('PINS %-11s %s' % (kind, text))
    counts = {}
    for kind, _ in found:
        if kind != 'die':
            counts[kind] = counts.get(kind, 0) + 1
    names = {text.split()[0] for kind, text in found if kind != 'die'}
    parts = ['die differs'] if found[0][0] == 'die' else []
    if names:
        parts.append('%d of %d release pins differ (%s)' % (
            len(names), len(release), ', '.join('%s %d' % item for item in counts.items())))
    print('CHECK pins FAIL %s, first: %s' % (', '.join(parts), found[0][1]))
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('mode', choices=['write', 'check'])
    parser.add_argument('layout', help='final DEF')
    parser.add_argument('output', help='pin list to write')
    parser.add_argument('--release', help='committed pin list to compare with')
    parser.add_argument('--source', help='name of the layout for the header')
    parser.add_argument('--target', required=True, help='make target for the header')
    args = parser.parse_args()
    if args.mode == 'check':
        if not args.release:
            parser.error('check needs --release')
        return check(args)
    try:
        count = write_list(args)
    except (OSError, Unread) as error:
        print('PINS FAIL %s' % error)
        return 1
    print('wrote %s: %d pins' % (args.output, count))
    return 0


if __name__ == '__main__':
    sys.exit(main())
