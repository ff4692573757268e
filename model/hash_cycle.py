#!/usr/bin/env python3
# ============================================================================
# hash_cycle.py  Cycle model of the hash unit issue rules
# ============================================================================

import argparse
import multiprocessing
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import psw_model

LANES = psw_model.LANES
QUEUE_DEPTH = 12
HISTORY_CYCLES = 4
LEADER_AGE = 4
SEGMENT_TAG_MASK = 3

WIDTHS = (9, 17, 33, 65, 129, 257)
DRAW_SIZES = (384, 1536, 4100, 24576)
ORDERS = ("row", "tiled")
RUN_LENGTH = 49152

SWEEP_WIDTHS = tuple(range(3, 71)) + (127, 128, 129, 255, 256, 257, 511, 512, 513, 1023, 1024, 1025)
SWEEP_SPLITS = (0, 1, 2, 3)
SWEEP_BASES = 2
SWEEP_LENGTH = 4096
SWEEP_SEED = 11


# ----------------------------------------------------------------------------
# Vertex in flight
# ----------------------------------------------------------------------------

class Vertex:

    __slots__ = ("number", "index", "bank", "set_number", "tag", "segment",
                 "segment_start", "follower", "leader", "issue_cycle",
                 "hit", "slot")

    def __init__(self, number, index, segment, segment_start):
        self.number = number
        self.index = index
        self.bank, self.set_number, self.tag = psw_model.fold(index)
        self.segment = segment
        self.segment_start = segment_start
        self.follower = False
        self.leader = None
        self.issue_cycle = None
        self.hit = None
        self.slot = None


# ----------------------------------------------------------------------------
# Hash unit
# ----------------------------------------------------------------------------

class HashUnit:

    def __init__(self, repeat_filter=True, queue_depth=QUEUE_DEPTH):
        self.repeat_filter = repeat_filter
        self.queue_depth = queue_depth
        self.queue = []
        self.issues = {}
        self.sram = {}
        self.valid = set()
        self.current_tag = None
        self.miss_count = 0
        self.pending_writes = {}
        self.parked = set()
        self.captures = {}
        self.stats = {"conversions": 0, "filter_alias": 0, "followers": 0,
                      "stop_bank": 0, "stop_reserved": 0, "stop_segment": 0,
                      "stop_leader": 0, "stop_empty": 0}

    # Ready depends on the occupancy at the start of the cycle only, so that
    # the grant count stays out of the input handshake.
    def ready(self, count):
        return len(self.queue) + count <= self.queue_depth

    # H0: repeat filter at queue entry
    def enter(self, beat, cycle):
        history = []
        for past in range(cycle, cycle - HISTORY_CYCLES, -1):
            history.extend(reversed(self.issues.get(past, ())))

        for lane, vertex in enumerate(beat):
            if self.repeat_filter:
                candidates = list(reversed(beat[:lane]))
                candidates += list(reversed(self.queue))
                candidates += history
                self.find_leader(vertex, candidates)
            self.queue.append(vertex)

    def find_leader(self, vertex, candidates):
        exact = None
        tagged = None
        for earlier in candidates:
            if earlier.bank != vertex.bank or earlier.set_number != vertex.set_number:
                continue
            if exact is None and earlier.segment == vertex.segment:
                exact = earlier
            if tagged is None and (earlier.segment & SEGMENT_TAG_MASK) == (vertex.segment & SEGMENT_TAG_MASK):
                tagged = earlier
            if exact is not None and tagged is not None:
                break

        # A 2-bit segment tag in the filter would pick a different leader here
        if exact is not tagged:
            self.stats["filter_alias"] += 1

        if exact is not None and exact.index == vertex.index:
            vertex.follower = True
            vertex.leader = exact
            self.stats["followers"] += 1

    # H1: grant of the longest in-order prefix of the window
    def grant(self, cycle):
        window = self.queue[:LANES]
        if not window:
            self.stats["stop_empty"] += 1
            return []

        # A bank whose write register may still be full when a write may
        # arrive at the read edge is reserved. Any reader of an issue may
        # write, since its outcome is not known in time.
        writers_now = self.readers(cycle - 4)
        writers_next = self.readers(cycle - 3)
        busy = {bank for bank in writers_next if bank in self.parked or bank in writers_now}
        banks = set()
        granted = []
        stop = None
        for position, vertex in enumerate(window):
            if vertex.segment_start and position > 0:
                stop = "stop_segment"
                break
            if vertex.follower:
                leader = vertex.leader
                if leader.issue_cycle is None:
                    assert leader in granted, "follower ahead of its leader"
                elif cycle - leader.issue_cycle > LEADER_AGE:
                    stop = "stop_leader"
                    break
            else:
                if vertex.bank in banks:
                    stop = "stop_bank"
                    break
                if vertex.bank in busy:
                    stop = "stop_reserved"
                    break
                banks.add(vertex.bank)
            granted.append(vertex)
        if stop is not None:
            self.stats[stop] += 1

        for vertex in granted:
            vertex.issue_cycle = cycle
        del self.queue[:len(granted)]

        if granted:
            self.issues[cycle] = granted
        return granted

    def readers(self, cycle):
        return {vertex.bank for vertex in self.issues.get(cycle, ()) if not vertex.follower}

    # Follower whose leader leaves the window becomes a reader
    def convert(self, cycle):
        for vertex in self.queue:
            if vertex.follower and vertex.leader.issue_cycle is not None:
                if cycle + 1 - vertex.leader.issue_cycle > LEADER_AGE:
                    vertex.follower = False
                    vertex.leader = None
                    self.stats["conversions"] += 1

    # H4: forwarding, followers and slots of the issue of cycle - 3
    def resolve(self, cycle):
        issue_cycle = cycle - 3
        issue = self.issues.get(issue_cycle)
        if issue is None:
            return

        older = []
        for past in (issue_cycle - 1, issue_cycle - 2):
            older.extend(reversed(self.issues.get(past, ())))

        writes = []
        for vertex in issue:
            if vertex.segment_start:
                self.miss_count = 0
            if vertex.follower:
                leader = vertex.leader
                assert leader.hit is not None, "leader outcome not ready"
                vertex.hit = True
                vertex.slot = leader.slot
                continue

            entry = self.forward(vertex, older)
            if entry is None:
                entry = self.captures.pop(vertex.number)
            valid, tag, slot = entry
            if valid and tag == vertex.tag:
                vertex.hit = True
                vertex.slot = slot
            else:
                vertex.hit = False
                vertex.slot = self.miss_count
                self.miss_count += 1
                writes.append(vertex)
        self.pending_writes[issue_cycle + 4] = writes

    def forward(self, vertex, older):
        vertex_tag = vertex.segment & SEGMENT_TAG_MASK
        for earlier in older:
            if earlier.follower or earlier.hit:
                continue
            if earlier.bank != vertex.bank or earlier.set_number != vertex.set_number:
                continue
            if (earlier.segment & SEGMENT_TAG_MASK) != vertex_tag:
                continue
            self.captures.pop(vertex.number, None)
            return True, earlier.tag, earlier.slot
        return None

    # Clock edge at the end of the cycle
    # The table holds what was written, parked or not, since a read of a set
    # whose write is parked takes the parked entry.
    def edge(self, cycle):
        write_banks = set()
        for vertex in self.pending_writes.pop(cycle, ()):
            key = (vertex.bank, vertex.set_number)
            write_banks.add(vertex.bank)
            self.sram[key] = (vertex.tag, vertex.slot)
            if (vertex.segment & SEGMENT_TAG_MASK) == self.current_tag:
                self.valid.add(key)

        # Issue of the previous cycle enters H3 at this edge
        entering = self.issues.get(cycle - 1, ())

        # A write that meets a read waits in the bank's write register, and a
        # parked write goes to the macro in the next cycle without a read.
        read_banks = {vertex.bank for vertex in entering if not vertex.follower}
        parked = set()
        for bank in self.parked | write_banks:
            if bank in read_banks:
                assert not (bank in self.parked and bank in write_banks), "write register overflow"
                parked.add(bank)
            elif bank in self.parked and bank in write_banks:
                parked.add(bank)
        self.parked = parked
        if entering and entering[0].segment_start:
            self.valid.clear()
            self.current_tag = entering[0].segment & SEGMENT_TAG_MASK

        for vertex in entering:
            if vertex.follower:
                continue
            key = (vertex.bank, vertex.set_number)
            tag, slot = self.sram.get(key, (None, None))
            self.captures[vertex.number] = (key in self.valid, tag, slot)

        self.issues.pop(cycle - 8, None)

    def busy(self):
        return bool(self.queue or self.issues or self.pending_writes or self.parked)


# ----------------------------------------------------------------------------
# Input streams
# ----------------------------------------------------------------------------

def mesh_draws(width, order, draw_size, total):
    source = psw_model.mesh_indices(width, order)
    draws = []
    for _ in range(max(2, -(-total // draw_size))):
        draws.append([next(source) for _ in range(draw_size)])
    return draws


# Two triangles of a quad, split along either diagonal in one of four
# vertex orders, as the bench's mesh builder sends them
def quad_indices(corner, width, split):
    right = corner + 1
    below = corner + width
    across = corner + width + 1
    if split == 1:
        return [corner, right, across, corner, across, below]
    if split == 2:
        return [corner, right, below, right, across, below]
    if split == 3:
        return [corner, right, below, below, right, across]
    return [corner, below, right, right, below, across]


def sweep_draw(width, tiled, split, base, count):
    """One draw of a grid mesh from base, quads in rows or 8 x 8 tiles, partial tiles included."""
    quads = width - 1
    rows = -(-count // (6 * quads))
    if tiled:
        rows = -(-rows // 8) * 8
    order = []
    if tiled:
        for tile_y in range(0, rows, 8):
            for tile_x in range(0, quads, 8):
                for y in range(tile_y, min(tile_y + 8, rows)):
                    for x in range(tile_x, min(tile_x + 8, quads)):
                        order.append((x, y))
    else:
        order = [(x, y) for y in range(rows) for x in range(quads)]
    indices = []
    for x, y in order:
        indices += quad_indices((base + y * width + x) & 0xFFFFFFFF, width, split)
        if len(indices) >= count:
            break
    return indices[:count]


def beats_of(draws, partial=None):
    """Vertices grouped in beats, every draw starting a new beat."""
    beats = []
    number = 0
    segment = -1
    for draw in draws:
        position = 0
        while position < len(draw):
            size = LANES if partial is None else partial(len(draw) - position)
            beat = []
            for index in draw[position:position + size]:
                start = position % psw_model.SEGMENT_LENGTH == 0
                if start:
                    segment += 1
                beat.append(Vertex(number, index, segment, start))
                number += 1
                position += 1
            beats.append(beat)
    return beats


# ----------------------------------------------------------------------------
# Run and check
# ----------------------------------------------------------------------------

def run(beats, repeat_filter=True, gaps=None):
    unit = HashUnit(repeat_filter)
    vertices = [vertex for beat in beats for vertex in beat]
    pending = list(reversed(beats))
    cycle = 0
    first_issue = None
    last_issue = None
    while pending or unit.busy():
        unit.resolve(cycle)
        offered = pending and (gaps is None or not gaps())
        accepted = offered and unit.ready(len(pending[-1]))

        if unit.grant(cycle):
            if first_issue is None:
                first_issue = cycle
            last_issue = cycle

        if accepted:
            unit.enter(pending.pop(), cycle)

        unit.convert(cycle)
        unit.edge(cycle)
        cycle += 1
        assert cycle < 100 * len(vertices) + 100, "no progress"

    expected = psw_model.hash_outcomes([(v.index, v.segment_start) for v in vertices])
    for vertex, (hit, slot) in zip(vertices, expected):
        assert (vertex.hit, vertex.slot) == (hit, slot), \
            "vertex %d index %d: cycle model %s, sequential %s" % (
                vertex.number, vertex.index, (vertex.hit, vertex.slot), (hit, slot))

    cycles = last_issue - first_issue + 1
    return len(vertices), cycles, unit.stats


def mesh_case(case):
    order, width, draw_size = case
    beats = beats_of(mesh_draws(width, order, draw_size, RUN_LENGTH))
    count, cycles, stats = run(beats, repeat_filter=True)
    beats = beats_of(mesh_draws(width, order, draw_size, RUN_LENGTH))
    count_off, cycles_off, _ = run(beats, repeat_filter=False)
    return case, count, cycles, count_off, cycles_off, stats


def sweep_case(case):
    width, tiled, split, base = case
    beats = beats_of([sweep_draw(width, tiled, split, base, SWEEP_LENGTH)])
    count, cycles, _ = run(beats, repeat_filter=True)
    return case, count / cycles / LANES, count


def sweep_cases():
    generator = random.Random(SWEEP_SEED)
    return [(width, tiled, split, generator.getrandbits(32))
            for width in SWEEP_WIDTHS for tiled in (False, True) for split in SWEEP_SPLITS
            for _ in range(SWEEP_BASES)]


def stress_streams(seed):
    """Colliding indices, short draws, partial beats and input gaps."""
    generator = random.Random(seed)
    pool = [generator.choice((0, 1, 2, 3)) << 12 | generator.choice((0x15, 0x16)) << 4 | generator.randrange(3)
            for _ in range(24)]
    streams = []

    draws = []
    for _ in range(300):
        length = generator.choice((1, 1, 2, 3, 5, 8, 17, 40))
        draws.append([generator.choice(pool) for _ in range(length)])
    streams.append((draws, None))
    streams.append((draws, lambda: generator.random() < 0.3))

    long_draw = [generator.choice(pool) for _ in range(psw_model.SEGMENT_LENGTH + 300)]
    streams.append(([long_draw], None))

    def partial(left):
        return min(left, generator.choice((1, 2, 3, 4, 4, 4)))
    streams.append((draws, partial))
    return generator, streams


def stress(seed):
    generator, streams = stress_streams(seed)
    results = []
    for number, (draws, extra) in enumerate(streams):
        gaps = extra if number == 1 else None
        partial = extra if number == 3 else None
        for repeat_filter in (True, False):
            beats = beats_of(draws, partial)
            count, cycles, stats = run(beats, repeat_filter, gaps)
            results.append((number, repeat_filter, count, stats))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--output")
    arguments = parser.parse_args()

    cases = [(order, width, size) for order in ORDERS for width in WIDTHS for size in DRAW_SIZES]
    with multiprocessing.Pool(min(arguments.jobs, 4)) as pool:
        results = pool.map(mesh_case, cases)
        stress_results = pool.map(stress, (1, 2))
        sweep_results = pool.map(sweep_case, sweep_cases())

    lines = []
    lines.append("Generated by model/hash_cycle.py (make model-throughput); do not edit")
    lines.append("Hash unit issue rules, LANES = %d, issue queue of %d vertices" % (LANES, QUEUE_DEPTH))
    lines.append("One full beat offered per cycle, outputs always ready")
    lines.append("")
    lines.append("%-6s %6s %6s %8s %8s %9s %9s %9s %11s"
                 % ("order", "width", "draw", "vertices", "cycles", "per cycle", "per lane",
                    "no filter", "conversions"))
    worst = None
    worst_off = None
    for case, count, cycles, count_off, cycles_off, stats in results:
        order, width, size = case
        lane = count / cycles / LANES
        lane_off = count_off / cycles_off / LANES
        worst = lane if worst is None else min(worst, lane)
        worst_off = lane_off if worst_off is None else min(worst_off, lane_off)
        lines.append("%-6s %6d %6d %8d %8d %9.3f %9.3f %9.3f %11d"
                     % (order, width, size, count, cycles, count / cycles, lane, lane_off,
                        stats["conversions"]))
    lines.append("")
    lines.append("lowest per lane: %.3f with the repeat filter, %.3f without" % (worst, worst_off))

    stops = {}
    for result in results:
        for key, value in result[5].items():
            stops[key] = stops.get(key, 0) + value
    lines.append("issues cut short, by rule: bank shared %d, bank reserved %d, segment start %d, leader too old %d"
                 % (stops["stop_bank"], stops["stop_reserved"], stops["stop_segment"], stops["stop_leader"]))

    checked = sum(result[1] for result in results) + sum(result[3] for result in results)
    checked += sum(entry[2] for batch in stress_results for entry in batch)
    checked += sum(result[2] for result in sweep_results)
    aliases = sum(entry[3]["filter_alias"] for batch in stress_results for entry in batch)
    lines.append("outcomes equal to the sequential procedure for %d vertices (%d mesh, %d stress and %d sweep streams)"
                 % (checked, 2 * len(results), sum(len(batch) for batch in stress_results), len(sweep_results)))
    lines.append("filter leaders that a 2-bit segment tag alone would change: %d" % aliases)

    lines.append("")
    lines.append("Sweep: one draw of %d indices from a random base, %d bases a case, widths 3 to 70, 127 to 129,"
                 % (SWEEP_LENGTH, SWEEP_BASES))
    lines.append("255 to 257, 511 to 513 and 1023 to 1025, quads split in the bench's four vertex orders")
    lines.append("")
    lines.append("%-6s %5s %7s %9s %9s %6s" % ("order", "split", "cases", "lowest", "at width", "mean"))
    sweep_worst = None
    for tiled in (False, True):
        for split in SWEEP_SPLITS:
            rates = [(rate, case[0]) for case, rate, _ in sweep_results if case[1] == tiled and case[2] == split]
            lowest, width = min(rates)
            mean = sum(rate for rate, _ in rates) / len(rates)
            lines.append("%-6s %5d %7d %9.3f %9d %6.3f"
                         % ("tiled" if tiled else "row", split, len(rates), lowest, width, mean))
            sweep_worst = lowest if sweep_worst is None else min(sweep_worst, lowest)
    below = sum(1 for _, rate, _ in sweep_results if rate < 0.875)
    lines.append("")
    lines.append("sweep lowest per lane: %.3f, %d of %d cases below 0.875" % (sweep_worst, below, len(sweep_results)))

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.output:
        os.makedirs(os.path.dirname(arguments.output) or ".", exist_ok=True)
        with open(arguments.output, "w") as handle:
            handle.write(text)
    return 0 if worst >= 0.875 and sweep_worst >= 0.875 else 1


if __name__ == "__main__":
    sys.exit(main())
