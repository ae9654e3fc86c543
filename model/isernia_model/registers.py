"""Status and patrol log registers"""

DEFAULT_RELEASE = "1.3"
IDENTIFICATION = {"1.2": 0x1EC0_0100, "1.3": 0x1EC0_0101}

ID = 0x0000
STATUS = 0x0010
UNCORRECTABLE_COUNT = 0x0018
PATROL_LOG = 0x0024

EXTRA_CREDIT = 1 << 1
PATROL_UNCORRECTABLE = 1 << 2
LOG_VALID = 1 << 31
COUNT_MAX = (1 << 32) - 1


class Registers:
    """ID, the sticky STATUS bits, UNCORRECTABLE_COUNT and PATROL_LOG, one core_clk edge at a time."""

    def __init__(self, release=DEFAULT_RELEASE):
        if release not in IDENTIFICATION:
            raise ValueError(f"unknown release {release}")
        self.release = release
        self.reset()

    @property
    def identification(self):
        return IDENTIFICATION[self.release]

    @property
    def keeps_first_line(self):
        return self.release != "1.2"

    def reset(self):
        self.status = 0
        self.uncorrectable_count = 0
        self.patrol_log = 0

    def log_armed(self, status_clear):
        """True when an uncorrectable patrol line at this edge writes PATROL_LOG."""
        # From release 1.3 a clear at the line's own edge also arms the log. The event keeps the
        # bit set, so without this the log would hold an older address beside a fresh bit.
        if not self.keeps_first_line:
            return True
        return not self.status & PATROL_UNCORRECTABLE or bool(status_clear & PATROL_UNCORRECTABLE)

    def edge(self, patrol_line=None, patrol_uncorrectable=False, demand_uncorrectable=False,
             extra_credit=False, write=None):
        """Apply one edge's events and the register write performed there.

        patrol_uncorrectable counts a patrol line that gets class 3. patrol_line is the 31-bit
        log word of an uncorrectable slot read by the drain, which sets STATUS and may write
        PATROL_LOG. write is an (address, data) pair.
        """
        address, data = write if write is not None else (None, 0)
        status_clear = data if address == STATUS else 0

        # Log before the bit changes
        if patrol_line is not None and self.log_armed(status_clear):
            self.patrol_log = LOG_VALID | patrol_line

        # Sticky bits, the event wins
        for bit, event in ((EXTRA_CREDIT, extra_credit), (PATROL_UNCORRECTABLE, patrol_line is not None)):
            if event:
                self.status |= bit
            elif status_clear & bit:
                self.status &= ~bit

        # Count, keeping the events of the clearing cycle
        events = int(demand_uncorrectable) + int(patrol_uncorrectable)
        if address == UNCORRECTABLE_COUNT:
            self.uncorrectable_count = events
        else:
            self.uncorrectable_count = min(self.uncorrectable_count + events, COUNT_MAX)

    def read(self, address):
        # init_done (STATUS bit 0) belongs to the init sweep and is not modelled here.
        values = {
            ID: self.identification,
            STATUS: self.status,
            UNCORRECTABLE_COUNT: self.uncorrectable_count,
            PATROL_LOG: self.patrol_log,
        }
        return values[address]
