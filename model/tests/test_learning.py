"""Learning tests"""

import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from isernia_model import decoder, learning, line  # noqa: E402


def two_symbol_line(rng, device):
    """A line with two bad symbols of the device in codeword 0, so the device counts."""
    _, rr_data = line.random_line(rng)
    for k in range(2):
        rr_data = line.add_error(rr_data, 0, line.position(device, k), rng.randrange(1, 256))
    return rr_data


class LearningTest(unittest.TestCase):
    def test_table_layout(self):
        self.assertEqual(learning.mark_index(3, 31, 7), 0xFF)
        self.assertEqual(learning.mark_index(1, 2, 5), (1 << 6) | (2 << 1) | 1)
        model = learning.Learning(threshold=1)
        model.event(1, 2, 3, 6, 1 << 5)
        self.assertEqual(model.read_mark_word(1, learning.mark_index(2, 3, 6)), 0x85 << 16)
        self.assertEqual(model.lookup(1, 2, 3, 6), 5)
        self.assertIsNone(model.lookup(1, 2, 3, 7))
        self.assertIsNone(model.lookup(0, 2, 3, 6))

    def test_lowest_of_several_devices_is_marked(self):
        model = learning.Learning(threshold=2)
        model.event(0, 1, 2, 3, (1 << 2) | (1 << 7))
        marked = model.event(0, 1, 2, 3, (1 << 2) | (1 << 7))
        self.assertEqual(marked, [2])
        self.assertEqual(model.lookup(0, 1, 2, 3), 2)
        self.assertEqual(model.count(0, 1, 2, 2), 0)
        self.assertEqual(model.count(0, 1, 2, 7), 2)

    def test_failed_device_is_marked_at_threshold(self):
        rng = random.Random(51)
        model = learning.Learning(threshold=16)
        context = (0, 1, 4, 2)
        marked_at = None
        for count in range(1, 21):
            data, rr_data = line.random_line(rng)
            mark = model.lookup(*context)
            result = decoder.decode_line(line.fail_device(rr_data, 6, rng), mark)
            self.assertEqual(result.cl_data, data)
            if model.line_decoded(context + (mark,), result):
                marked_at = count
        print(f"\n  device 6 marked on line {marked_at}", file=sys.stderr)
        self.assertEqual(marked_at, 16)
        self.assertEqual(model.lookup(*context), 6)
        self.assertEqual(model.count(0, 1, 4, 6), 0)

    def test_single_symbol_never_marks(self):
        rng = random.Random(52)
        model = learning.Learning(threshold=2)
        _, rr_data = line.random_line(rng)
        bad, _ = line.add_random_errors(rr_data, 0, 1, rng)
        for _ in range(70):
            result = decoder.decode_line(bad, model.lookup(0, 0, 0, 0))
            self.assertEqual(result.status, decoder.CORRECTED)
            self.assertEqual(model.line_decoded((0, 0, 0, 0, None), result), [])
        self.assertIsNone(model.lookup(0, 0, 0, 0))

    def test_marked_context_does_not_count(self):
        model = learning.Learning(threshold=2)
        result = decoder.DecodeResult(decoder.CORRECTED, 0, [], corrected_devices=1 << 3)
        for _ in range(5):
            self.assertEqual(model.line_decoded((0, 0, 0, 0, 7), result), [])
        self.assertEqual(model.count(0, 0, 0, 3), 0)

    def test_second_region_keeps_first(self):
        model = learning.Learning(threshold=1)
        self.assertEqual(model.event(0, 2, 9, 1, 1 << 4), [4])
        self.assertEqual(model.event(0, 2, 9, 0, 1 << 7), [7])
        self.assertEqual(model.event(0, 2, 9, 3, 1 << 1), [1])
        self.assertEqual(model.event(0, 2, 9, 1, 1 << 2), [])
        self.assertEqual(model.read_mark_word(0, learning.mark_index(2, 9, 0)), 0x81008487)
        self.assertEqual([model.lookup(0, 2, 9, r) for r in range(4)], [7, 4, None, 1])

    def test_saturation_and_disable(self):
        model = learning.Learning(threshold=0)
        for _ in range(70):
            model.event(1, 3, 31, 0, 1 << 9)
        self.assertEqual(model.count(1, 3, 31, 9), 63)
        self.assertIsNone(model.lookup(1, 3, 31, 0))
        model = learning.Learning(threshold=4, learning_enable=False)
        model.event(1, 3, 31, 0, 1 << 9)
        self.assertEqual(model.count(1, 3, 31, 9), 0)

    def test_no_learning_during_init_sweep(self):
        rng = random.Random(25)
        for threshold, context, device in ((16, (0, 2, 2, 2), 7), (1, (1, 1, 9, 5), 4)):
            with self.subTest(threshold=threshold):
                model = learning.Learning()
                model.reset()
                model.threshold = threshold
                cycle = 0

                # finish five lines while the mark tables are still swept
                for finish in (145, 165, 185, 205, 225):
                    model.step(finish - cycle)
                    cycle = finish
                    mark = model.lookup(*context)
                    result = decoder.decode_line(two_symbol_line(rng, device), mark)
                    self.assertEqual(result.corrected_devices, 1 << device)
                    self.assertEqual(model.line_decoded(context + (None,), result), [])
                model.step(300 - cycle)

                sub, rank, bank, region = context
                count = model.count(sub, rank, bank, device)
                word = model.read_mark_word(sub, learning.mark_index(rank, bank, region))
                print(f"\n  threshold {threshold}: count {count}, mark word {word:#010x}",
                      file=sys.stderr)
                self.assertEqual((count, word), (0, 0))
                self.assertTrue(model.init_done)

    def test_learning_starts_at_init_done(self):
        model = learning.Learning(threshold=1)
        model.reset()
        self.assertEqual(model.threshold, 16)
        model.threshold = 1
        model.write_mark_word(0, learning.mark_index(0, 1, 2), 0x83 << 16)

        # the last cycle of the sweep still counts nothing and hints see no mark
        model.step(255)
        self.assertFalse(model.init_done)
        self.assertEqual(model.event(0, 0, 3, 0, 1 << 2), [])
        self.assertEqual(model.count(0, 0, 3, 2), 0)
        self.assertIsNone(model.lookup(0, 0, 1, 2))

        # from init_done the block learns
        model.step()
        self.assertTrue(model.init_done)
        self.assertEqual(model.event(0, 0, 3, 0, 1 << 2), [2])
        self.assertEqual(model.lookup(0, 0, 3, 0), 2)
        self.assertEqual(model.lookup(0, 0, 1, 2), 3)

    def test_counter_register_halves(self):
        model = learning.Learning()
        model.write_counter_half(0, 5, 0xFFFFFFFF)
        model.write_counter_half(0, 4, 0x12345678)
        self.assertEqual(model.read_counter_half(0, 4), 0x12345678)
        self.assertEqual(model.read_counter_half(0, 5), 0x0FFFFFFF)
        self.assertEqual(model.count(0, 0, 2, 0), 0x38)


if __name__ == "__main__":
    unittest.main()
