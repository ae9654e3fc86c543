"""Scrub slot tests"""

import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from isernia_model import decoder, scrub  # noqa: E402
from isernia_model.registers import PATROL_UNCORRECTABLE, STATUS  # noqa: E402
from isernia_model.scrub import Address  # noqa: E402


def fill(model, count):
    """Allocate and request count slots."""
    for _ in range(count):
        model.allocate()
        model.request()


class PatrolRun:
    """Patrol traffic at transaction level, one cycle at a time.

    A request is taken at most every four cycles and its line returns delay cycles later.
    On a cycle that drain_edge accepts, the drain reads one slot. The waits count the
    requests or drains of other slots while a slot waited for its own.
    """

    def __init__(self, model, interval, delay, classify, drain_edge):
        self.model = model
        self.interval = interval
        self.delay = delay
        self.classify = classify
        self.drain_edge = drain_edge
        self.requests = []
        self.drains = []
        self.request_waits = []
        self.drain_waits = []
        self.request_since = {}
        self.drain_since = {}

    def run(self, cycles):
        model = self.model
        returns = {}
        timer = 0
        next_request = 0
        for cycle in range(cycles):

            # return the lines due
            for slot in returns.pop(cycle, []):
                state = model.patrol_return(slot, self.classify(model.address[slot]), data=slot)
                if state == scrub.REQUEST:
                    self.request_since[slot] = len(self.requests)
                elif state in (scrub.READY, scrub.FAILED):
                    self.drain_since[slot] = len(self.drains)

            # allocate once the interval has passed
            timer += 1
            if timer >= self.interval:
                allocated = model.allocate()
                if allocated is not None:
                    timer = 0
                    self.request_since[allocated[0]] = len(self.requests)

            # request at most every four cycles
            if cycle >= next_request:
                taken = model.request()
                if taken is not None:
                    slot = taken[0]
                    self.request_waits.append(len(self.requests) - self.request_since.pop(slot))
                    self.requests.append(taken)
                    returns.setdefault(cycle + self.delay, []).append(slot)
                    next_request = cycle + 4

            # drain one slot
            if self.drain_edge(cycle):
                drained = model.drain()
                if drained is not None:
                    slot = drained[0]
                    self.drain_waits.append(len(self.drains) - self.drain_since.pop(slot))
                    self.drains.append(drained[:2])

        # count the slots still waiting
        self.request_waits += [len(self.requests) - n for n in self.request_since.values()]
        self.drain_waits += [len(self.drains) - n for n in self.drain_since.values()]
        return self


class ScrubTest(unittest.TestCase):
    def test_address_order(self):
        self.assertEqual(scrub.next_address(Address(0, 0, 0, 0, 5)), Address(0, 0, 0, 0, 6))
        self.assertEqual(scrub.next_address(Address(0, 0, 0, 0, 127)), Address(0, 0, 1, 0, 0))
        self.assertEqual(scrub.next_address(Address(0, 0, 31, 0, 127)), Address(0, 1, 0, 0, 0))
        self.assertEqual(scrub.next_address(Address(0, 3, 31, 0, 127)), Address(1, 0, 0, 0, 0))
        self.assertEqual(scrub.next_address(Address(1, 3, 31, 9, 127)), Address(0, 0, 0, 10, 0))
        last = Address(1, 3, 31, (1 << 18) - 1, 127)
        self.assertEqual(scrub.next_address(last), Address(0, 0, 0, 0, 0))

    def test_log_word(self):
        word = Address(1, 2, 17, 0x2ABCD, 0x5F).log_word()
        self.assertEqual(word, (1 << 30) | (2 << 28) | (17 << 23) | (0x2ABCD << 5) | 0x17)
        self.assertEqual(word >> 31, 0)

    def test_slot_states(self):
        model = scrub.Scrub()
        slots = [model.allocate()[0] for _ in range(5)]
        self.assertEqual(slots, [0, 1, 2, 3, 4])
        self.assertEqual(model.state[0], scrub.REQUEST)
        self.assertEqual([model.request()[0] for _ in range(5)], slots)
        self.assertIsNone(model.request())
        self.assertEqual(model.patrol_return(0, decoder.CLEAN), scrub.FREE)
        self.assertEqual(model.patrol_return(1, decoder.ERASED), scrub.FREE)
        self.assertEqual(model.patrol_return(2, decoder.CORRECTED, 0xABC), scrub.READY)
        self.assertEqual(model.patrol_return(3, decoder.UNCORRECTABLE), scrub.FAILED)
        self.assertEqual(model.patrol_return(4, decoder.RETRY), scrub.REQUEST)
        self.assertEqual(model.uncorrectable, 1)
        self.assertEqual(model.registers.uncorrectable_count, 1)
        self.assertEqual(model.registers.status, 0)
        self.assertIsNone(model.log)

        # a repeated request keeps the slot and its address
        self.assertEqual(model.request(), (4, Address(0, 0, 0, 0, 4)))
        self.assertEqual(model.state[4], scrub.WAITING)

        # drain the corrected line, then log the failed slot
        self.assertEqual(model.drain(), (2, Address(0, 0, 0, 0, 2), 0xABC))
        self.assertIsNone(model.log)
        self.assertEqual(model.drain(), (3, Address(0, 0, 0, 0, 3), None))
        self.assertEqual(model.log, Address(0, 0, 0, 0, 3).log_word())
        self.assertEqual(model.registers.status, PATROL_UNCORRECTABLE)
        self.assertEqual(model.registers.uncorrectable_count, 1)
        self.assertIsNone(model.drain())
        self.assertEqual(model.state[2:4], [scrub.FREE, scrub.FREE])
        self.assertEqual(model.allocate(), (0, Address(0, 0, 0, 0, 5)))

    def test_stale_return_is_dropped(self):
        model = scrub.Scrub()
        self.assertIsNone(model.patrol_return(7, decoder.CORRECTED, 1))
        slot, _ = model.allocate()
        self.assertIsNone(model.patrol_return(slot, decoder.CORRECTED, 1))
        model.request()
        model.patrol_return(slot, decoder.RETRY)
        self.assertIsNone(model.patrol_return(slot, decoder.CORRECTED, 1))
        self.assertEqual(model.dropped, 3)
        self.assertEqual(model.state[slot], scrub.REQUEST)

    def test_patrol_log_rule(self):
        for release, logged in (("1.3", 0), ("1.2", 2)):
            with self.subTest(release=release):
                model = scrub.Scrub(release)
                fill(model, 3)
                for slot in range(3):
                    model.patrol_return(slot, decoder.UNCORRECTABLE)
                self.assertEqual(model.uncorrectable, 3)
                self.assertEqual(model.registers.uncorrectable_count, 3)
                self.assertEqual([model.drain()[0] for _ in range(3)], [0, 1, 2])
                self.assertEqual(model.log, Address(0, 0, 0, 0, logged).log_word())

    def test_patrol_line_and_clear_at_one_edge(self):
        model = scrub.Scrub()
        fill(model, 3)
        for slot in range(3):
            model.patrol_return(slot, decoder.UNCORRECTABLE)
        model.drain()
        model.drain(write=(STATUS, PATROL_UNCORRECTABLE))
        self.assertEqual(model.log, Address(0, 0, 0, 0, 1).log_word())
        self.assertTrue(model.registers.status & PATROL_UNCORRECTABLE)

        # a clear on a stale return's edge still re-arms the log
        model.patrol_return(0, decoder.CLEAN, write=(STATUS, PATROL_UNCORRECTABLE))
        self.assertFalse(model.registers.status & PATROL_UNCORRECTABLE)
        model.drain()
        self.assertEqual(model.log, Address(0, 0, 0, 0, 2).log_word())

    def test_core_reset(self):
        model = scrub.Scrub()
        fill(model, 3)
        model.patrol_return(1, decoder.UNCORRECTABLE)
        model.drain()
        model.reset()
        self.assertIsNone(model.log)
        self.assertEqual(model.registers.status, 0)

        # the first request and drain after the reset take the lowest slot
        for _ in range(5):
            model.allocate()
        self.assertEqual(model.request(), (0, Address(0, 0, 0, 0, 0)))
        model.request()
        model.patrol_return(1, decoder.CORRECTED, 1)
        model.patrol_return(0, decoder.UNCORRECTABLE)
        self.assertEqual(model.drain()[0], 0)
        self.assertEqual(model.log, Address(0, 0, 0, 0, 0).log_word())

    def test_requests_round_robin(self):
        model = scrub.Scrub()
        for _ in range(6):
            model.allocate()
        self.assertEqual([model.request()[0] for _ in range(3)], [0, 1, 2])

        # a freed low slot is allocated again but waits for its turn
        model.patrol_return(0, decoder.CLEAN)
        model.patrol_return(1, decoder.RETRY)
        self.assertEqual(model.allocate(), (0, Address(0, 0, 0, 0, 6)))
        order = [model.request()[0] for _ in range(5)]
        print(f"\n  request order {order}", file=sys.stderr)
        self.assertEqual(order, [3, 4, 5, 0, 1])
        self.assertIsNone(model.request())

    def test_drain_round_robin_and_log_order(self):
        model = scrub.Scrub()
        fill(model, 6)
        model.patrol_return(3, decoder.CORRECTED, 3)
        self.assertEqual(model.drain()[0], 3)

        # two failed slots wait at once, the one above the last drain goes first
        model.patrol_return(1, decoder.UNCORRECTABLE)
        model.patrol_return(5, decoder.UNCORRECTABLE)
        model.patrol_return(4, decoder.CORRECTED, 4)
        self.assertEqual(model.registers.uncorrectable_count, 2)
        self.assertEqual(model.registers.status, 0)
        order = [model.drain()[0] for _ in range(3)]
        print(f"\n  drain order {order}", file=sys.stderr)
        self.assertEqual(order, [4, 5, 1])
        self.assertEqual(model.log, Address(0, 0, 0, 0, 5).log_word())

    def test_fast_patrol_requests_every_slot(self):
        model = scrub.Scrub()
        run = PatrolRun(model, interval=1, delay=45, classify=lambda address: decoder.CLEAN,
                        drain_edge=lambda cycle: True).run(20000)
        requested = {address for _, address in run.requests}
        print(f"\n  {len(run.requests)} requests, {len(requested)} addresses,"
              f" longest wait {max(run.request_waits)} requests", file=sys.stderr)
        self.assertTrue(Address(0, 0, 0, 0, 13) in requested, "address 13 never requested")
        self.assertEqual(len(requested), len(run.requests))
        self.assertLessEqual(max(run.request_waits), scrub.SLOTS - 1)

    def test_slow_drain_serves_every_slot(self):
        rng = random.Random(25)
        failed = Address(0, 0, 0, 0, 40)

        def classify(address):
            return decoder.UNCORRECTABLE if address == failed else decoder.CORRECTED

        model = scrub.Scrub()
        run = PatrolRun(model, interval=16, delay=20, classify=classify,
                        drain_edge=lambda cycle: rng.random() < 0.02).run(30000)
        slots = {slot for slot, _ in run.drains}
        print(f"\n  {len(run.drains)} drains of {len(slots)} slots,"
              f" longest wait {max(run.drain_waits)} drains", file=sys.stderr)
        drained = {address for _, address in run.drains}
        self.assertTrue(Address(0, 0, 0, 0, 4) in drained, "address 4 never drained")
        self.assertLessEqual(max(run.drain_waits), scrub.SLOTS - 1)
        self.assertEqual(model.registers.status, PATROL_UNCORRECTABLE)
        self.assertEqual(model.log, failed.log_word())

    def test_full_queue(self):
        model = scrub.Scrub()
        for _ in range(64):
            self.assertIsNotNone(model.allocate())
        self.assertIsNone(model.allocate())


if __name__ == "__main__":
    unittest.main()
