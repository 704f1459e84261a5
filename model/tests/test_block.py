import random
import unittest

from attock import Block, PathEntry, finger_word, process_window
from attock.ring import ACK, DONE, DROPPED, forward, frame_data, make_frame


def window_beats(samples):
    return [(sample, index == len(samples) - 1) for index, sample in enumerate(samples)]


def random_samples(generator, count=2048):
    return [generator.randrange(1 << 16) for _ in range(count)]


def program(block, generator, count, pn_time):
    for index in range(12):
        entry = PathEntry(generator.randrange(512), generator.randrange(4096), index < count)
        block.ring_write(index, entry.to_word())
    block.ring_write(0x10, pn_time)


def feed(block, generator, symbols=64):
    for _ in range(symbols):
        block.finger(finger_word(generator.randrange(12), generator.randrange(-8192, 8192),
                                 generator.randrange(-8192, 8192)))


def expected(block, samples):
    paths = [PathEntry.from_word(block.ring_read(index)) for index in range(12)]
    return process_window(samples, paths, block.ring_read(0x10), block.estimator.estimates(), block.lanes)


class RegisterTest(unittest.TestCase):
    def test_reset_values(self):
        block = Block()
        self.assertEqual([block.ring_read(a) for a in (0x00, 0x0B, 0x10, 0x11, 0x12, 0x13, 0x14)],
                         [0, 0, 0, 3, 0, 0, 0])

    def test_field_masks(self):
        block = Block()
        for address in (0x00, 0x10, 0x11, 0x12, 0x14, 0x0C, 0x0F, 0x15, 0x80):
            block.ring_write(address, 0xFFFFFFFF)
        self.assertEqual(block.ring_read(0x00), 0x80FFF1FF)
        self.assertEqual(block.ring_read(0x10), 0x7FFF)
        self.assertEqual(block.ring_read(0x11), 7)
        self.assertEqual(block.ring_read(0x12), 0)
        self.assertEqual(block.ring_read(0x14), 0)
        for address in (0x0C, 0x0F, 0x15, 0x80):
            self.assertEqual(block.ring_read(address), 0)

    def test_errors_saturate_and_clear_on_any_write(self):
        block = Block()
        for _ in range(300):
            block.start()
            block.finger(finger_word(13, 0, 0))
        block.capture([(0, True)] * 300)
        self.assertEqual(block.ring_read(0x13), 0xFFFFFF)
        block.ring_write(0x13, 0)
        self.assertEqual(block.ring_read(0x13), 0)

    def test_unknown_path_symbol_counted(self):
        block = Block()
        self.assertTrue(block.finger(finger_word(12, 100, 100)))
        self.assertTrue(block.finger(finger_word(15, 100, 100)))
        self.assertEqual(block.ring_read(0x13), 2 << 16)
        self.assertEqual(block.estimator.estimates(), [(0, 0)] * 12)


class CaptureTest(unittest.TestCase):
    def test_window_stored_and_processed(self):
        generator = random.Random(31)
        block = Block()
        program(block, generator, 12, 4321)
        feed(block, generator)
        samples = random_samples(generator)
        self.assertEqual(block.capture(window_beats(samples)), 2048)
        self.assertEqual(block.ring_read(0x12), 1)
        reference = expected(block, samples)
        self.assertEqual(block.start(), reference)
        self.assertEqual(block.last_passes, 3)
        self.assertEqual(block.ring_read(0x12), 0)
        self.assertEqual(block.ring_read(0x14), 1)

    def test_early_tlast(self):
        generator = random.Random(32)
        block = Block()
        self.assertEqual(block.capture(window_beats(random_samples(generator, 100))), 100)
        self.assertEqual(block.ring_read(0x13), 1)
        self.assertEqual(block.ring_read(0x12), 0)
        samples = random_samples(generator)
        self.assertEqual(block.capture(window_beats(samples)), 2048)
        self.assertEqual(block.start(), expected(block, samples))

    def test_missing_tlast(self):
        generator = random.Random(33)
        block = Block()
        self.assertEqual(block.capture([(sample, False) for sample in random_samples(generator)]), 2048)
        self.assertEqual(block.ring_read(0x13), 1)
        self.assertEqual(block.ring_read(0x12), 4)
        self.assertEqual(block.capture(window_beats(random_samples(generator, 10))), 10)
        self.assertEqual(block.ring_read(0x12), 0)
        self.assertEqual(block.ring_read(0x13), 1)
        samples = random_samples(generator)
        self.assertEqual(block.capture(window_beats(samples)), 2048)
        self.assertEqual(block.start(), expected(block, samples))

    def test_start_before_window_stored(self):
        generator = random.Random(34)
        block = Block()
        self.assertIsNone(block.start())
        samples = random_samples(generator)
        block.capture(window_beats(samples)[:2000])
        self.assertIsNone(block.start())
        self.assertEqual(block.ring_read(0x13), 2 << 8)
        block.capture(window_beats(samples)[2000:])
        self.assertEqual(block.start(), expected(block, samples))

    def test_capture_refused_until_done(self):
        generator = random.Random(35)
        block = Block()
        samples = random_samples(generator)
        beats = window_beats(samples) + window_beats(random_samples(generator))
        self.assertEqual(block.capture(beats), 2048)
        self.assertEqual(block.capture(beats), 0)
        block.start(hold=True)
        self.assertEqual(block.ring_read(0x12), 3)
        self.assertEqual(block.capture(beats), 0)
        self.assertIsNone(block.start())
        self.assertEqual(block.ring_read(0x13), 1 << 8)
        block.finish()
        self.assertEqual(block.capture(beats[2048:]), 2048)


class WindowSetTest(unittest.TestCase):
    def test_traffic_during_window_counts_for_next(self):
        generator = random.Random(41)
        block = Block()
        program(block, generator, 6, 77)
        feed(block, generator)
        first = random_samples(generator)
        block.capture(window_beats(first))
        reference = expected(block, first)
        self.assertEqual(block.start(hold=True), reference)

        program(block, generator, 9, 30000)
        feed(block, generator)
        block.ring_write(0x11, 1)
        block.finish()

        second = random_samples(generator)
        block.capture(window_beats(second))
        self.assertEqual(block.start(), expected(block, second))
        self.assertEqual(block.last_passes, 3)

    def test_short_window_after_long_one(self):
        generator = random.Random(42)
        samples = random_samples(generator)
        alone = Block()
        program(alone, random.Random(7), 3, 500)
        feed(alone, random.Random(8))
        alone.capture(window_beats(samples))
        reference = alone.start()

        block = Block()
        program(block, generator, 8, 1000)
        feed(block, random.Random(8))
        block.capture(window_beats(random_samples(generator)))
        block.start()
        program(block, random.Random(7), 3, 500)
        block.capture(window_beats(samples))
        self.assertEqual(block.start(), reference)


class ResetTest(unittest.TestCase):
    def test_compute_reset_alone(self):
        block = Block()
        block.ring_write(0x00, 0x80001005)
        block.capture(window_beats([0] * 2048))
        block.set_compute_reset(True)
        self.assertEqual(block.ring_read(0xFF), 1 << 16)
        self.assertEqual(block.ring_read(0x00), 0xDEADDEAD)
        self.assertFalse(block.ring_write(0x00, 1))
        self.assertFalse(block.finger(finger_word(0, 1, 1)))
        self.assertEqual(block.capture([(0, False)]), 0)
        self.assertIsNone(block.start())
        self.assertEqual(block.ring_read(0xFF), 2 | (1 << 16))

        block.set_compute_reset(False)
        self.assertEqual(block.ring_read(0xFF), 2)
        self.assertEqual([block.ring_read(a) for a in (0x00, 0x11, 0x12, 0x13)], [0, 3, 0, 0])
        block.ring_write(0xFF, 0)
        self.assertEqual(block.ring_read(0xFF), 0)

    def test_ring_reset_alone(self):
        block = Block()
        block.set_compute_reset(True)
        block.ring_read(0x00)
        block.set_compute_reset(False)
        block.ring_write(0x10, 123)
        block.ring_reset()
        self.assertEqual(block.ring_read(0xFF), 0)
        self.assertEqual(block.ring_read(0x10), 123)


class FrameTest(unittest.TestCase):
    def test_hops(self):
        block = Block()
        self.assertEqual(forward(block, make_frame(3, True, 0x10, 5))[0], 2)
        self.assertEqual(forward(block, [DONE] + make_frame(0, True, 0x10, 5)[1:]), [DONE] + make_frame(0, True, 0x10, 5)[1:])
        self.assertEqual(block.ring_read(0x10), 0)

    def test_target_write_and_read(self):
        block = Block()
        out = forward(block, make_frame(0, True, 0x10, 0x1234))
        self.assertEqual((out[0], out[7]), (DONE, ACK))
        out = forward(block, make_frame(0, False, 0x10))
        self.assertEqual((out[0], frame_data(out), out[7]), (DONE, 0x1234, ACK))

    def test_read_in_compute_reset(self):
        block = Block()
        block.set_compute_reset(True)
        out = forward(block, make_frame(0, False, 0x11))
        self.assertEqual((frame_data(out), out[7]), (0xDEADDEAD, DROPPED))
        out = forward(block, make_frame(0, False, 0xFF))
        self.assertEqual((frame_data(out), out[7]), (1 | (1 << 16), ACK))

    def test_short_frames(self):
        block = Block()
        frame = make_frame(0, True, 0x10, 0x55)
        self.assertEqual(forward(block, frame[:6]), [DONE] + frame[1:6])
        self.assertEqual(block.ring_read(0x10), 0)
        self.assertEqual(forward(block, frame[:7]), [DONE] + frame[1:7])
        self.assertEqual(block.ring_read(0x10), 0x55)
        read = make_frame(0, False, 0x10)
        self.assertEqual(forward(block, read[:5]), [DONE] + read[1:5])

    def test_long_frame_tail_unchanged(self):
        block = Block()
        frame = make_frame(0, False, 0x11) + [0xA5, 0x5A]
        out = forward(block, frame)
        self.assertEqual((frame_data(out), out[8:]), (3, [0xA5, 0x5A]))


if __name__ == "__main__":
    unittest.main()
