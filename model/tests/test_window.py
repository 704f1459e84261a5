import random
import time
import unittest

from attock import coeff, pn
from attock.window import (
    PathEntry, clamp_output, lane_start, lane_windows, pack_sample, passes, path_groups,
    process_window, regenerated, round_lane_sum, saturate, unpack_sample,
)

TABLE = coeff.table()


def random_paths(generator, count):
    paths = [PathEntry() for _ in range(12)]
    for index in generator.sample(range(12), count):
        paths[index] = PathEntry(generator.randrange(512), generator.randrange(4096), True)
    return paths


def random_estimates(generator, limit=512):
    return [(generator.randrange(-limit, limit), generator.randrange(-limit, limit)) for _ in range(12)]


def random_samples(generator):
    return [generator.randrange(1 << 16) for _ in range(2048)]


def shaped_directly(entry, pn_time, n, chips):
    """The regeneration formula, chip by chip."""
    u = (8 * pn_time + 4 * n - entry.delay - 512 * entry.offset) % (8 * 32768)
    phase = u % 8
    newest = u // 8
    return sum(TABLE[phase][j] * (1 - 2 * chips[(newest - j) % 32768]) for j in range(12))


def output_directly(samples, paths, pn_time, estimates, lanes, n):
    """Cancelled sample n from the number formats, one pass at a time."""
    enabled = [index for index, entry in enumerate(paths) if entry.enable]
    groups = [enabled[g:g + lanes] for g in range(0, len(enabled), lanes)] or [[]]
    stored = (0, 0)
    for group in groups:
        total_i = 0
        total_q = 0
        for index in group:
            yi = shaped_directly(paths[index], pn_time, n, pn.CHIPS_I)
            yq = shaped_directly(paths[index], pn_time, n, pn.CHIPS_Q)
            ei, eq = estimates[index]
            total_i += yi * ei - yq * eq
            total_q += yi * eq + yq * ei
        lane_i = max(-32768, min(32767, (total_i + 256) // 512))
        lane_q = max(-32768, min(32767, (total_q + 256) // 512))
        stored = (max(-32768, min(32767, stored[0] + lane_i)), max(-32768, min(32767, stored[1] + lane_q)))
    sample_i, sample_q = unpack_sample(samples[n])
    return pack_sample(max(-127, min(127, sample_i - stored[0])), max(-127, min(127, sample_q - stored[1])))


class FormatTest(unittest.TestCase):
    def test_half_up_ties(self):
        self.assertEqual(round_lane_sum(256), 1)
        self.assertEqual(round_lane_sum(255), 0)
        self.assertEqual(round_lane_sum(-256), 0)
        self.assertEqual(round_lane_sum(-257), -1)
        self.assertEqual(round_lane_sum(-768), -1)
        self.assertEqual(round_lane_sum(768), 2)

    def test_lane_sum_saturation(self):
        self.assertEqual(round_lane_sum(32767 * 512 + 255), 32767)
        self.assertEqual(round_lane_sum(32767 * 512 + 256), 32767)
        self.assertEqual(round_lane_sum(5 * 6132 * 512 * 512), 32767)
        self.assertEqual(round_lane_sum(-32768 * 512 - 256), -32768)
        self.assertEqual(round_lane_sum(-5 * 6132 * 512 * 512), -32768)

    def test_stored_sum_saturation(self):
        self.assertEqual(saturate(32767 + 1, 16), 32767)
        self.assertEqual(saturate(-32768 - 1, 16), -32768)
        self.assertEqual(saturate(-32768, 16), -32768)

    def test_symmetric_output(self):
        self.assertEqual(clamp_output(-128), -127)
        self.assertEqual(clamp_output(-127), -127)
        self.assertEqual(clamp_output(127), 127)
        self.assertEqual(clamp_output(128), 127)
        self.assertEqual(clamp_output(-32768 - 127), -127)

    def test_sample_packing(self):
        self.assertEqual(unpack_sample(0x80FF), (-1, -128))
        self.assertEqual(pack_sample(-1, -128), 0x80FF)
        self.assertEqual(unpack_sample(0x7F01), (1, 127))


class PathTest(unittest.TestCase):
    def test_word_fields(self):
        entry = PathEntry.from_word(0xFFFFFFFF)
        self.assertEqual((entry.offset, entry.delay, entry.enable), (511, 4095, True))
        self.assertEqual(entry.to_word(), 0x80FFF1FF)
        self.assertEqual(PathEntry(3, 17, False).to_word(), (17 << 12) | 3)
        self.assertFalse(PathEntry.from_word(0x7FFFFFFF).enable)
        self.assertTrue(PathEntry.from_word(0x80000000).enable)

    def test_passes(self):
        for enabled, lanes, expected in ((0, 4, 1), (1, 4, 1), (4, 4, 1), (5, 4, 2), (12, 4, 3),
                                         (12, 5, 3), (9, 5, 2), (12, 3, 4)):
            paths = [PathEntry(enable=index < enabled) for index in range(12)]
            self.assertEqual(passes(paths, lanes), expected)
            self.assertEqual(len(path_groups(paths, lanes)), expected)

    def test_groups_in_index_order(self):
        paths = [PathEntry(enable=index in (1, 2, 5, 7, 8, 11)) for index in range(12)]
        self.assertEqual(path_groups(paths, 4), [[1, 2, 5, 7], [8, 11]])

    def test_lane_start(self):
        self.assertEqual(lane_start(PathEntry(0, 0, True), 0), (32768 - 11, 0))
        self.assertEqual(lane_start(PathEntry(1, 1, True), 100), ((100 - 64 - 1 - 11) % 32768, 7))
        self.assertEqual(lane_start(PathEntry(511, 4095, True), 32767), ((32767 - 64 * 511 - 512 - 11) % 32768, 1))


class RegenerationTest(unittest.TestCase):
    def test_matches_formula(self):
        generator = random.Random(11)
        for _ in range(6):
            entry = PathEntry(generator.randrange(512), generator.randrange(4096), True)
            pn_time = generator.randrange(32768)
            shaped_i, shaped_q = regenerated(entry, pn_time)
            for n in generator.sample(range(2048), 40) + [0, 1, 2047]:
                self.assertEqual(shaped_i[n], shaped_directly(entry, pn_time, n, pn.CHIPS_I))
                self.assertEqual(shaped_q[n], shaped_directly(entry, pn_time, n, pn.CHIPS_Q))

    def test_lane_generator_from_seek(self):
        # the lane's own schedule: taps from its window, phase bit 2 toggling, a step after phases 4 to 7
        generator = random.Random(12)
        cases = [(PathEntry(0, 0, True), 32767), (PathEntry(0, 7, True), 10), (PathEntry(511, 4095, True), 0)]
        cases += [(PathEntry(generator.randrange(512), generator.randrange(4096), True), generator.randrange(32768))
                  for _ in range(4)]
        for entry, pn_time in cases:
            window_i, window_q = lane_windows(entry, pn_time)
            _, phase = lane_start(entry, pn_time)
            shaped_i, shaped_q = regenerated(entry, pn_time)
            for n in range(2048):
                for window, shaped in ((window_i, shaped_i), (window_q, shaped_q)):
                    value = sum(TABLE[phase][j] * (1 - 2 * ((window >> (11 - j)) & 1)) for j in range(12))
                    self.assertEqual(value, shaped[n], (entry, pn_time, n))
                if phase >= 4:
                    window_i = pn.step(pn.I_DELAYS, window_i)
                    window_q = pn.step(pn.Q_DELAYS, window_q)
                phase ^= 4


class WindowTest(unittest.TestCase):
    def test_matches_formats(self):
        generator = random.Random(21)
        for count, lanes, limit in ((12, 4, 512), (5, 4, 512), (12, 3, 64), (9, 5, 512)):
            paths = random_paths(generator, count)
            estimates = random_estimates(generator, limit)
            samples = random_samples(generator)
            pn_time = generator.randrange(32768)
            outputs = process_window(samples, paths, pn_time, estimates, lanes)
            for n in generator.sample(range(2048), 25) + [0, 511, 512, 2047]:
                self.assertEqual(outputs[n], output_directly(samples, paths, pn_time, estimates, lanes, n), n)

    def test_largest_total(self):
        # twelve copies of one path at full-scale estimates add coherently, the largest total a window can reach
        paths = [PathEntry(7, 300, True)] * 12
        estimates = [(-512, 511)] * 12
        samples = random_samples(random.Random(22))
        shaped_i, shaped_q = regenerated(paths[0], 0)
        n = max(range(2048), key=lambda index: abs(512 * shaped_i[index] + 511 * shaped_q[index]))
        buffer = ([None] * 2048, [None] * 2048)
        outputs = process_window(samples, paths, 0, estimates, 4, buffer)
        self.assertEqual(outputs[n], output_directly(samples, paths, 0, estimates, 4, n))
        self.assertGreater(abs(buffer[0][n]), 20000)

    def test_no_enabled_path(self):
        samples = [pack_sample(-128, 127), pack_sample(-127, -128)] * 1024
        paths = [PathEntry(5, 5, False)] * 12
        outputs = process_window(samples, paths, 0, random_estimates(random.Random(23)))
        self.assertEqual(outputs[:2], [pack_sample(-127, 127), pack_sample(-127, -127)])

    def test_first_pass_never_reads_stored_sum(self):
        generator = random.Random(24)
        samples = random_samples(generator)
        estimates = random_estimates(generator)
        eight = random_paths(generator, 8)
        three = random_paths(generator, 3)
        alone = process_window(samples, three, 99, estimates)

        buffer = ([None] * 2048, [None] * 2048)
        process_window(samples, eight, 1234, estimates, 4, buffer)
        self.assertEqual(process_window(samples, three, 99, estimates, 4, buffer), alone)

    def test_rejects_malformed_window(self):
        paths = [PathEntry()] * 12
        estimates = [(0, 0)] * 12
        with self.assertRaises(ValueError):
            process_window([0] * 2047, paths, 0, estimates)
        with self.assertRaises(ValueError):
            process_window([0] * 2048, paths, 0, [(512, 0)] * 12)

    def test_runs_quickly(self):
        generator = random.Random(25)
        paths = random_paths(generator, 12)
        start = time.perf_counter()
        process_window(random_samples(generator), paths, 0, random_estimates(generator))
        self.assertLess(time.perf_counter() - start, 2.0)


if __name__ == "__main__":
    unittest.main()
