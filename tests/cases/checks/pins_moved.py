#!/usr/bin/env python3
# ============================================================================
# pins_moved.py  Layout copy with one pin moved one track
# ============================================================================
import re
import sys

TRACKS = re.compile(r'^TRACKS ([XY]) -?\d+ DO \d+ STEP (\d+) LAYER (\S+) ;')
DIEAREA = re.compile(r'^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;')
PLACEMENT = re.compile(r'^(\s*\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) \S+ ;.*)$')


def main():
    source, target, pin = sys.argv[1:4]
    steps = {}
    die = None
    section = None
    selected = False
    layer = None
    moved = None
    with open(source) as reader, open(target, 'w') as writer:
        for line in reader:
            fields = line.split()
            tracks = TRACKS.match(line)
            if tracks:
                steps.setdefault((tracks.group(1), tracks.group(3)), int(tracks.group(2)))
            elif DIEAREA.match(line):
                die = [int(value) for value in DIEAREA.match(line).groups()]
            elif fields[:1] == ['PINS'] or fields == ['END', 'PINS']:
                section = fields[0]
            elif section == 'PINS' and fields[:1] == ['-']:
                selected = fields[1] == pin
            elif selected and fields[:2] == ['+', 'LAYER']:
                layer = fields[2]
            elif selected and PLACEMENT.match(line):
                head, x, y, tail = PLACEMENT.match(line).groups()
                x, y = int(x), int(y)

                # Along the edge that the pin is nearest to
                along_x = min(y - die[1], die[3] - y) < min(x - die[0], die[2] - x)
                axis = 'X' if along_x else 'Y'
                step = steps[(axis, layer)]
                x, y = (x + step, y) if along_x else (x, y + step)
                line = '%s%d %d%s\n' % (head, x, y, tail)
                moved = '%s on %s by %d units in %s' % (pin, layer, step, axis.lower())
                selected = False
            writer.write(line)

    if not moved:
        print('no placed pin %s in %s' % (pin, source))
        return 1
    print('moved %s' % moved)
    return 0


if __name__ == '__main__':
    sys.exit(main())
