"""Patrol addresses and scrub slots"""

from dataclasses import dataclass

from .decoder import CLEAN, CORRECTED, ERASED, RETRY, UNCORRECTABLE
from .registers import DEFAULT_RELEASE, LOG_VALID, Registers

SLOTS = 64
FREE = "free"
REQUEST = "request"
WAITING = "waiting"
READY = "ready"
FAILED = "failed"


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


def round_robin(candidates, last):
    """Return the lowest candidate above last, else the lowest candidate, or None without any."""
    above = [slot for slot in candidates if slot > last]
    if above:
        return min(above)
    return min(candidates, default=None)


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
        self.last_request = SLOTS - 1
        self.last_drain = SLOTS - 1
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
        self.state[slot] = REQUEST
        self.address[slot] = self.next
        self.next = next_address(self.next)
        return slot, self.address[slot]

    def request(self):
        """Take the next pr_* request and return (slot, address), or None with nothing to request.

        New and repeated requests share one round-robin order by slot.
        """
        slot = round_robin([s for s in range(SLOTS) if self.state[s] == REQUEST], self.last_request)
        if slot is None:
            return None
        self.last_request = slot
        self.state[slot] = WAITING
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

        if status in (CLEAN, ERASED):
            self.state[slot] = FREE
        elif status == CORRECTED:
            self.state[slot] = READY
            self.data[slot] = data
        elif status == UNCORRECTABLE:
            self.state[slot] = FAILED
            self.uncorrectable += 1
        else:
            self.state[slot] = REQUEST

        # Count a failed line now, and let its drain set STATUS and PATROL_LOG
        self.registers.edge(patrol_uncorrectable=status == UNCORRECTABLE, write=write)
        return self.state[slot]

    def drain(self, write=None):
        """Read the next ready or failed slot for the drain and free it.

        A ready slot's sw_* write is taken, and a failed slot reaches STATUS and PATROL_LOG at
        this edge, with the register write (address, data) performed there. Return (slot,
        address, data) with data None for a failed slot, or None with nothing to drain.
        """
        waiting = [s for s in range(SLOTS) if self.state[s] in (READY, FAILED)]
        slot = round_robin(waiting, self.last_drain)
        if slot is None:
            self.registers.edge(write=write)
            return None
        self.last_drain = slot

        line = self.address[slot].log_word() if self.state[slot] == FAILED else None
        self.registers.edge(patrol_line=line, write=write)
        self.state[slot] = FREE
        data, self.data[slot] = self.data[slot], None
        return slot, self.address[slot], data
