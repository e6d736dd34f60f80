# ===========================================================================
# test_arith.py : rounding, saturation, kernel and phasor checks
# ===========================================================================

import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import arith


class Rounding(unittest.TestCase):

    def test_ties_away_from_zero(self):
        cases = [
            (3, 1, 2),
            (-3, 1, -2),
            (1, 1, 1),
            (-1, 1, -1),
            (5, 2, 1),
            (-5, 2, -1),
            (6, 2, 2),
            (-6, 2, -2),
            (7, 2, 2),
            (-7, 2, -2),
            (-2, 2, -1),
            (-9, 0, -9),
        ]
        for value, shift, expected in cases:
            self.assertEqual(arith.rnd(value, shift), expected, (value, shift))

    def test_saturation(self):
        self.assertEqual(arith.sat(1 << 17, 18), (1 << 17) - 1)
        self.assertEqual(arith.sat(-(1 << 17) - 1, 18), -(1 << 17))
        self.assertEqual(arith.sat(-(1 << 17), 18), -(1 << 17))
        self.assertEqual(arith.rnd_sat(4 * 32767 + 2, 2, 16), 32767)


class Kernel(unittest.TestCase):

    def test_square_full_scale(self):
        self.assertEqual(arith.square((-32768, 0)), (65536, 0))
        self.assertEqual(arith.square((-32768, -32768)), (0, 131071))
        self.assertEqual(arith.square((3, 1)), (0, 0))
        self.assertEqual(arith.square((128, 64)), (1, 1))

    def test_cross_product_conjugates_y(self):
        # (s)·conj(j·2^16) = -j·s
        self.assertEqual(arith.cross((1000, 0), (0, 1 << 15)), (0, -500))
        self.assertEqual(arith.cross((131071, 131071), (-32768, -32768)), (-131071, 0))
        self.assertEqual(arith.cross((-131072, -131072), (-32768, -32768)), (131071, 0))

    def test_operands(self):
        self.assertEqual(arith.operands(1, "A", "B"), ("A", "B"))
        self.assertEqual(arith.operands(2, "A", "B"), ("B", "A"))


class Phasor(unittest.TestCase):

    def test_table(self):
        self.assertEqual(len(arith.PHASOR_TABLE), 257)
        self.assertEqual(arith.PHASOR_TABLE[0], 32767)
        self.assertEqual(arith.PHASOR_TABLE[128], 23170)
        self.assertEqual(arith.PHASOR_TABLE[255], 201)
        self.assertEqual(arith.PHASOR_TABLE[256], 0)

    def test_quadrants(self):
        self.assertEqual(arith.phasor(0), (32767, 0))
        self.assertEqual(arith.phasor(256), (0, 32767))
        self.assertEqual(arith.phasor(512), (-32767, 0))
        self.assertEqual(arith.phasor(768), (0, -32767))
        self.assertEqual(arith.phasor(128), (23170, 23170))
        self.assertEqual(arith.phasor(384), (-23170, 23170))
        self.assertEqual(arith.phasor(640), (-23170, -23170))
        self.assertEqual(arith.phasor(896), (23170, -23170))
        self.assertEqual(arith.phasor(1), (32766, 201))
        self.assertEqual(arith.phasor(1023), (32766, -201))

    def test_phase_index(self):
        self.assertEqual(arith.phasor_index(0xFFC00000), 1023)
        self.assertEqual(arith.phasor_index(0x003FFFFF), 0)

    def test_rotation(self):
        self.assertEqual(arith.rotate((1000, -1000), arith.phasor(0)), (1000, -1000))
        self.assertEqual(arith.rotate((1000, 0), arith.phasor(256)), (0, 1000))
        self.assertEqual(arith.rotate((131071, 131071), arith.phasor(128)), (0, 131071))


class Filter(unittest.TestCase):

    def test_conjugate_coefficient(self):
        # conj(j)·(1·2^10) at shift 4 rounds by 10
        self.assertEqual(arith.estimate([(0, 1)], [(1 << 10, 0)], 4), (0, -1))
        self.assertEqual(arith.estimate([(1, 0)], [(0, 3 << 9)], 4), (0, 2))

    def test_shift_fifteen_acts_as_fourteen(self):
        coefficients = [(2047, -2048), (5, 7)]
        regressor = [(131071, -131072), (-77777, 4321)]
        self.assertEqual(arith.estimate(coefficients, regressor, 15),
                         arith.estimate(coefficients, regressor, 14))
        self.assertNotEqual(arith.estimate(coefficients, regressor, 13),
                            arith.estimate(coefficients, regressor, 14))

    def test_estimate_saturates(self):
        self.assertEqual(arith.estimate([(-2048, 0)] * 4, [(-131072, 131071)] * 4, 0),
                         (131071, -131072))


class Subtraction(unittest.TestCase):

    def test_residual_and_output(self):
        error = arith.residual((-32768, 32767), (131071, -131072), (131071, -131072))
        self.assertEqual(error, (-393214, 393212))
        self.assertEqual(arith.output_sample(error), (-32768, 32767))
        self.assertEqual(arith.output_sample(arith.residual((5, -5), (2, -2), (0, 0))), (5, -5))
        self.assertEqual(arith.output_sample(arith.residual((5, -5), (0, 0), (0, 0))), (5, -5))


if __name__ == "__main__":
    unittest.main()
