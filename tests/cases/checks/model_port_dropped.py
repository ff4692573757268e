#!/usr/bin/env python3
# ============================================================================
# model_port_dropped.py  Model and flat timing without one port's arcs
# ============================================================================
import sys

PORT = 'vertex_data[0]'


def drop_timing(lines):
    """The port's pin group without its timing groups"""
    output = []
    inside = False
    depth = 0
    skipping = 0
    dropped = 0
    for line in lines:
        stripped = line.strip()
        if not inside and stripped.startswith('pin("%s")' % PORT):
            inside = True
            depth = 0
        if inside:
            opened = line.count('{')
            closed = line.count('}')
            if not skipping and stripped.startswith('timing()'):
                skipping = depth + 1
                dropped += 1
            depth += opened - closed
            if skipping:
                if depth < skipping:
                    skipping = 0
                continue
            if depth == 0 and closed:
                inside = False
        output.append(line)
    return output, dropped


def main():
    liberty, flat, liberty_out, flat_out = sys.argv[1:5]
    with open(liberty) as handle:
        lines, dropped = drop_timing(handle.readlines())
    if not dropped:
        print('no timing group of %s in %s' % (PORT, liberty))
        return 1
    with open(liberty_out, 'w') as handle:
        handle.writelines(lines)

    # Flat timing loses the port's arcs as with an input delay left out.
    rows = 0
    with open(flat) as source, open(flat_out, 'w') as target:
        for line in source:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == PORT and len(fields) == 5:
                fields[2:] = ['none', '-', '-']
                rows += 1
            target.write('\t'.join(fields) + '\n')
    if not rows:
        print('no flat timing of %s in %s' % (PORT, flat))
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
