"""Slow-path buffer and solver timing"""

import random
from dataclasses import dataclass, field

from .solver import cycles_per_codeword, cycles_to_done

FULL = "full"
SLOW = "slow"
RETRY = "retry"
RESULT = "result"
RESULT_WAIT = 256


@dataclass
class Entry:
    line: int
    written: int
    started: list = field(default_factory=lambda: [False, False])
    done: list = field(default_factory=lambda: [False, False])
    finished: int = -1


@dataclass
class Solver:
    free: int = 0
    pending: list = field(default_factory=list)
    starts: list = field(default_factory=list)


@dataclass
class Statistics:
    lines: int = 0
    slow_lines: int = 0
    retries: int = 0
    result_cycles: list = field(default_factory=list)
    finish_cycles: list = field(default_factory=list)
    outputs: list = field(default_factory=list)
    displaced: list = field(default_factory=list)
    cycles: int = 0

    @property
    def retry_permille(self):
        return 1000.0 * self.retries / self.slow_lines if self.slow_lines else 0.0


class SlowPath:
    """Cycle model of the slow-path buffer, the two solvers and the output slot.

    A line reaches the divert point (R4) in its arrival cycle.  A full-rate
    line takes the output slot.  A line for the iterative path takes the entry
    of the oldest finished result, which leaves in its bubble, else a free
    entry, else it leaves at once as a retry.  A finished result also leaves
    in a cycle with no arriving line, and at the latest in its 256th cycle at
    the head of the finished results.  The full-rate line of that cycle is
    then displaced and listed in stats.displaced.  It leaves later as a retry
    from the output's pending tags, which are not modelled here.  Each solver
    works through unfinished entries in arrival order, starting one cycle
    after the entry is written at the earliest, and can start again 8 +
    ceil(40/P) cycles later.  Its done comes latency cycles after the start
    (11 + ceil(40/P) by default), and the result can leave from the cycle
    after done.
    """

    def __init__(self, depth, chien_positions, start_delay=1, latency=None):
        self.depth = depth
        self.period = cycles_per_codeword(chien_positions)
        self.latency = cycles_to_done(chien_positions) if latency is None else latency
        self.start_delay = start_delay
        self.entries = [None] * depth
        self.solvers = [Solver(), Solver()]
        self.stats = Statistics()
        self.head_wait = 0
        self.cycle = 0

    def _finished(self):
        ready = [i for i, e in enumerate(self.entries)
                 if e is not None and 0 <= e.finished < self.cycle]
        return min(ready, key=lambda i: self.entries[i].written) if ready else None

    def _run_solvers(self):
        for codeword, solver in enumerate(self.solvers):

            # raise done for codewords that reach their latency
            while solver.pending and solver.pending[0][0] == self.cycle:
                _, entry = solver.pending.pop(0)
                entry.done[codeword] = True
                if all(entry.done):
                    entry.finished = self.cycle
                    self.stats.finish_cycles.append(self.cycle)

            # start the oldest waiting entry
            if self.cycle >= solver.free:
                waiting = [e for e in self.entries
                           if e is not None and not e.started[codeword]
                           and e.written <= self.cycle - self.start_delay]
                if waiting:
                    entry = min(waiting, key=lambda e: e.written)
                    entry.started[codeword] = True
                    solver.free = self.cycle + self.period
                    solver.pending.append((self.cycle + self.latency, entry))
                    solver.starts.append(self.cycle)

    def _leave(self, index):
        entry = self.entries[index]
        self.entries[index] = None
        self.head_wait = 0
        self.stats.result_cycles.append(self.cycle)
        return (RESULT, entry.line)

    def step(self, kind, line_id=None):
        """Advance one cycle; kind is FULL, SLOW or None.  Return the output."""
        self._run_solvers()
        output = None

        # count the head result's cycles
        head = self._finished()
        if head is not None:
            self.head_wait += 1

        # full-rate line, unless the head result is due
        if kind == FULL:
            self.stats.lines += 1
            if head is not None and self.head_wait == RESULT_WAIT:
                self.stats.displaced.append(line_id)
                output = self._leave(head)
            else:
                output = (FULL, line_id)

        # line for the iterative path
        elif kind == SLOW:
            self.stats.lines += 1
            self.stats.slow_lines += 1
            index = head
            if index is not None:
                output = self._leave(index)
            elif None in self.entries:
                index = self.entries.index(None)
            else:
                self.stats.retries += 1
                output = (RETRY, line_id)
            if output is None or output[0] == RESULT:
                self.entries[index] = Entry(line_id, self.cycle)

        # empty cycle
        elif head is not None:
            output = self._leave(head)

        self.stats.outputs.append(output)
        self.cycle += 1
        self.stats.cycles = self.cycle
        return output

    def busy(self):
        return any(e is not None for e in self.entries)

    def run(self, kinds):
        for line_id, kind in enumerate(kinds):
            self.step(kind, line_id)
        while self.busy():
            self.step(None)
        return self.stats


def peak_stream(lines, seed, one_in=16):
    """Back-to-back marked lines, each with an extra symbol error at odds 1 in one_in."""
    rng = random.Random(seed)
    return [SLOW if rng.randrange(one_in) == 0 else FULL for _ in range(lines)]


def grouped_stream(lines, seed, group=16):
    """Back-to-back marked lines, one extra error at a random place in each group."""
    rng = random.Random(seed)
    kinds = []
    while len(kinds) < lines:
        chosen = rng.randrange(group)
        kinds.extend(SLOW if i == chosen else FULL for i in range(group))
    return kinds[:lines]


def failed_device_stream(lines):
    """Back-to-back lines from an unmarked failed device."""
    return [SLOW] * lines
