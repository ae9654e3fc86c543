"""Scrub slot tests"""

import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from isernia_model import decoder, scrub  # noqa: E402
from isernia_model.registers import PATROL_UNCORRECTABLE, STATUS  # noqa: E402
from isernia_model.scrub import Address  # noqa: E402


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
        self.assertEqual(model.patrol_return(0, decoder.CLEAN), scrub.FREE)
        self.assertEqual(model.patrol_return(1, decoder.ERASED), scrub.FREE)
        self.assertEqual(model.patrol_return(2, decoder.CORRECTED, 0xABC), scrub.READY)
        self.assertEqual(model.patrol_return(3, decoder.UNCORRECTABLE), scrub.FREE)
        self.assertEqual(model.patrol_return(4, decoder.RETRY), scrub.REISSUE)
        self.assertEqual(model.uncorrectable, 1)
        self.assertEqual(model.log, Address(0, 0, 0, 0, 3).log_word())

        # reissue keeps the slot and its address
        self.assertEqual(model.reissue(4), Address(0, 0, 0, 0, 4))
        self.assertEqual(model.state[4], scrub.WAITING)

        # drain the corrected line
        self.assertEqual(model.drain(2), (Address(0, 0, 0, 0, 2), 0xABC))
        self.assertEqual(model.state[2], scrub.FREE)
        self.assertEqual(model.allocate(), (0, Address(0, 0, 0, 0, 5)))

    def test_stale_return_is_dropped(self):
        model = scrub.Scrub()
        self.assertIsNone(model.patrol_return(7, decoder.CORRECTED, 1))
        slot, _ = model.allocate()
        model.patrol_return(slot, decoder.RETRY)
        self.assertIsNone(model.patrol_return(slot, decoder.CORRECTED, 1))
        self.assertEqual(model.dropped, 2)
        self.assertEqual(model.state[slot], scrub.REISSUE)

    def test_patrol_log_rule(self):
        for release, logged in (("1.3", 0), ("1.2", 2)):
            with self.subTest(release=release):
                model = scrub.Scrub(release)
                slots = [model.allocate()[0] for _ in range(3)]
                for slot in slots:
                    model.patrol_return(slot, decoder.UNCORRECTABLE)
                self.assertEqual(model.uncorrectable, 3)
                self.assertEqual(model.registers.uncorrectable_count, 3)
                self.assertEqual(model.log, Address(0, 0, 0, 0, logged).log_word())

    def test_patrol_line_and_clear_at_one_edge(self):
        model = scrub.Scrub()
        slots = [model.allocate()[0] for _ in range(3)]
        model.patrol_return(slots[0], decoder.UNCORRECTABLE)
        model.patrol_return(slots[1], decoder.UNCORRECTABLE, write=(STATUS, PATROL_UNCORRECTABLE))
        self.assertEqual(model.log, Address(0, 0, 0, 0, 1).log_word())
        self.assertTrue(model.registers.status & PATROL_UNCORRECTABLE)

        # a clear on a stale return's edge still re-arms the log
        model.patrol_return(slots[0], decoder.CLEAN, write=(STATUS, PATROL_UNCORRECTABLE))
        self.assertFalse(model.registers.status & PATROL_UNCORRECTABLE)
        model.patrol_return(slots[2], decoder.UNCORRECTABLE)
        self.assertEqual(model.log, Address(0, 0, 0, 0, 2).log_word())

    def test_core_reset(self):
        model = scrub.Scrub()
        model.allocate()
        slot, _ = model.allocate()
        model.patrol_return(slot, decoder.UNCORRECTABLE)
        model.reset()
        self.assertIsNone(model.log)
        self.assertEqual(model.registers.status, 0)
        self.assertEqual(model.allocate(), (0, Address(0, 0, 0, 0, 0)))
        model.patrol_return(0, decoder.UNCORRECTABLE)
        self.assertEqual(model.log, Address(0, 0, 0, 0, 0).log_word())

    def test_full_queue(self):
        model = scrub.Scrub()
        for _ in range(64):
            self.assertIsNotNone(model.allocate())
        self.assertIsNone(model.allocate())


if __name__ == "__main__":
    unittest.main()
