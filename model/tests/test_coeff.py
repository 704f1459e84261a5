import unittest
from pathlib import Path

from attock import coeff

SPECIFICATION = Path(__file__).resolve().parents[2] / "doc" / "specification.rst"

# phase 3 row, worked from the standard's taps: sample points 3, 11, ... 91 of the
# eighth-chip response, all at odd points
PHASE_3 = [-18, 40, -23, 56, -95, 310, 310, -95, 56, -23, 40, -18]


class TableTest(unittest.TestCase):
    def setUp(self):
        self.table = coeff.table()

    def test_shape(self):
        self.assertEqual(len(self.table), 8)
        self.assertTrue(all(len(row) == 12 for row in self.table))

    def test_peak(self):
        values = [value for row in self.table for value in row]
        self.assertEqual(max(abs(value) for value in values), 511)
        self.assertEqual(self.table[7][5], 511)
        self.assertTrue(all(-512 <= value <= 511 for value in values))

    def test_mirror_symmetry(self):
        # the response is even about point 47 (phase 7, tap 5); point 95 has no partner
        for phase in range(7):
            for tap in range(12):
                self.assertEqual(self.table[phase][tap], self.table[6 - phase][11 - tap], (phase, tap))
        for tap in range(11):
            self.assertEqual(self.table[7][tap], self.table[7][10 - tap], tap)

    def test_phase_3(self):
        self.assertEqual(self.table[3], PHASE_3)

    def test_even_points_are_standard_taps(self):
        half = coeff.baseband()
        scale = 511 / max(abs(p) for p in coeff.eighth_chip_response())
        for phase in range(0, 8, 2):
            for tap in range(12):
                expected = half[(phase + 8 * tap) // 2] * scale
                self.assertLessEqual(abs(self.table[phase][tap] - expected), 0.5)

    def test_specification_table(self):
        lines = SPECIFICATION.read_text().splitlines()
        header = next(index for index, line in enumerate(lines) if line.split()[:3] == ["phase", "tap", "0"])
        rows = [[int(value) for value in line.split()] for line in lines[header + 2:header + 10]]
        self.assertEqual(rows, [[phase] + row for phase, row in enumerate(self.table)])


if __name__ == "__main__":
    unittest.main()
