import random
import unittest

from attock import pn

# first chips after the run of fifteen zeros, worked from the recursions with the register
# history 1 followed by fourteen zeros
FIRST_CHIPS_I = [1, 0, 1, 0, 1, 0, 0, 1, 0, 0, 1, 1, 1, 0, 1, 0]
FIRST_CHIPS_Q = [1, 0, 0, 1, 1, 1, 1, 0, 1, 0, 1, 1, 1, 0, 1, 0]

# characteristic polynomials of the standard, as exponents
POLYNOMIAL_I = (15, 13, 9, 8, 7, 5, 0)
POLYNOMIAL_Q = (15, 12, 11, 10, 6, 5, 4, 3, 0)


def zero_runs(chips):
    """Lengths of the circular runs of zeros."""
    start = chips.index(1)
    rotated = chips[start:] + chips[:start]
    runs = []
    length = 0
    for chip in rotated + [1]:
        if chip:
            if length:
                runs.append(length)
            length = 0
        else:
            length += 1
    return runs


class PolynomialTest(unittest.TestCase):
    def test_delays_match_polynomials(self):
        for polynomial, delays in ((POLYNOMIAL_I, pn.I_DELAYS), (POLYNOMIAL_Q, pn.Q_DELAYS)):
            self.assertEqual(sorted(15 - e for e in polynomial if e != 15), sorted(delays))

    def test_m_sequence_period(self):
        # 32,767 = 7 x 31 x 151, so the state must come back after 32,767 steps and no divisor
        for delays, mseq in ((pn.I_DELAYS, pn.MSEQ_I), (pn.Q_DELAYS, pn.MSEQ_Q)):
            start = pn.window(mseq, 0)
            for divisor in (7, 31, 151):
                state = pn.apply_columns(pn.mseq_matrix_power(delays, pn.MSEQ_PERIOD // divisor), start)
                self.assertNotEqual(state, start)
            self.assertEqual(pn.apply_columns(pn.mseq_matrix_power(delays, pn.MSEQ_PERIOD), start), start)


class SequenceTest(unittest.TestCase):
    def test_period_and_balance(self):
        for chips in (pn.CHIPS_I, pn.CHIPS_Q):
            self.assertEqual(len(chips), 32768)
            self.assertEqual(sum(chips), 16384)

    def test_single_run_of_fifteen_zeros_before_chip_zero(self):
        for chips in (pn.CHIPS_I, pn.CHIPS_Q):
            runs = zero_runs(chips)
            self.assertEqual(max(runs), 15)
            self.assertEqual(runs.count(15), 1)
            self.assertEqual(chips[0], 1)
            self.assertEqual(chips[-15:], [0] * 15)

    def test_first_chips(self):
        self.assertEqual(pn.CHIPS_I[:16], FIRST_CHIPS_I)
        self.assertEqual(pn.CHIPS_Q[:16], FIRST_CHIPS_Q)

    def test_recursion_outside_the_inserted_zero(self):
        for chips, delays in ((pn.CHIPS_I, pn.I_DELAYS), (pn.CHIPS_Q, pn.Q_DELAYS)):
            mseq = chips[:pn.INSERT_INDEX] + chips[pn.INSERT_INDEX + 1:]
            for n in range(15, pn.MSEQ_PERIOD):
                value = 0
                for d in delays:
                    value ^= mseq[n - d]
                self.assertEqual(mseq[n], value, n)


class GeneratorTest(unittest.TestCase):
    def stepped(self, delays, chips):
        state = pn.window(chips, 0)
        windows = []
        for _ in range(pn.PERIOD):
            windows.append(state)
            state = pn.step(delays, state)
        self.assertEqual(state, windows[0])
        return windows

    def test_stepped_generator_follows_the_sequence(self):
        for delays, chips in ((pn.I_DELAYS, pn.CHIPS_I), (pn.Q_DELAYS, pn.CHIPS_Q)):
            windows = self.stepped(delays, chips)
            self.assertEqual([w & 1 for w in windows], chips)

    def test_seek_matches_stepped_generator(self):
        picks = random.Random(5).sample(range(21, 32730), 60)
        chips_at = list(range(32730, 32768)) + list(range(0, 21)) + picks
        for delays, mseq, chips in ((pn.I_DELAYS, pn.MSEQ_I, pn.CHIPS_I), (pn.Q_DELAYS, pn.MSEQ_Q, pn.CHIPS_Q)):
            windows = self.stepped(delays, chips)
            for q in chips_at:
                self.assertEqual(pn.seek_window(delays, mseq, q), windows[q], q)


if __name__ == "__main__":
    unittest.main()
