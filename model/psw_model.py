#!/usr/bin/env python3
# ============================================================================
# psw_model.py  Reference model of the position stream writer
# ============================================================================

import argparse
import os
import random
import struct
import sys

LANES = 4
SEGMENT_LENGTH = 16384


# ----------------------------------------------------------------------------
# Hash table
# ----------------------------------------------------------------------------

# Bank offset of each set, from a fixed xorshift sequence. Consecutive sets
# never take equal or complementary offsets, so that indices below 65,536
# that are 1 or 16 apart lie in distinct banks.
def bank_table(seed=0x2545F491):
    state = seed
    table = []
    while len(table) < 256:
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        offset = state >> 28
        if table and (table[-1] ^ offset) in (0, 15):
            continue
        table.append(offset)
    return table


BANK_TABLE = bank_table()


def bank_table_literal():
    """The table as a SystemVerilog constant, entry 0 in the lowest nibble."""
    return "1024'h" + "".join("%x" % offset for offset in reversed(BANK_TABLE))


def fold(index):
    folded = (index & 0xFFF) ^ ((index >> 12) & 0xFFF) ^ ((index >> 24) & 0xFF)
    set_number = folded >> 4
    bank = (folded & 0xF) ^ BANK_TABLE[set_number]
    tag = index >> 12
    return bank, set_number, tag


class HashTable:

    def __init__(self):
        self.entries = {}
        self.slot_count = 0

    def start_segment(self):
        self.entries.clear()
        self.slot_count = 0

    def lookup(self, index):
        bank, set_number, tag = fold(index)
        entry = self.entries.get((bank, set_number))
        if entry is not None and entry[0] == tag:
            return True, entry[1]

        slot = self.slot_count
        self.slot_count += 1
        self.entries[(bank, set_number)] = (tag, slot)
        return False, slot


def hash_outcomes(vertices):
    """Outcome (hit, slot) of each (index, segment_start) in program order."""
    table = HashTable()
    outcomes = []
    for index, segment_start in vertices:
        if segment_start:
            table.start_segment()
        outcomes.append(table.lookup(index))
    return outcomes


# ----------------------------------------------------------------------------
# Field helpers
# ----------------------------------------------------------------------------

def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def signed(value, width):
    if value & (1 << (width - 1)):
        return value - (1 << width)
    return value


def float_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


# ----------------------------------------------------------------------------
# Quantization
# ----------------------------------------------------------------------------

FIXED_MIN = -(1 << 25)
FIXED_MAX = (1 << 25) - 1


def to_fixed(bits, exponent):
    """floor(v * 2^(8 - exponent)) of an FP32 value, saturated to 26 bits."""
    sign = bits >> 31
    exponent_field = field(bits, 23, 8)
    fraction = field(bits, 0, 23)

    if exponent_field == 0:
        return 0
    if exponent_field == 255:
        return FIXED_MIN if sign else FIXED_MAX

    # v = mantissa * 2^(exponent_field - 150)
    mantissa = fraction | (1 << 23)
    if sign:
        mantissa = -mantissa
    shift = exponent_field - 150 + 8 - exponent
    if shift >= 0:
        fixed = mantissa << shift
    else:
        fixed = mantissa >> -shift

    return max(FIXED_MIN, min(FIXED_MAX, fixed))


def round_half_even(numerator, shift):
    quotient = numerator >> shift
    remainder = numerator - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def quantize(coordinate_bits, minimum_bits, exponent):
    difference = to_fixed(coordinate_bits, exponent) - to_fixed(minimum_bits, exponent)
    return max(0, min(65535, round_half_even(difference, 8)))


# ----------------------------------------------------------------------------
# Delta coding and records
# ----------------------------------------------------------------------------

def zigzag(q, q_previous):
    difference = signed((q - q_previous) & 0xFFFF, 16)
    return ((difference << 1) ^ (difference >> 15)) & 0xFFFF


def record(position, previous):
    """Record bits and length of a new vertex coded against the previous one."""
    codes = [zigzag(q, q_previous) for q, q_previous in zip(position, previous)]
    width = max(codes).bit_length()
    bits = width
    offset = 5
    for code in codes:
        bits |= code << offset
        offset += width
    return bits, 5 + 3 * width


# ----------------------------------------------------------------------------
# Configuration and header
# ----------------------------------------------------------------------------

class Configuration:

    def __init__(self):
        self.minimum = [0, 0, 0]
        self.exponent = [0, 0, 0]
        self.stream_base = 0
        self.draw_number = 0

    def load(self, data):
        self.minimum = [field(data, 32 * component, 32) for component in range(3)]
        self.exponent = [signed(field(data, 96 + 8 * component, 8), 8) for component in range(3)]
        self.stream_base = field(data, 128, 64)
        self.draw_number = field(data, 192, 16)

    def snapshot(self):
        copy = Configuration()
        copy.minimum = list(self.minimum)
        copy.exponent = list(self.exponent)
        copy.stream_base = self.stream_base
        copy.draw_number = self.draw_number
        return copy


def header_word(configuration, draw_number):
    word = configuration.stream_base
    word |= draw_number << 64
    for component in range(3):
        word |= configuration.minimum[component] << (96 + 32 * component)
        word |= (configuration.exponent[component] & 0xFF) << (192 + 8 * component)
    return word


# ----------------------------------------------------------------------------
# Writer
# ----------------------------------------------------------------------------

CODE_HIT = 0b00
CODE_NEW = 0b01
PAD = 0xFFFF
WORD_BITS = 256


class Writer:

    def __init__(self):
        self.configuration = Configuration()
        self.table = HashTable()
        self.index_beats = []
        self.packed_words = []
        self.draw_open = False
        self.draw_configuration = None
        self.draw_count = 0
        self.references = []
        self.previous = None
        self.record_bits = 0
        self.record_offset = 0

    # Input beat
    def beat(self, side, data):
        mask = field(side, 0, 4)
        configuration_beat = field(side, 4, 1)
        end_of_draw = field(side, 5, 1)

        if configuration_beat:
            if self.draw_open:
                self.end_draw()
            self.configuration.load(data)
            return

        # A mask is taken as its run of ones from lane 0
        lanes = 0
        while mask >> lanes & 1:
            lanes += 1
        mask = (1 << lanes) - 1

        if mask == 0 and not end_of_draw:
            return

        if not self.draw_open:
            self.start_draw()

        for lane in range(bin(mask).count("1")):
            lane_data = field(data, 128 * lane, 128)
            self.vertex(field(lane_data, 0, 32),
                        [field(lane_data, 32 * (component + 1), 32) for component in range(3)])

        if end_of_draw:
            self.end_draw()

    # Draw boundaries
    def start_draw(self):
        self.draw_open = True
        self.draw_configuration = self.configuration.snapshot()
        draw_number = self.configuration.draw_number
        self.configuration.draw_number = (draw_number + 1) & 0xFFFF
        self.packed_words.append((1, header_word(self.draw_configuration, draw_number)))
        self.draw_count = 0
        self.previous = (0, 0, 0)
        self.record_bits = 0
        self.record_offset = 0

    def end_draw(self):
        self.references.append(PAD)
        while len(self.references) % 8:
            self.references.append(PAD)
        self.flush_references()

        if self.record_offset % WORD_BITS:
            self.packed_words.append((0, self.record_bits))
        self.draw_open = False

    # Vertex
    def vertex(self, index, coordinates):
        if self.draw_count % SEGMENT_LENGTH == 0:
            self.table.start_segment()
        self.draw_count += 1

        hit, slot = self.table.lookup(index)
        code = CODE_HIT if hit else CODE_NEW
        self.references.append(code << 14 | slot)
        self.flush_references()
        if hit:
            return

        configuration = self.draw_configuration
        position = tuple(quantize(coordinates[component], configuration.minimum[component],
                                  configuration.exponent[component])
                         for component in range(3))
        bits, length = record(position, self.previous)
        self.previous = position
        self.append_record(bits, length)

    def append_record(self, bits, length):
        self.record_bits |= bits << (self.record_offset % WORD_BITS)
        self.record_offset += length
        if self.record_offset // WORD_BITS > (self.record_offset - length) // WORD_BITS:
            self.packed_words.append((0, self.record_bits & ((1 << WORD_BITS) - 1)))
            self.record_bits >>= WORD_BITS

    def flush_references(self):
        while len(self.references) >= 8:
            beat = 0
            for position, reference in enumerate(self.references[:8]):
                beat |= reference << (16 * position)
            self.index_beats.append(beat)
            del self.references[:8]


def run(beats):
    """Index beats and packed words (header, data) of a list of (side, data) beats."""
    writer = Writer()
    for side, data in beats:
        writer.beat(side, data)
    return writer.index_beats, writer.packed_words


# ----------------------------------------------------------------------------
# Beat encoding
# ----------------------------------------------------------------------------

def vertex_beat(vertices, end_of_draw=False, filler=0):
    """Beat of up to four (index, x, y, z) vertices, coordinates as FP32 bits."""
    data = filler
    for lane, (index, x, y, z) in enumerate(vertices):
        lane_data = index | x << 32 | y << 64 | z << 96
        data &= ~(((1 << 128) - 1) << (128 * lane))
        data |= lane_data << (128 * lane)
    side = (1 << len(vertices)) - 1
    if end_of_draw:
        side |= 1 << 5
    return side, data


def configuration_beat(minimum, exponent, stream_base, draw_number, side_extra=0, filler=0):
    data = filler & ~((1 << 208) - 1)
    data |= filler & (0xFF << 120)
    for component in range(3):
        data |= minimum[component] << (32 * component)
        data |= (exponent[component] & 0xFF) << (96 + 8 * component)
    data |= stream_base << 128
    data |= draw_number << 192
    return side_extra | 1 << 4, data


def draw_beats(vertices, sizes=None):
    """Beats of one draw, four vertices each unless sizes gives the counts."""
    beats = []
    position = 0
    sizes = iter(sizes or ())
    while position < len(vertices):
        size = min(next(sizes, LANES), len(vertices) - position)
        chunk = vertices[position:position + size]
        position += size
        beats.append(vertex_beat(chunk, end_of_draw=position == len(vertices)))
    if not vertices:
        beats.append((1 << 5, 0))
    return beats


# ----------------------------------------------------------------------------
# Meshes
# ----------------------------------------------------------------------------

TILE_QUADS = 8


def quad_order(width, order):
    quads = width - 1
    row = 0
    while True:
        if order == "row":
            for x in range(quads):
                yield x, row
            row += 1
        else:
            for tile in range(quads // TILE_QUADS):
                for y in range(row, row + TILE_QUADS):
                    for x in range(tile * TILE_QUADS, (tile + 1) * TILE_QUADS):
                        yield x, y
            row += TILE_QUADS


def mesh_indices(width, order):
    """Triangle list of a grid mesh, index = y * width + x, quads in row or 8x8 tile order."""
    for x, y in quad_order(width, order):
        corner = y * width + x
        yield corner
        yield corner + 1
        yield corner + width
        yield corner + 1
        yield corner + width + 1
        yield corner + width


# ----------------------------------------------------------------------------
# Test cases for the testbench
# ----------------------------------------------------------------------------

CASE_SEED = 7
GENERATED = "// Generated by model/psw_model.py --cases; do not edit"

SPECIAL_VALUES = (
    0x00000000, 0x80000000,             # zeros
    0x00000001, 0x807FFFFF,             # subnormals
    0x00800000, 0x80800000,             # smallest normals
    0x7F7FFFFF, 0xFF7FFFFF,             # largest normals
    0x7F800000, 0xFF800000,             # infinities
    0x7FC00000, 0xFFC00001,             # NaNs
    0x3F000000, 0x3FC00000,             # 0.5, 1.5
    0x40200000, 0x40600000,             # 2.5, 3.5
    0x477FFF80, 0x47800000,             # 65535.5, 65536.0
    0x4B000000, 0xCB000001,             # 2^23, -(2^23 + 2)
    0x3E800000, 0xBE800000,             # 0.25, -0.25
)


def mesh_vertices(width, order, count, origin, spacing):
    vertices = []
    source = mesh_indices(width, order)
    for _ in range(count):
        index = next(source)
        column = index % width
        row = index // width
        x = origin[0] + spacing[0] * column
        y = origin[1] + spacing[1] * row
        z = origin[2] + spacing[2] * ((column * 7 + row * 3) % 19)
        vertices.append((index, float_bits(x), float_bits(y), float_bits(z)))
    return vertices


def case_beats():
    generator = random.Random(CASE_SEED)

    def coordinate():
        return float_bits(generator.uniform(-8.0, 600.0))

    def random_vertex(pool):
        return (generator.choice(pool), coordinate(), coordinate(), coordinate())

    def junk(bits):
        return generator.getrandbits(bits)

    beats = []
    small_pool = [generator.getrandbits(32) for _ in range(6)]

    # Plain draws, partial beats and reserved bits
    beats.append(configuration_beat([float_bits(-8.0)] * 3, [-2, -2, -4], 0x0000004000000000, 0x0010,
                                    side_extra=0x3F | junk(10) << 6, filler=junk(512)))
    draw = [random_vertex(small_pool) for _ in range(11)]
    for side, data in draw_beats(draw, sizes=(4, 2, 4, 1)):
        beats.append((side | junk(10) << 6, data | (junk(512) & ~((1 << (128 * (side & 0xF).bit_length())) - 1))))

    beats.append((junk(10) << 6, junk(512)))

    beats.extend(draw_beats([random_vertex(small_pool) for _ in range(16)]))

    draw = [random_vertex(small_pool) for _ in range(8)]
    beats.extend(vertex_beat(draw[start:start + 4]) for start in (0, 4))
    beats.append((1 << 5, 0))

    beats.append((1 << 5, junk(512)))

    # Configuration beat inside an open draw, draw number wrap
    beats.extend(draw_beats([random_vertex(small_pool) for _ in range(6)])[:-1])
    beats.append(vertex_beat([random_vertex(small_pool) for _ in range(2)]))
    beats.append(configuration_beat([float_bits(100.0), float_bits(-50.0), float_bits(0.0)], [0, 1, -8],
                                    0xFEDCBA9876543210, 0xFFFF))
    beats.extend(draw_beats([random_vertex(small_pool) for _ in range(5)]))
    beats.extend(draw_beats([random_vertex(small_pool) for _ in range(9)]))

    # Replaced sets: X, Y, X on one bank and set
    first = 0x00000123
    second = 0x00001122
    third = 0xAB000188
    assert fold(first)[:2] == fold(second)[:2] == fold(third)[:2]
    order = [first, second, first, first, second, second, third, first, third, third, second, first, first]
    draw = [(index, coordinate(), coordinate(), coordinate()) for index in order]
    beats.extend(draw_beats(draw, sizes=(3, 1, 4, 2, 3)))

    # Extreme coordinates
    extremes = [
        ([0x00000000, 0x80000000, 0x00000000], [0, -128, 127]),
        ([float_bits(-1.0e6), 0x80000000, 0x00000001], [-1, 20, -20]),
        ([0x7F800000, 0xFF800000, 0x7FC00000], [5, -5, 0]),
        ([float_bits(1.5), float_bits(-2.5), float_bits(65536.0)], [-8, 8, 0]),
    ]
    for number, (minimum, exponent) in enumerate(extremes):
        beats.append(configuration_beat(minimum, exponent, junk(64), junk(16)))
        draw = []
        for position in range(len(SPECIAL_VALUES)):
            x = SPECIAL_VALUES[position]
            y = SPECIAL_VALUES[(position + 7) % len(SPECIAL_VALUES)]
            z = SPECIAL_VALUES[(position + 13) % len(SPECIAL_VALUES)]
            draw.append((0x10000 * number + position, x, y, z))
        draw.append(draw[3])
        beats.extend(draw_beats(draw))

    # Mesh draws
    beats.append(configuration_beat([float_bits(10.0), float_bits(20.0), float_bits(0.25)], [-3, -3, -12],
                                    0x0000000080000000, 0x0100))
    beats.extend(draw_beats(mesh_vertices(17, "row", 384, (10.0, 20.0, 0.25), (3.25, 2.5, 0.001))))
    beats.append(configuration_beat([float_bits(-4.0), float_bits(-4.0), float_bits(0.0)], [-4, -4, -14],
                                    0x00000000800C0000, 0x0200))
    beats.extend(draw_beats(mesh_vertices(33, "tiled", 1536, (-4.0, -4.0, 0.5), (1.125, 0.875, 0.0003))))

    # Random draw with repeats and partial beats
    pool = [generator.getrandbits(32) for _ in range(150)]
    draw = [random_vertex(pool) for _ in range(401)]
    sizes = [generator.choice((1, 2, 3, 4, 4, 4, 4)) for _ in range(len(draw))]
    beats.extend(draw_beats(draw, sizes=sizes))

    # Every lane mask with and without end of draw, at a draw start and in
    # mid-draw, with data in every lane
    pool = [generator.getrandbits(32) for _ in range(12)]
    for mask in range(16):
        for end_of_draw in (0, 1):
            for opener in ([], [random_vertex(pool)]):
                if opener:
                    beats.append(vertex_beat(opener))
                _, data = vertex_beat([random_vertex(pool) for _ in range(LANES)])
                beats.append((mask | end_of_draw << 5 | junk(10) << 6, data))
                beats.append((1 << 5, 0))

    # Configuration beats with every mask, ending a draw and between draws
    for mask in range(16):
        beats.append(vertex_beat([random_vertex(pool) for _ in range(3)]))
        for side in (mask | (mask & 1) << 5, (15 - mask) | (~mask & 1) << 5):
            beats.append(configuration_beat([coordinate() for _ in range(3)], [-2, -3, -4], junk(64), junk(16),
                                            side_extra=side, filler=junk(512)))
    beats.append((1 << 5, 0))

    return beats


def write_hex(path, lines):
    with open(path, "w") as handle:
        handle.write(GENERATED + "\n")
        handle.write("%08x\n" % len(lines))
        for line in lines:
            handle.write(line + "\n")


def write_cases(directory):
    beats = case_beats()
    index_beats, packed_words = run(beats)
    os.makedirs(directory, exist_ok=True)
    write_hex(os.path.join(directory, "input.hex"),
              ["%04x%0128x" % (side, data) for side, data in beats])
    write_hex(os.path.join(directory, "index.hex"),
              ["%032x" % beat for beat in index_beats])
    write_hex(os.path.join(directory, "packed.hex"),
              ["%x%064x" % (header, data) for header, data in packed_words])
    return len(beats), len(index_beats), len(packed_words)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", metavar="DIRECTORY")
    parser.add_argument("--bank-table", action="store_true")
    arguments = parser.parse_args()
    if arguments.bank_table:
        print(bank_table_literal())
        return 0
    if arguments.cases is None:
        parser.error("--cases or --bank-table is needed")
    counts = write_cases(arguments.cases)
    print("%d input beats, %d index beats, %d packed words" % counts)
    return 0


if __name__ == "__main__":
    sys.exit(main())
