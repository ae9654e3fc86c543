"""Patrol addresses and scrub slots"""

from dataclasses import dataclass

from .decoder import CLEAN, CORRECTED, ERASED, RETRY, UNCORRECTABLE
from .registers import DEFAULT_RELEASE, LOG_VALID, Registers

SLOTS = 64
FREE = "free"
WAITING = "waiting"
READY = "ready"
REISSUE = "reissue"


@dataclass(frozen=True)
class Address:
    sub: int
    rank: int
    bank: int
    row: int
    col: int

    def log_word(self):
        """PATROL_LOG bits 30:0: sub, rank, bank, row, col[6:2]."""
        return (self.sub << 30) | (self.rank << 28) | (self.bank << 23) | (self.row << 5) | (self.col >> 2)


def next_address(address):
    """Step col first, then bank, rank, sub and row, wrapping after the last row."""
    col, bank, rank, sub, row = address.col, address.bank, address.rank, address.sub, address.row
    col = (col + 1) % 128
    if col == 0:
        bank = (bank + 1) % 32
        if bank == 0:
            rank = (rank + 1) % 4
            if rank == 0:
                sub ^= 1
                if sub == 0:
                    row = (row + 1) % (1 << 18)
    return Address(sub, rank, bank, row, col)


class Scrub:
    """Slot states of the 64-slot scrub queue and the patrol address counter."""

    def __init__(self, release=DEFAULT_RELEASE):
        self.registers = Registers(release)
        self.reset()

    def reset(self):
        """Core reset: slots, patrol address and registers return to their reset values."""
        self.state = [FREE] * SLOTS
        self.address = [None] * SLOTS
        self.data = [None] * SLOTS
        self.next = Address(0, 0, 0, 0, 0)
        self.uncorrectable = 0
        self.dropped = 0
        self.registers.reset()

    @property
    def log(self):
        """PATROL_LOG bits 30:0, or None while its valid bit is 0."""
        word = self.registers.patrol_log
        return word & ~LOG_VALID if word & LOG_VALID else None

    def allocate(self):
        """Take the lowest free slot for the next patrol address; return (slot, address)."""
        if FREE not in self.state:
            return None
        slot = self.state.index(FREE)
        self.state[slot] = WAITING
        self.address[slot] = self.next
        self.next = next_address(self.next)
        return slot, self.address[slot]

    def patrol_return(self, slot, status, data=None, write=None):
        """Apply a decoded patrol line and a register write (address, data) of the same edge.

        Return the slot's new state, or None when the line is dropped.
        """
        if status not in (CLEAN, ERASED, CORRECTED, UNCORRECTABLE, RETRY):
            raise ValueError(f"bad status {status}")
        if self.state[slot] != WAITING:
            self.dropped += 1
            self.registers.edge(write=write)
            return None

        line = None
        if status in (CLEAN, ERASED):
            self.state[slot] = FREE
        elif status == CORRECTED:
            self.state[slot] = READY
            self.data[slot] = data
        elif status == UNCORRECTABLE:
            self.state[slot] = FREE
            self.uncorrectable += 1
            line = self.address[slot].log_word()
        else:
            self.state[slot] = REISSUE

        self.registers.edge(patrol_line=line, write=write)
        return self.state[slot]

    def reissue(self, slot):
        """The pr_* request of a reissued slot is accepted; it keeps its tag and address."""
        if self.state[slot] != REISSUE:
            raise RuntimeError(f"slot {slot} is {self.state[slot]}, not reissue")
        self.state[slot] = WAITING
        return self.address[slot]

    def drain(self, slot):
        """The sw_* write of a ready slot is accepted; return its address and data."""
        if self.state[slot] != READY:
            raise RuntimeError(f"slot {slot} is {self.state[slot]}, not ready")
        self.state[slot] = FREE
        data, self.data[slot] = self.data[slot], None
        return self.address[slot], data
