#!/usr/bin/env python3
# ============================================================================
# model_derate.py  OCV derates on a model's clock delay tables
# ============================================================================
import argparse
import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{\s*$')
CLOSE = re.compile(r'^\s*\}\s*$')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;\s*$')
QUOTED = re.compile(r'"([^"]*)"')
DELAY_ARCS = ('rising_edge', 'falling_edge', 'min_clock_tree_path', 'max_clock_tree_path')
DELAY_TABLES = ('cell_rise', 'cell_fall')


def read_derates(path):
    """Factors of the design-wide set_timing_derate lines, by side"""
    factors = {'early': [], 'late': []}
    scoped = 0
    with open(path) as handle:
        for line in handle:
            words = line.split('#', 1)[0].split()
            if not words or words[0] != 'set_timing_derate':
                continue
            if '[' in line:
                scoped += 1
                continue
            if '-cell_check' in words and '-cell_delay' not in words and '-net_delay' not in words:
                continue
            sides = [side for side in factors if '-' + side in words]
            values = [float(word) for word in words[1:] if re.fullmatch(r'[0-9.]+', word)]
            if len(sides) != 1 or len(values) != 1:
                raise ValueError('%s: cannot read %r' % (path, line.strip()))
            factors[sides[0]].append(values[0])
    for side, found in factors.items():
        if not found:
            raise ValueError('%s: no design-wide %s derate' % (path, side))

    # A kind of delay that no line names keeps a factor of 1.
    return max(factors['late'] + [1.0]), min(factors['early'] + [1.0]), scoped


def scale_values(line, factor):
    def scale(match):
        items = [float(item) for item in match.group(1).split(',')]
        return '"%s"' % ','.join('%.3f' % (item * factor) for item in items)
    return QUOTED.sub(scale, line)


def derate(lines, late, early):
    stack = []
    timing = None
    in_values = False
    output = []
    counts = {'late': 0, 'early': 0}
    firsts = {}
    for number, line in enumerate(lines, 1):
        group = GROUP.match(line)
        if group:
            stack.append((group.group(1), group.group(2).strip().strip('"')))
            if group.group(1) == 'timing':
                timing = {'type': None, 'early': False}
            elif group.group(1) in DELAY_TABLES and timing is not None:
                if timing['type'] is None:
                    raise ValueError('line %d: delay table before timing_type' % number)
            output.append(line)
            continue
        if CLOSE.match(line):
            if not stack:
                raise ValueError('line %d: unbalanced braces' % number)
            kind, _ = stack.pop()
            if kind == 'timing':
                timing = None
            output.append(line)
            continue
        attribute = ATTRIBUTE.match(line)
        if attribute and timing is not None and stack[-1][0] == 'timing':
            if attribute.group(1) == 'timing_type':
                timing['type'] = attribute.group(2).strip()
                timing['early'] = timing['early'] or timing['type'] == 'min_clock_tree_path'
            elif attribute.group(1) == 'sdf_cond':
                timing['early'] = True

        table = stack[-1][0] if stack else None
        if timing is not None and timing['type'] in DELAY_ARCS and table in DELAY_TABLES:
            if 'values' in line:
                in_values = True
            if in_values:
                side = 'early' if timing['early'] else 'late'
                if 'values' in line:
                    counts[side] += 1
                    pin = next(name for kind, name in reversed(stack) if kind == 'pin')
                    values = QUOTED.findall(line)
                    if values:
                        firsts[(pin, table, side)] = float(values[0].split(',')[0])
                line = scale_values(line, early if timing['early'] else late)
                if ');' in line:
                    in_values = False
        output.append(line)
    if stack:
        raise ValueError('Liberty ends inside a group')

    # The writer keeps the early arcs in the groups with an sdf_cond, so
    # those must be the faster ones before scaling.
    for (pin, table, side), value in firsts.items():
        if side == 'early' and value > firsts.get((pin, table, 'late'), value):
            raise ValueError('%s %s: early arc %.2f ps above the late one %.2f ps'
                             % (pin, table, value, firsts[(pin, table, 'late')]))
    return output, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--sdc', required=True, help='constraints the model was written with')
    parser.add_argument('model', help='Liberty model as the timer writes it')
    parser.add_argument('output')
    options = parser.parse_args()

    late, early, scoped = read_derates(options.sdc)
    with open(options.model) as handle:
        lines = handle.read().splitlines(keepends=True)
    output, counts = derate(lines, late, early)
    if not counts['late'] or not counts['early']:
        raise ValueError('%s: no clock-to-output tables (%d late, %d early)' % (options.model, counts['late'], counts['early']))

    note = ('/* Clock-to-output and clock tree tables scaled by the design-wide derates of %s: late %.3f, early %.3f. */\n'
            % (options.sdc.rsplit('/', 1)[-1], late, early))
    at = 1 if output and output[0].startswith('/*') else 0
    output.insert(at, note)
    with open(options.output, 'w') as handle:
        handle.writelines(output)
    print('model_derate: %d late tables by %.3f, %d early tables by %.3f; %d derates on objects left to the comparison'
          % (counts['late'], late, counts['early'], early, scoped))


if __name__ == '__main__':
    try:
        main()
    except (OSError, ValueError, StopIteration) as error:
        print('model_derate: %s' % error, file=sys.stderr)
        sys.exit(1)
