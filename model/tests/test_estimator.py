import unittest

from attock import Estimator, finger_word, split_finger_word


def settle(estimator, path, symbol_i, symbol_q, count):
    for _ in range(count):
        estimator.update(finger_word(path, symbol_i, symbol_q))


class WordTest(unittest.TestCase):
    def test_fields(self):
        self.assertEqual(split_finger_word(0xB0002001), (11, -8191, 0))
        self.assertEqual(split_finger_word(0xF7FFFFFF), (15, -1, 8191))
        self.assertEqual(finger_word(3, -2, 5), 0x30017FFE)


class FilterTest(unittest.TestCase):
    def test_first_steps(self):
        estimator = Estimator(shift=3)
        estimator.update(finger_word(0, 1000, -1000))
        self.assertEqual(estimator.state[0], [16000, -16000])
        estimator.update(finger_word(0, 1000, -1000))
        self.assertEqual(estimator.state[0], [30000, -30000])

    def test_shift_rounds_toward_minus_infinity(self):
        estimator = Estimator(shift=7)
        estimator.update(finger_word(4, -1, 1))
        estimator.update(finger_word(4, -1, 1))
        self.assertEqual(estimator.state[4], [-2, 1])
        self.assertEqual(estimator.estimates()[4], (-1, 0))

    def test_shift_zero_follows_input(self):
        estimator = Estimator(shift=0)
        estimator.update(finger_word(2, -8192, 8191))
        self.assertEqual(estimator.estimates()[2], (-512, 511))

    def test_full_scale(self):
        estimator = Estimator(shift=7)
        settle(estimator, 1, -8192, 8191, 4000)
        self.assertEqual(estimator.estimates()[1], (-512, 511))

    def test_change_of_shift_keeps_scale(self):
        # 3,200 x 2^7 >> 11 is 200; approached from below the state stops 2^k - 1 short of it
        estimator = Estimator(shift=2)
        settle(estimator, 6, 3200, -3200, 200)
        self.assertEqual(estimator.estimates()[6], (199, -200))
        estimator.shift = 5
        settle(estimator, 6, 3200, -3200, 1)
        self.assertEqual(estimator.estimates()[6], (199, -200))
        settle(estimator, 6, 3200, -3200, 400)
        self.assertEqual(estimator.estimates()[6], (199, -200))
        estimator.shift = 2
        settle(estimator, 6, 3200, -3200, 1)
        self.assertEqual(estimator.estimates()[6], (199, -200))

    def test_paths_are_independent(self):
        estimator = Estimator()
        settle(estimator, 11, 4000, 0, 100)
        self.assertEqual(estimator.estimates()[:11], [(0, 0)] * 11)
        self.assertEqual(estimator.estimates()[11], (249, 0))

    def test_unknown_path_dropped(self):
        estimator = Estimator()
        for path in range(12, 16):
            self.assertFalse(estimator.update(finger_word(path, 4000, 4000)))
        self.assertTrue(estimator.update(finger_word(0, 0, 0)))
        self.assertEqual(estimator.state, [[0, 0]] * 12)

    def test_shift_range(self):
        with self.assertRaises(ValueError):
            Estimator(shift=8)


if __name__ == "__main__":
    unittest.main()
