"""Hand-worked cases of the reference model."""

import math
import unittest
from fractions import Fraction

import bwe_model as m


def unity_config():
    config = m.Config()
    for panel in range(m.PANELS):
        for entry in range(m.TABLE_ENTRIES):
            config.table[panel][entry] = m.CalEntry(2047, 0, 1023)
    return config


def one_vector(exponent, frequency_bin, beams):
    return m.Vector(exponent, frequency_bin, [m.Beam(i, q, k) for i, q, k in beams])


class TwiddleTable(unittest.TestCase):
    def test_first_octant(self):
        self.assertEqual(m.COS[:9], [2047, 2008, 1891, 1702, 1447, 1137, 783, 399, 0])

    def test_symmetry(self):
        for a in range(1, 16):
            self.assertEqual(m.COS[16 - a], -m.COS[a])
        for a in range(1, 32):
            self.assertEqual(m.COS[32 - a], m.COS[a])

    def test_against_cosine(self):
        for a in range(32):
            self.assertEqual(m.COS[a], round(2047 * math.cos(2 * math.pi * a / 32)))

    def test_sine(self):
        self.assertEqual(m.twiddle(0), (2047, 0))
        self.assertEqual(m.twiddle(1), (2008, 399))
        self.assertEqual(m.twiddle(8), (0, 2047))
        self.assertEqual(m.twiddle(20), (-1447, -1447))

    def test_angle(self):
        self.assertEqual(m.angle_at(31, 15, 15, 7), (31 * 15 + 2 * 15 * 7) % 32)
        self.assertEqual(m.angle_at(1, 0, 4, 0), 4)


class OneBeam(unittest.TestCase):
    # I = 1000, Q = -500 at angle 0 with a unity entry:
    # B = (2047000 >> 11, -1023500 >> 11) = (999, -500)
    # K = (2044953 >> 11, -1023500 >> 11) = (998, -500)
    # V = (1020954 >> 10, -511500 >> 10) = (997, -500), s = 0
    def test_angle_zero(self):
        config = unity_config()
        vector = one_vector(3, 0, [(1000, -500, 0)])
        b = m.beamspace_sum(vector, config, 5, 2)
        self.assertEqual(b, (999, -500))
        self.assertEqual(m.calibrate(*b, config.table[0][0]), (997, -500))
        exponent, mantissas = m.position_weights(vector, config, 0)
        self.assertEqual(exponent, 3)
        self.assertEqual(mantissas, [(997, -500)] * 16)
        words = m.output_words(vector, config)
        self.assertEqual(words[0][0], 0x13E0C3E5)
        self.assertEqual(words[0][1], 0x03E0C3E5)
        self.assertEqual(words[0][63], 0x23E0C3E5)
        self.assertEqual(words[1][0], 0x13E0C3E5)


class FullScale(unittest.TestCase):
    # Sixteen beams of 2047 at angle 0: A_I = 16 * 2047 * 2047 = 67043344,
    # B_I = 32736, K_I = 67010592 >> 11 = 32720, V_I = 33472560 >> 10 = 32688.
    # The block shift is 4 (32688 >> 4 = 2043).
    def setUp(self):
        self.config = unity_config()

    def test_sum(self):
        vector = one_vector(15, 0, [(2047, 0, 0)] * 16)
        self.assertEqual(m.beamspace_sum(vector, self.config, 0, 0), (32736, 0))
        values = m.element_values(vector, self.config, 0)
        self.assertEqual(values[0], (32688, 0))
        self.assertEqual(m.block_shift(values), 4)

    def test_exponent_saturates(self):
        for exponent, mantissa in ((15, 2047), (14, 2047), (13, 2047), (12, 2047), (11, 2043), (0, 2043)):
            vector = one_vector(exponent, 0, [(2047, 0, 0)] * 16)
            got_exponent, mantissas = m.position_weights(vector, self.config, 7)
            self.assertEqual(got_exponent, min(15, exponent + 4))
            self.assertEqual(mantissas[0], (mantissa, 0))

    def test_negative_clamp(self):
        # B_I = -32752, K_I = -67043344 >> 11 = -32737, V_I = -33489951 >> 10 = -32706
        vector = one_vector(15, 0, [(-2048, 0, 0)] * 16)
        values = m.element_values(vector, self.config, 0)
        self.assertEqual(values[5], (-32706, 0))
        self.assertEqual(m.position_weights(vector, self.config, 0), (15, [(-2048, 0)] * 16))
        vector.exponent = 11
        self.assertEqual(m.position_weights(vector, self.config, 0), (15, [(-2045, 0)] * 16))

    def test_output_word(self):
        vector = one_vector(15, 0, [(2047, 0, 0)] * 16)
        words = m.output_words(vector, self.config)
        self.assertEqual(words[1][0], 0x1F0007FF)
        self.assertEqual(words[1][63], 0x2F0007FF)


class Rounding(unittest.TestCase):
    values = [(4094, 0), (5, 7), (-5, -3), (3, 1)] + [(0, 0)] * 12

    def test_truncate(self):
        exponent, mantissas = m.renormalize(self.values, 2, m.TRUNCATE)
        self.assertEqual(exponent, 3)
        self.assertEqual(mantissas[:4], [(2047, 0), (2, 3), (-3, -2), (1, 0)])

    def test_ties_to_even(self):
        exponent, mantissas = m.renormalize(self.values, 2, m.HALF_EVEN)
        self.assertEqual(exponent, 3)
        self.assertEqual(mantissas[:4], [(2047, 0), (2, 4), (-2, -2), (2, 0)])

    def test_two_bit_shift(self):
        values = [(8000, 6), (10, 14), (7, 5)] + [(0, 0)] * 13
        exponent, mantissas = m.renormalize(values, 0, m.HALF_EVEN)
        self.assertEqual(exponent, 2)
        self.assertEqual(mantissas[:3], [(2000, 2), (2, 4), (2, 1)])

    def test_half_clamped(self):
        # 4095 / 2 = 2047.5 rounds to 2048 and is clamped to 2047
        values = [(4095, -4095)] + [(0, 0)] * 15
        self.assertEqual(m.renormalize(values, 0, m.TRUNCATE), (1, [(2047, -2048)] + [(0, 0)] * 15))
        self.assertEqual(m.renormalize(values, 0, m.HALF_EVEN), (1, [(2047, -2048)] + [(0, 0)] * 15))

    def test_no_shift(self):
        values = [(2047, -2048)] * 16
        self.assertEqual(m.renormalize(values, 9, m.HALF_EVEN), (9, [(2047, -2048)] * 16))

    def test_saturated_exponent(self):
        # E_in = 14 with s = 2 gives the shift 1: 6001 / 2 = 3000.5 is clamped, 4001 / 2 = 2000.5 goes to 2000 and 4003 / 2 = 2001.5 to 2002
        values = [(6001, 4001), (4003, -4003)] + [(0, 0)] * 14
        exponent, mantissas = m.renormalize(values, 14, m.HALF_EVEN)
        self.assertEqual(exponent, 15)
        self.assertEqual(mantissas[:2], [(2047, 2000), (2002, -2002)])

    def test_ties_every_shift(self):
        for shift in range(1, 8):
            half = 1 << (shift - 1)
            for quotient in (-2048, -7, -6, -1, 0, 1, 4, 2046, 2047):
                tie = (quotient << shift) + half
                rounded = min(quotient + (quotient & 1), 2047)
                self.assertEqual(m.shift_value(tie, shift, m.HALF_EVEN), rounded, (shift, quotient))
                self.assertEqual(m.shift_value(tie, shift, m.TRUNCATE), quotient)

    def test_one_lsb_either_side(self):
        for shift in range(1, 8):
            half = 1 << (shift - 1)
            for quotient in (-2048, -5, -2, -1, 0, 3, 8, 2046):
                tie = (quotient << shift) + half
                self.assertEqual(m.shift_value(tie - 1, shift, m.HALF_EVEN), quotient, (shift, quotient))
                self.assertEqual(m.shift_value(tie + 1, shift, m.HALF_EVEN), quotient + 1, (shift, quotient))

    def test_worked_examples(self):
        # s = 3: 20 is 2.5, 28 is 3.5, 21 is 2.625, -20 is -2.5, -28 is -3.5
        cases = [(20, 2, 2), (28, 3, 4), (21, 2, 3), (-20, -3, -2), (-28, -4, -4), (-4, -1, 0), (4, 0, 0)]
        for value, truncated, rounded in cases:
            self.assertEqual(m.shift_value(value, 3, m.TRUNCATE), truncated)
            self.assertEqual(m.shift_value(value, 3, m.HALF_EVEN), rounded)

    def test_shift_zero(self):
        for value in (-2048, -2047, -5, -1, 0, 1, 3, 2046, 2047):
            self.assertEqual(m.shift_value(value, 0, m.HALF_EVEN), value)
        values = [(2047, -2047), (-3, 5)] + [(0, 0)] * 14
        self.assertEqual(m.renormalize(values, 4, m.HALF_EVEN), (4, values))

    def test_carry_clamped(self):
        # 2047.5 rounds to 2048 and is clamped, in I and in Q, at each shift the block exponent can pick
        for shift in range(1, 7):
            tie = 4095 << (shift - 1)
            values = [(tie, 0), (0, tie), (tie - 1, -1)] + [(0, 0)] * 13
            exponent, mantissas = m.renormalize(values, 0, m.HALF_EVEN)
            self.assertEqual(exponent, shift)
            self.assertEqual(mantissas[:3], [(2047, 0), (0, 2047), (2047, 0)])
        for shift in range(2, 7):
            above = (4095 << (shift - 1)) + 1
            values = [(above, above)] + [(0, 0)] * 15
            self.assertEqual(m.renormalize(values, 0, m.HALF_EVEN), (shift, [(2047, 2047)] + [(0, 0)] * 15))

    def test_negative_end(self):
        # -2047.5 is a tie whose even neighbour is -2048, and one LSB above it rounds to -2047
        for shift in range(1, 7):
            tie = -4095 << (shift - 1)
            values = [(tie, -2048 << shift), (tie + 1, tie)] + [(0, 0)] * 14
            exponent, mantissas = m.renormalize(values, 0, m.HALF_EVEN)
            self.assertEqual(exponent, shift)
            self.assertEqual(mantissas[:2], [(-2048, -2048), (-2047, -2048)])

    def test_against_exact_rounding(self):
        # Python's round() of a fraction is round half to even
        for shift in range(8):
            for value in list(range(-70000, 70000, 37)) + list(range(-4200, -3900)) + list(range(3900, 4200)):
                expected = m.clamp(round(Fraction(value, 1 << shift)))
                self.assertEqual(m.shift_value(value, shift, m.HALF_EVEN), expected, (value, shift))

    def test_nothing_below_minimum(self):
        # Without a saturated exponent V >> s is at least -2048, so no mantissa needs the lower clamp
        for shift in range(1, 7):
            for value in range((-2048 << shift), (-2048 << shift) + (3 << shift)):
                self.assertEqual(m.shift_value(value, shift, m.HALF_EVEN), round(Fraction(value, 1 << shift)))

    def test_saturated_negative_end(self):
        # E_in = 14 with s = 2 gives the shift 1: -4097 is -2048.5 and rounds to -2048,
        # -4099 is -2049.5 and rounds to -2050, which is clamped, and -4098 is clamped from -2049
        values = [(-4097, -4099), (-4098, 4097)] + [(0, 0)] * 14
        exponent, mantissas = m.renormalize(values, 14, m.HALF_EVEN)
        self.assertEqual(exponent, 15)
        self.assertEqual(mantissas[:2], [(-2048, -2048), (-2048, 2047)])

    def test_largest_value(self):
        # Sixteen beams of (-2048, -2048) at angle 0 with the entry (-2048, -2048, 1023):
        # B = (-32752, -32752), K_Q = 134152192 >> 11 = 65504, V_Q = 67010592 >> 10 = 65440.
        # No element value reaches 2^16 in magnitude, so the block shift stops at 5.
        config = unity_config()
        config.table[0][0] = m.CalEntry(-2048, -2048, 1023)
        vector = one_vector(0, 0, [(-2048, -2048, 0)] * 16)
        values = m.element_values(vector, config, 0)
        self.assertEqual(values[0], (0, 65440))
        self.assertEqual(m.block_shift(values), 5)


class PanelMap(unittest.TestCase):
    # Codebook entry 1 is kx = 1, so element 0 of position 1 (x = 4) has a = 4
    # and the twiddle (1447, 1447). I = 1024 gives B = (723, 723).
    # Panel 6 sits at position 1 with the entry (1024, -1024, 512) at element 0, bin 2:
    # K = (1480704 >> 11, 0) = (723, 0), V = (370176 >> 10, 0) = (361, 0).
    def test_swapped_panels(self):
        config = unity_config()
        config.codebook[1] = (1, 0)
        config.panel_map = [0, 6, 2, 3, 4, 5, 1, 7]
        config.table[6][m.table_index(0, 2)] = m.CalEntry(1024, -1024, 512)
        vector = one_vector(4, 2, [(1024, 0, 1)])
        self.assertEqual(m.beamspace_sum(vector, config, 4, 0), (723, 723))
        exponent, mantissas = m.position_weights(vector, config, 1)
        self.assertEqual(exponent, 4)
        self.assertEqual(mantissas[0], (361, 0))
        identity = config.copy()
        identity.panel_map = list(range(8))
        # unity entry: K = (1479981 >> 11, 1479981 >> 11) = (722, 722), V = (721, 721)
        self.assertEqual(m.position_weights(vector, identity, 1)[1][0], (721, 721))

    def test_position_keeps_coordinates(self):
        config = unity_config()
        config.codebook[0] = (3, 5)
        vector = one_vector(0, 0, [(700, 300, 0)])
        swapped = config.copy()
        swapped.panel_map = [7, 6, 5, 4, 3, 2, 1, 0]
        self.assertEqual(m.output_words(vector, config), m.output_words(vector, swapped))

    def test_permutation(self):
        self.assertTrue(m.is_permutation([3, 1, 2, 0, 7, 6, 5, 4]))
        self.assertFalse(m.is_permutation([0, 1, 2, 3, 4, 5, 6, 6]))


class InputParser(unittest.TestCase):
    def good(self, count, exponent=1, frequency_bin=0):
        words = [m.header_word(exponent, count, frequency_bin)]
        words += [m.beam_word(k, -k, k % 16) for k in range(count)]
        return words

    def test_good_vector(self):
        vectors, errors = m.parse(self.good(3, 5, 9))
        self.assertEqual(errors, 0)
        self.assertEqual(len(vectors), 1)
        position, vector = vectors[0]
        self.assertEqual((position, vector.exponent, vector.frequency_bin), (0, 5, 9))
        self.assertEqual([(b.coef_i, b.coef_q, b.index) for b in vector.beams], [(0, 0, 0), (1, -1, 1), (2, -2, 2)])

    def test_ignored_bits(self):
        words = [m.header_word(5, 2, 9, ignored=(1 << 62) - 1), m.beam_word(-1, 7, 3, ignored=(1 << 62) - 1), m.beam_word(0, 0, 0)]
        vectors, errors = m.parse(words)
        self.assertEqual(errors, 0)
        self.assertEqual(vectors[0][1].exponent, 5)
        self.assertEqual(vectors[0][1].beams[0], m.Beam(-1, 7, 3))

    def test_malformed_kinds(self):
        cases = [
            [m.header_word(1, 0, 0)],
            [m.header_word(1, 17, 0)],
            [m.header_word(1, 31, 0)],
            [m.beam_word(1, 1, 1)],
            [0],
            [3 << 62],
        ]
        for words in cases:
            vectors, errors = m.parse(words + self.good(2))
            self.assertEqual((len(vectors), errors), (1, 1))
            self.assertEqual(vectors[0][0], len(words))

    def test_aborts(self):
        # a good header aborts the open vector and opens its own
        words = self.good(4)[:3] + self.good(2)
        vectors, errors = m.parse(words)
        self.assertEqual((len(vectors), errors), (1, 1))
        self.assertEqual(vectors[0][0], 3)
        # a bad header aborts and opens nothing, so the next beams are errors too
        words = self.good(4)[:3] + [m.header_word(0, 0, 0)] + self.good(4)[1:]
        vectors, errors = m.parse(words)
        self.assertEqual((len(vectors), errors), (0, 5))
        # an invalid word inside a vector
        words = self.good(4)[:2] + [0] + self.good(1)
        self.assertEqual(len(m.parse(words)[0]), 1)

    def test_header_while_disabled(self):
        # a good header taken with ENABLE at 0 aborts the open vector and opens nothing
        parser = m.Parser()
        words = self.good(4)[:2] + self.good(2)
        done = [parser.feed(word, position, enabled=position != 2) for position, word in enumerate(words)]
        self.assertEqual(done, [None] * 5)
        self.assertEqual((parser.errors, parser.vector_open), (3, False))
        with self.assertRaises(ValueError):
            m.Parser().feed(self.good(1)[0], enabled=False)

    def test_many_aborts(self):
        words = []
        for _ in range(9):
            words += self.good(16)[:10]
        words += self.good(16)
        vectors, errors = m.parse(words)
        self.assertEqual((len(vectors), errors), (1, 9))

    def test_saturation(self):
        parser = m.Parser()
        for _ in range(65540):
            parser.feed(0)
        self.assertEqual(parser.errors, 65535)


class Registers(unittest.TestCase):
    def test_addresses(self):
        self.assertEqual(m.cal_lo_address(0, 0), 0x1000)
        self.assertEqual(m.cal_hi_address(7, 255), 0x1000 + 512 * 7 + 511)
        self.assertEqual(m.codebook_value(31, 15), 0xF1F)
        self.assertEqual(m.codebook_fields(0xFFFFFFFF), (31, 15))

    def test_entry_halves(self):
        entry = m.CalEntry(-2048, 2047, 1023)
        self.assertEqual(entry.lo_value(), 0x7FF800)
        self.assertEqual(entry.hi_value(), 0x3FF)
        self.assertEqual(m.cal_entry_from_registers(entry.lo_value(), entry.hi_value()), entry)

    def test_core_reset(self):
        config = unity_config()
        config.codebook[3] = (4, 4)
        config.panel_map = [1, 0, 2, 3, 4, 5, 6, 7]
        config.table[2][7] = m.CalEntry(5, 6, 7)
        after = config.reset_core()
        self.assertEqual(after.codebook, [(0, 0)] * 16)
        self.assertEqual(after.panel_map, list(range(8)))
        self.assertEqual(after.table[2][7], m.CalEntry(5, 6, 7))


if __name__ == "__main__":
    unittest.main()
