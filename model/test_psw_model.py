#!/usr/bin/env python3
# ============================================================================
# test_psw_model.py  Hand-computed checks of the reference model
# ============================================================================

import fractions
import math
import os
import random
import struct
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import psw_model
from psw_model import float_bits


class Fold(unittest.TestCase):

    def test_fold(self):
        # 0x678 ^ 0x345 ^ 0x012 = 0x52F
        bank = 0xF ^ psw_model.BANK_TABLE[0x52]
        self.assertEqual(psw_model.fold(0x12345678), (bank, 0x52, 0x12345))

    def test_bank_table(self):
        table = psw_model.BANK_TABLE
        self.assertEqual(len(table), 256)
        for number in range(255):
            self.assertNotIn(table[number] ^ table[number + 1], (0, 15))
        # Indices below 65,536 that are 1 or 16 apart lie in distinct banks
        for first in range(65536 - 16):
            for step in (1, 16):
                self.assertNotEqual(psw_model.fold(first)[0], psw_model.fold(first + step)[0])

    def test_bank_table_in_rtl(self):
        path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "psw_hash.sv")
        with open(path) as handle:
            text = handle.read()
        self.assertIn("BANK_TABLE = " + psw_model.bank_table_literal() + ";", text)

    def test_replaced_set(self):
        first = 0x00000123
        second = 0x00001122
        outcomes = psw_model.hash_outcomes([(first, True), (second, False), (first, False), (first, False)])
        self.assertEqual(outcomes, [(False, 0), (False, 1), (False, 2), (True, 2)])


class Quantization(unittest.TestCase):

    def test_ties_to_even(self):
        zero = float_bits(0.0)
        self.assertEqual(psw_model.quantize(float_bits(2.5), zero, 0), 2)
        self.assertEqual(psw_model.quantize(float_bits(3.5), zero, 0), 4)
        self.assertEqual(psw_model.quantize(float_bits(0.5), zero, 0), 0)
        self.assertEqual(psw_model.quantize(float_bits(1.25), zero, -1), 2)
        self.assertEqual(psw_model.quantize(float_bits(0.75), zero, -1), 2)

    def test_floor_before_difference(self):
        # F(-0.001) = floor(-0.256) = -1, so D = -1 and q = 0
        self.assertEqual(psw_model.to_fixed(float_bits(-0.001), 0), -1)
        self.assertEqual(psw_model.quantize(float_bits(-0.001), float_bits(0.0), 0), 0)
        # F(10.3) = floor(2636.8) = 2636, F(0.1) = floor(25.6) = 25, D = 2611, q = 10
        self.assertEqual(psw_model.quantize(float_bits(10.3), float_bits(0.1), 0), 10)

    def test_special_values(self):
        zero = float_bits(0.0)
        self.assertEqual(psw_model.to_fixed(0x00000001, -128), 0)
        self.assertEqual(psw_model.to_fixed(0x807FFFFF, -128), 0)
        self.assertEqual(psw_model.to_fixed(0x7F800000, 0), (1 << 25) - 1)
        self.assertEqual(psw_model.to_fixed(0xFF800000, 0), -(1 << 25))
        self.assertEqual(psw_model.to_fixed(0xFFC00000, 0), -(1 << 25))
        self.assertEqual(psw_model.to_fixed(float_bits(1.0e20), 0), (1 << 25) - 1)
        self.assertEqual(psw_model.quantize(0x7F800000, zero, 0), 65535)
        self.assertEqual(psw_model.quantize(0xFF800000, zero, 0), 0)
        # (2^25 - 1) - (-2^25) rounds to 262144 before the clamp
        self.assertEqual(psw_model.quantize(0x7F800000, 0xFF800000, 0), 65535)

    def test_against_fractions(self):
        generator = random.Random(3)
        for _ in range(2000):
            bits = generator.getrandbits(32)
            exponent = generator.randrange(-128, 128)
            exponent_field = (bits >> 23) & 0xFF
            if exponent_field in (0, 255):
                continue
            value = fractions.Fraction(struct.unpack("<f", struct.pack("<I", bits))[0])
            expected = math.floor(value * fractions.Fraction(2) ** (8 - exponent))
            expected = max(-(1 << 25), min((1 << 25) - 1, expected))
            self.assertEqual(psw_model.to_fixed(bits, exponent), expected)


class Records(unittest.TestCase):

    def test_three_deltas(self):
        # Deltas 3, -2, 0 zigzag to 6, 3, 0, so w = 3 and the record is
        # 3 | 6 << 5 | 3 << 8 = 0x3C3, 14 bits long
        self.assertEqual(psw_model.record((3, 0xFFFE, 0), (0, 0, 0)), (0x3C3, 14))

    def test_wrapped_delta(self):
        # 0 - 65535 wraps to +1, zigzag 2
        self.assertEqual(psw_model.zigzag(0, 65535), 2)
        self.assertEqual(psw_model.zigzag(0x8000, 0), 0xFFFF)
        self.assertEqual(psw_model.record((5, 5, 5), (5, 5, 5)), (0, 5))


class Streams(unittest.TestCase):

    def test_header_word(self):
        configuration = psw_model.Configuration()
        configuration.stream_base = 0x0123456789ABCDEF
        configuration.minimum = [0x3F800000, 0xC0000000, 0x3F000000]
        configuration.exponent = [-3, 4, 0]
        expected = int("0000000000" "00" "04" "FD" "3F000000" "C0000000" "3F800000"
                       "0000" "0102" "0123456789ABCDEF", 16)
        self.assertEqual(psw_model.header_word(configuration, 0x0102), expected)

    def test_small_draw(self):
        zero = float_bits(0.0)
        one = float_bits(1.0)
        beats = psw_model.draw_beats([(5, one, zero, zero), (5, one, zero, zero), (7, zero, zero, zero)])
        index_beats, packed_words = psw_model.run(beats)
        self.assertEqual(index_beats, [0xFFFF_FFFF_FFFF_FFFF_FFFF_4001_0000_4000])
        # q = (1, 0, 0), then (0, 0, 0): zigzag 2 (w = 2, 11 bits), then 1 (w = 1)
        first = 2 | 2 << 5
        second = 1 | 1 << 5
        self.assertEqual(packed_words, [(1, 0), (0, first | second << 11)])

    def test_configuration_closes_draw(self):
        zero = float_bits(0.0)
        beats = [psw_model.configuration_beat([zero] * 3, [0, 0, 0], 0, 7),
                 psw_model.vertex_beat([(9, zero, zero, zero)]),
                 psw_model.configuration_beat([zero] * 3, [0, 0, 0], 0, 20),
                 (0, 0),
                 (1 << 5, 0)]
        index_beats, packed_words = psw_model.run(beats)
        self.assertEqual(index_beats, [0xFFFF_FFFF_FFFF_FFFF_FFFF_FFFF_FFFF_4000, (1 << 128) - 1])
        self.assertEqual(packed_words, [(1, 7 << 64), (0, 0), (1, 20 << 64)])

    def test_mask_taken_from_lane_0(self):
        vertices = [(lane + 3, float_bits(lane + 1.0), 0, 0) for lane in range(4)]
        side, data = psw_model.vertex_beat(vertices)
        for mask in range(16):
            taken = next(value for value in (0b1111, 0b0111, 0b0011, 0b0001, 0) if mask & value == value)
            for end_of_draw in (0, 1 << 5):
                given = psw_model.run([(mask | end_of_draw, data), (1 << 5, 0)])
                expected = psw_model.run([(taken | end_of_draw, data), (1 << 5, 0)])
                self.assertEqual(given, expected, format(mask, "04b"))

    def test_draw_number_wraps(self):
        zero = float_bits(0.0)
        beats = [psw_model.configuration_beat([zero] * 3, [0, 0, 0], 0, 0xFFFF), (1 << 5, 0), (1 << 5, 0)]
        index_beats, packed_words = psw_model.run(beats)
        self.assertEqual(packed_words, [(1, 0xFFFF << 64), (1, 0)])
        self.assertEqual(len(index_beats), 2)

    def test_record_crosses_word(self):
        # x steps by 3 (zigzag 6, 14-bit records) after a 5-bit first record,
        # so 19 records end at bit 257
        beats = []
        for number in range(19):
            beats.append(psw_model.vertex_beat([(number, float_bits(3.0 * number), 0, 0)],
                                               end_of_draw=number == 18))
        index_beats, packed_words = psw_model.run(beats)
        self.assertEqual(len(packed_words), 3)
        self.assertEqual(packed_words[1][1] >> 243, 0b0011000011)
        self.assertEqual(packed_words[2], (0, 0))
        self.assertEqual(len(index_beats), 3)

    def test_segment_restart(self):
        vertices = [(number % 3, 0, 0, 0) for number in range(psw_model.SEGMENT_LENGTH + 2)]
        index_beats, _ = psw_model.run(psw_model.draw_beats(vertices))
        references = [(beat >> (16 * lane)) & 0xFFFF for beat in index_beats for lane in range(8)]
        self.assertEqual(references[:4], [0x4000, 0x4001, 0x4002, 0x0000])
        # 16,384 = 3 * 5,461 + 1, so the new segment starts on index 1
        self.assertEqual(references[psw_model.SEGMENT_LENGTH:psw_model.SEGMENT_LENGTH + 3],
                         [0x4000, 0x4001, 0xFFFF])


class Cases(unittest.TestCase):

    def test_streams_decode(self):
        index_beats, packed_words = psw_model.run(psw_model.case_beats())

        # Index stream: every beat with a pad ends exactly one draw
        draws = []
        current = []
        for beat in index_beats:
            references = [(beat >> (16 * lane)) & 0xFFFF for lane in range(8)]
            if psw_model.PAD in references:
                end = references.index(psw_model.PAD)
                self.assertEqual(references[end:], [psw_model.PAD] * (8 - end))
                draws.append(current + references[:end])
                current = []
            else:
                current += references
        self.assertEqual(current, [])

        # Packed stream: one header per draw, then its record words
        groups = []
        for header, data in packed_words:
            if header:
                groups.append([])
            else:
                groups[-1].append(data)
        self.assertEqual(len(groups), len(draws))

        for references, words in zip(draws, groups):
            new_count = 0
            for number, reference in enumerate(references):
                if number % psw_model.SEGMENT_LENGTH == 0:
                    new_count = 0
                code, slot = reference >> 14, reference & 0x3FFF
                if code == psw_model.CODE_NEW:
                    self.assertEqual(slot, new_count)
                    new_count += 1
                else:
                    self.assertEqual(code, psw_model.CODE_HIT)
                    self.assertLess(slot, new_count)

            bits = sum(word << (256 * number) for number, word in enumerate(words))
            offset = 0
            records = sum(1 for reference in references if reference >> 14 == psw_model.CODE_NEW)
            for _ in range(records):
                width = (bits >> offset) & 0x1F
                self.assertLessEqual(width, 16)
                offset += 5 + 3 * width
            self.assertEqual(len(words), -(-offset // 256))
            self.assertEqual(bits >> offset, 0)

        self.assertLess(len(psw_model.case_beats()), 2000)


if __name__ == "__main__":
    unittest.main()
