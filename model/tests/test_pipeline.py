"""Slow-path timing tests"""

import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from isernia_model import pipeline  # noqa: E402
from isernia_model.pipeline import FULL, RESULT, RETRY, SLOW  # noqa: E402


class PipelineTest(unittest.TestCase):
    def test_failed_device_rate(self):
        for positions, period in ((20, 10), (16, 11), (10, 12), (40, 9)):
            model = pipeline.SlowPath(4, positions)
            stats = model.run(pipeline.failed_device_stream(1000))
            finishes = [c for c in stats.finish_cycles if c < 1000]
            self.assertEqual({b - a for a, b in zip(finishes, finishes[1:])}, {period})
            for unit in model.solvers:
                starts = [c for c in unit.starts if c < 1000]
                self.assertEqual({b - a for a, b in zip(starts, starts[1:])}, {period})
            first = stats.result_cycles[0]
            self.assertNotIn(None, stats.outputs[first:1000])

    def test_result_leaves_in_new_bubble(self):
        model = pipeline.SlowPath(4, 20)
        outputs = [model.step(SLOW, 0)]
        outputs += [model.step(FULL, n) for n in range(1, 15)]
        outputs.append(model.step(SLOW, 15))
        self.assertEqual(outputs[0], None)
        self.assertEqual(model.solvers[0].starts, [1])
        self.assertEqual(model.stats.finish_cycles, [14])
        self.assertEqual(outputs[15], (RESULT, 0))

    def test_result_waits_for_cycle_after_done(self):
        for positions, done in ((20, 14), (10, 16)):
            model = pipeline.SlowPath(4, positions)
            outputs = [model.step(SLOW, 0)]
            outputs += [model.step(None) for _ in range(done + 1)]
            self.assertEqual(model.stats.finish_cycles, [done])
            self.assertEqual(outputs[done], None)
            self.assertEqual(outputs[done + 1], (RESULT, 0))

    def test_full_buffer_retries_in_done_cycle(self):
        model = pipeline.SlowPath(1, 10)
        outputs = [model.step(SLOW, 0)]
        outputs += [model.step(FULL, n) for n in range(1, 16)]
        outputs.append(model.step(SLOW, 16))
        outputs.append(model.step(SLOW, 17))
        self.assertEqual(model.stats.finish_cycles, [16])
        self.assertEqual(outputs[16], (RETRY, 16))
        self.assertEqual(outputs[17], (RESULT, 0))

    def test_latency_can_be_set(self):
        model = pipeline.SlowPath(4, 20, latency=12)
        model.run([SLOW])
        self.assertEqual(model.stats.finish_cycles, [13])
        self.assertEqual(model.stats.result_cycles, [14])

    def test_retry_only_when_all_unfinished(self):
        model = pipeline.SlowPath(4, 20)
        kinds = pipeline.peak_stream(20000, 7, one_in=4)
        for line_id, kind in enumerate(kinds):
            unfinished = sum(1 for e in model.entries if e is not None and e.finished < 0)
            output = model.step(kind, line_id)
            if output is not None and output[0] == RETRY:
                self.assertEqual(unfinished, 4)
        self.assertGreater(model.stats.retries, 0)

    def test_depth_reduces_retries(self):
        results = []
        for depth in (6, 7):
            stats = pipeline.SlowPath(depth, 10).run(pipeline.peak_stream(40000, 3))
            self.assertEqual(sum(1 for o in stats.outputs if o) + len(stats.displaced), 40000)
            results.append(stats.retry_permille)
        print(f"\n  P=10 retry per mille: depth 6 {results[0]:.1f}, depth 7 {results[1]:.1f},"
              f" {len(stats.displaced)} lines displaced at depth 7", file=sys.stderr)
        self.assertLess(results[1], results[0])
        self.assertLess(results[1], 10.0)

    def test_results_leave_while_lines_stream(self):
        model = pipeline.SlowPath(7, 10)
        stats = model.run([SLOW] * 3 + [FULL] * 3000)
        print(f"\n  finished {stats.finish_cycles}, left {stats.result_cycles}", file=sys.stderr)
        self.assertEqual(stats.result_cycles, [272, 528, 784])

        # the k-th waiting result leaves within 256 k cycles of its finish
        for k, (finish, leave) in enumerate(zip(stats.finish_cycles, stats.result_cycles), 1):
            self.assertLessEqual(leave - finish, pipeline.RESULT_WAIT * k)

        # line n arrives in cycle n, so the displaced lines are those of the results' cycles
        self.assertEqual(stats.displaced, stats.result_cycles)
        sent = [o[1] for o in stats.outputs if o] + stats.displaced
        self.assertEqual(sorted(sent), list(range(3003)))

    def test_due_result_takes_the_slot_from_a_line(self):
        # the result finishes at 13 and heads the results from 14, so it is due at 269
        for bubble, left, displaced in ((268, 268, []), (270, 269, [269])):
            with self.subTest(bubble=bubble):
                model = pipeline.SlowPath(4, 20, latency=12)
                outputs = [model.step(SLOW, 0)]
                for n in range(1, 300):
                    outputs.append(model.step(None if n == bubble else FULL, n))
                self.assertEqual(model.stats.finish_cycles, [13])
                self.assertEqual(model.stats.result_cycles, [left])
                self.assertEqual(outputs[left], (RESULT, 0))
                self.assertEqual(model.stats.displaced, displaced)


if __name__ == "__main__":
    unittest.main()
