Port defects of release 1.3's RTL: learning start, scrub order, result and retry waits
======================================================================================

Four defects of release 1.3's RTL (release 1.2 with ECO 1's PATROL_LOG change) were found at the
ports and mended in one change, which release 1.4 lays out by a new run of the whole flow
(runs/build_eighth.rst). Design review findings R5 to R8 give each failing case and fix, and R9
the reading of the block's other fixed-priority picks.

Causes and fixes
----------------

- Learning accepted events on its own init_done, raised by its 128-cycle counter sweep, while
  the mark tables' 256-cycle sweep still ran. It now also waits for the mark tables' sweep.
- ``isernia_scrub`` took the lowest slot for the next request and the next drain, and allocation
  refills the lowest free slot, so a low slot that was freed and refilled won every pick. Both
  picks now go round robin from the slot last taken.
- ``isernia_datapath`` gave a finished result R4 only in a cycle without a full-rate demand
  line, and ``isernia_output`` sent a pending tag only in a cycle without a line from R4. Under
  returns at every edge neither ever came. A result now takes R4 after 256 cycles of waiting,
  and the demand line of that cycle leaves later as a retry. A pending tag leaves at the latest
  16 cycles with a credit after the last one, ahead of R4's line, and pending tags go round robin.

Tests
-----

The five checks were written from the rules as phases of existing bench runs, because the
sign-off command allows twelve runs. Each phase starts after a core reset.

.. list-table::
   :header-rows: 1

   * - Run, phase
     - Release 1.3's RTL (700e992)
     - Mended RTL (57b43c8)
   * - learning, learning_init_sweep
     - fails: ``COUNT0 word 66 reads 0x0000140000000000 (device 7 count 5) after lines that
       finished during the init sweep, expected 0``, and the mark word reads 0x00008400
     - passes
   * - patrol, patrol_request_order
     - fails: ``patrol address 13 and 50 more still wait while slot 0 is requested a second
       time (address 77)``
     - passes, 698 patrol reads
   * - patrol, scrub_drain_order
     - fails: ``scrub slot 0 offered a second time while slot 3 has waited for the drain``,
       STATUS.patrol_uncorrectable still 0 and PATROL_LOG 0
     - passes
   * - credits, result_wait
     - fails: ``corrected line 0 returned at cycle 4774 left at cycle 6280, expected by cycle
       5053 (clean returns until cycle 6273)``
     - passes, the corrected lines leave 278, 534 and 790 cycles after their returns
   * - credits, retry_wait
     - fails: ``pending tag 0 left at cycle 8733, 1264 cycles with a credit after it joined the
       map``
     - passes

On the old RTL the patrol run reaches the bench's limit of 12 errors inside scrub_drain_order,
so that phase's last checks do not run there. The registered drain pick adds one edge from an
uncorrectable return to the log, so patrol_log_first's measured latency constant went from 23
to 24 edges. The pending-order check of the credits run now accepts round-robin order. No other
existing check changed. With the 12 runs, ``signoff run --only lock,design,bench`` passes on the
mended RTL, and the runs take 8.3 s together.

The result limit
----------------

With no limit and a counter of the head result's wait, the bench's runs on the mended RTL gave
these longest waits at the head of the slow path's results:

.. list-table::
   :header-rows: 1

   * - Run
     - Longest wait (cycles)
   * - random16 (one random line in sixteen with an extra error, 64,000 lines)
     - 156
   * - workload (every sixteenth line)
     - 15
   * - every other run
     - 1 or less

A limit of 16 made random16 fail, because marked-device lines gave way and left as retries.
The limit is 256, above the peak workload's longest wait. A longer random stream than the
bench's can still exceed it now and then, and a marked-device line then retries.

Timing at placement
-------------------

Each version of the change was judged at placement, at SS with ideal clocks and the placement
estimate, and the cause of the worst path went into the next version.

.. list-table::
   :header-rows: 1

   * - Version
     - Worst path
     - Setup
   * - the RTL of the second placement, for comparison (runs/placement_second.rst)
     - global placement, then detailed placement
     - -105.8 ps, then +6.2 ps
   * - round-robin picks from the slot states
     - scan stitching, ``drain_held_slot`` through the pick and the slot's state to the scrub
       data macro's enable
     - -110.7 ps
   * - picks registered a cycle ahead, the held slot left out while its handshake runs
     - global placement, ``slow_return_slot`` through the waiting-slot lookup and the drain's
       give-way to the address macros
     - -48.0 ps
   * - the drain gives way to every corrected return, address selects without enables
     - global placement, ``finished_count`` through ``result_take``, which gated all seven
       entries of 512 bits in the slow path, to R4
     - -31.6 ps
   * - the result selected at R4 (57b43c8)
     - global placement, then scan stitching, then detailed placement (``scrub/timer``)
     - +10.9 ps, +2.58 ps, +0.37 ps

Weaknesses
----------

- A stream of returns at every edge never recovers the cycles it lost. Each forced result or
  forced pending departure leaves one more line in the output FIFO, so in result_wait the data
  lines leave at a latency of 7, 8 and then 9 cycles for the rest of the stream.
- After a credit hold under returns at every edge the FIFO stays full, and one line in 16 is
  turned into a pending tag for as long as the returns come at every edge. retry_wait gave 112
  zero-data retries, against 34 on release 1.3's RTL, and about 34 of the 64 tags stay pending
  until the returns pause.
- retry_wait checks the pending bound with 8 cycles of FIFO lag, where the ports and registers
  give 4 (64 x 16 + 4 = 1,028 cycles).
- Not checked: two uncorrectable slots waiting at once, repeated (class 4) slots in the request
  order, more than three waiting results, the exact 256th and 16th cycles, and a learning event
  that finishes exactly at init_done.
- The round-robin pick is written twice, in ``isernia_scrub`` and ``isernia_output``.
