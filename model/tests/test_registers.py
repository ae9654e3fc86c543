"""Status and patrol log register tests"""

import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from isernia_model import registers  # noqa: E402
from isernia_model.registers import (  # noqa: E402
    ID, LOG_VALID, PATROL_LOG, PATROL_UNCORRECTABLE, STATUS, UNCORRECTABLE_COUNT, Registers)

FIRST = 0x0123_4567
SECOND = 0x2222_2222
THIRD = 0x3333_3333
CLEAR_PATROL = (STATUS, PATROL_UNCORRECTABLE)


class RegistersTest(unittest.TestCase):
    def test_identification(self):
        self.assertEqual(Registers().release, "1.3")
        self.assertEqual(Registers().read(ID), 0x1EC0_0101)
        self.assertEqual(Registers("1.3").read(ID), 0x1EC0_0101)
        self.assertEqual(Registers("1.2").read(ID), 0x1EC0_0100)
        with self.assertRaises(ValueError):
            Registers("1.1")

    def test_first_line_is_kept(self):
        model = Registers()
        model.edge(patrol_line=FIRST, patrol_uncorrectable=True)
        model.edge(patrol_line=SECOND, patrol_uncorrectable=True)
        model.edge(patrol_line=THIRD, patrol_uncorrectable=True)
        self.assertEqual(model.read(PATROL_LOG), LOG_VALID | FIRST)
        self.assertEqual(model.read(STATUS), PATROL_UNCORRECTABLE)
        self.assertEqual(model.read(UNCORRECTABLE_COUNT), 3)

    def test_release_1_2_keeps_the_last_line(self):
        model = Registers("1.2")
        model.edge(patrol_line=FIRST, patrol_uncorrectable=True)
        model.edge(patrol_line=SECOND, patrol_uncorrectable=True)
        self.assertEqual(model.read(PATROL_LOG), LOG_VALID | SECOND)
        self.assertEqual(model.read(STATUS), PATROL_UNCORRECTABLE)
        self.assertEqual(model.read(UNCORRECTABLE_COUNT), 2)

    def test_clear_rearms_the_log(self):
        model = Registers()
        model.edge(patrol_line=FIRST)
        model.edge(patrol_line=SECOND)
        model.edge(write=CLEAR_PATROL)

        # the log keeps its address and valid bit until the next line
        self.assertEqual(model.read(STATUS), 0)
        self.assertEqual(model.read(PATROL_LOG), LOG_VALID | FIRST)
        model.edge()
        model.edge(patrol_line=THIRD)
        self.assertEqual(model.read(PATROL_LOG), LOG_VALID | THIRD)
        self.assertEqual(model.read(STATUS), PATROL_UNCORRECTABLE)

    def test_line_and_clear_at_one_edge(self):
        for release in ("1.2", "1.3"):
            with self.subTest(release=release):
                model = Registers(release)
                model.edge(patrol_line=FIRST, patrol_uncorrectable=True)
                model.edge(patrol_line=SECOND, patrol_uncorrectable=True, write=CLEAR_PATROL)
                self.assertEqual(model.read(STATUS), PATROL_UNCORRECTABLE)
                self.assertEqual(model.read(PATROL_LOG), LOG_VALID | SECOND)
                model.edge(patrol_line=THIRD, patrol_uncorrectable=True)
                last = THIRD if release == "1.2" else SECOND
                self.assertEqual(model.read(PATROL_LOG), LOG_VALID | last)
                self.assertEqual(model.read(UNCORRECTABLE_COUNT), 3)

    def test_line_before_the_clear_is_not_logged(self):
        model = Registers()
        model.edge(patrol_line=FIRST, patrol_uncorrectable=True)
        model.edge(patrol_line=SECOND, patrol_uncorrectable=True)
        model.edge(write=CLEAR_PATROL)
        self.assertEqual(model.read(PATROL_LOG), LOG_VALID | FIRST)
        self.assertEqual(model.read(UNCORRECTABLE_COUNT), 2)

    def test_other_writes_do_not_rearm(self):
        model = Registers()
        model.edge(patrol_line=FIRST)
        model.edge(patrol_line=SECOND, write=(STATUS, registers.EXTRA_CREDIT))
        model.edge(patrol_line=THIRD, write=(STATUS, 0))
        model.edge(patrol_line=THIRD, write=(UNCORRECTABLE_COUNT, 0))
        self.assertEqual(model.read(PATROL_LOG), LOG_VALID | FIRST)
        self.assertEqual(model.read(STATUS), PATROL_UNCORRECTABLE)

    def test_reset_rearms_the_log(self):
        for release in ("1.2", "1.3"):
            with self.subTest(release=release):
                model = Registers(release)
                model.edge(patrol_line=FIRST, extra_credit=True)
                model.reset()
                self.assertEqual(model.read(STATUS), 0)
                self.assertEqual(model.read(PATROL_LOG), 0)
                self.assertEqual(model.read(UNCORRECTABLE_COUNT), 0)
                model.edge(patrol_line=SECOND)
                model.edge(patrol_line=THIRD)
                first = THIRD if release == "1.2" else SECOND
                self.assertEqual(model.read(PATROL_LOG), LOG_VALID | first)

    def test_count_at_class_and_log_at_drain(self):
        model = Registers()
        model.edge(patrol_uncorrectable=True)
        self.assertEqual(model.read(UNCORRECTABLE_COUNT), 1)
        self.assertEqual(model.read(STATUS), 0)
        self.assertEqual(model.read(PATROL_LOG), 0)
        model.edge(patrol_line=FIRST)
        self.assertEqual(model.read(UNCORRECTABLE_COUNT), 1)
        self.assertEqual(model.read(STATUS), PATROL_UNCORRECTABLE)
        self.assertEqual(model.read(PATROL_LOG), LOG_VALID | FIRST)

    def test_sticky_extra_credit(self):
        model = Registers()
        model.edge(extra_credit=True, write=(STATUS, registers.EXTRA_CREDIT))
        self.assertEqual(model.read(STATUS), registers.EXTRA_CREDIT)
        model.edge(write=(STATUS, registers.EXTRA_CREDIT | PATROL_UNCORRECTABLE))
        self.assertEqual(model.read(STATUS), 0)

    def test_count_clear_keeps_its_cycle(self):
        model = Registers()
        model.edge(demand_uncorrectable=True)
        model.edge(patrol_uncorrectable=True, demand_uncorrectable=True,
                   write=(UNCORRECTABLE_COUNT, 0))
        self.assertEqual(model.read(UNCORRECTABLE_COUNT), 2)
        model.uncorrectable_count = registers.COUNT_MAX
        model.edge(demand_uncorrectable=True)
        self.assertEqual(model.read(UNCORRECTABLE_COUNT), registers.COUNT_MAX)


if __name__ == "__main__":
    unittest.main()
