"""Error counters and mark learning"""

from .decoder import CORRECTED
from .line import DEVICES

SUBCHANNELS = 2
MARK_WORDS = 256
COUNTER_WORDS = 128
COUNTER_MAX = 63
MARK_VALID = 0x80
THRESHOLD_RESET = 16

# The sweep clears one word of each table per cycle, and init_done waits for the longer table.
INIT_CYCLES = max(MARK_WORDS, COUNTER_WORDS)


def mark_index(rank, bank, region):
    return (rank << 6) | (bank << 1) | (region >> 2)


def counter_index(rank, bank):
    return (rank << 5) | bank


class Learning:
    """Mark tables and per-device counters of both subchannels.

    A new model starts with its init sweep done. reset() is a core reset, after which the
    sweep runs for INIT_CYCLES calls of step().
    """

    def __init__(self, threshold=THRESHOLD_RESET, learning_enable=True):
        self.threshold = threshold
        self.learning_enable = learning_enable
        self._clear()
        self.sweep_left = 0

    def _clear(self):
        self.marks = [[0] * MARK_WORDS for _ in range(SUBCHANNELS)]
        self.counters = [[0] * COUNTER_WORDS for _ in range(SUBCHANNELS)]

    # init sweep
    def reset(self):
        """Core reset: THRESHOLD and CONTROL take their reset values and the sweep starts."""
        self.threshold = THRESHOLD_RESET
        self.learning_enable = True
        self._clear()
        self.sweep_left = INIT_CYCLES

    def step(self, cycles=1):
        self.sweep_left = max(self.sweep_left - cycles, 0)

    @property
    def init_done(self):
        return self.sweep_left == 0

    # mark lookup
    def lookup(self, sub, rank, bank, region):
        if not self.init_done:
            return None
        word = self.marks[sub][mark_index(rank, bank, region)]
        byte = (word >> (8 * (region & 3))) & 0xFF
        return byte & 0xF if byte & MARK_VALID else None

    def count(self, sub, rank, bank, device):
        word = self.counters[sub][counter_index(rank, bank)]
        return (word >> (6 * device)) & COUNTER_MAX

    def _set_count(self, sub, rank, bank, device, value):
        index = counter_index(rank, bank)
        word = self.counters[sub][index] & ~(COUNTER_MAX << (6 * device))
        self.counters[sub][index] = word | (value << (6 * device))

    # Merge the mark into the freshly read word, because the macro has no write mask.
    def _mark(self, sub, rank, bank, region, device):
        index = mark_index(rank, bank, region)
        shift = 8 * (region & 3)
        word = self.marks[sub][index]
        if (word >> shift) & MARK_VALID:
            return False
        self.marks[sub][index] = word | ((MARK_VALID | device) << shift)
        return True

    def event(self, sub, rank, bank, region, devices):
        """Count the devices in the mask; return the devices marked by this event.

        Nothing counts before init_done.  A device counts up to 63.  When new
        counts reach a nonzero threshold, only the lowest such device has its
        counter written 0, and it is marked if the region byte holds no valid
        mark yet.  The others keep their counts.
        """
        if not self.learning_enable or not self.init_done:
            return []
        marked = []
        chosen = None
        for device in range(DEVICES):
            if not (devices >> device) & 1:
                continue
            value = min(self.count(sub, rank, bank, device) + 1, COUNTER_MAX)
            if chosen is None and self.threshold and value >= self.threshold:
                chosen = device
                value = 0
                if self._mark(sub, rank, bank, region, device):
                    marked.append(device)
            self._set_count(sub, rank, bank, device, value)
        return marked

    def line_decoded(self, context, result):
        """Feed one decoded line; context is (sub, rank, bank, region, mark or None)."""
        sub, rank, bank, region, mark = context
        if result.status != CORRECTED or mark is not None or not result.corrected_devices:
            return []
        return self.event(sub, rank, bank, region, result.corrected_devices)

    # register view
    def read_mark_word(self, sub, index):
        return self.marks[sub][index]

    def write_mark_word(self, sub, index, value):
        self.marks[sub][index] = value & 0xFFFFFFFF

    def read_counter_half(self, sub, index):
        word = self.counters[sub][index >> 1]
        return (word >> (32 * (index & 1))) & 0xFFFFFFFF

    def write_counter_half(self, sub, index, value):
        shift = 32 * (index & 1)
        word = self.counters[sub][index >> 1] & ~(0xFFFFFFFF << shift)
        word |= (value & 0xFFFFFFFF) << shift
        self.counters[sub][index >> 1] = word & ((1 << 60) - 1)
