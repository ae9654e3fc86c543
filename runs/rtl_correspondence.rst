RTL correspondence
==================

Sign-off's rtl check compares the block's netlist with the RTL: ports, outputs, every register's
next state, clock and reset, and every SRAM input, by proof, and over random cycles where the proof
does not decide. On the third route (RTL a9c5e5e) it failed on the synthesized database and on the
final one alike (runs/, third route, and gate simulation and RTL mismatch). This record gives the
cause, the RTL change of commit 86455a5, and the check on the synthesized database of that RTL.
Every run used signoff 1.6d and the flow's Yosys.

Cause
-----

On the final database of the third route, 621 of 17,454 registers' next states and 30 scrub macro
inputs differed from the RTL, and 1,004 compare points stayed undecided. Only two registers were
found different in their own logic, ``corrected_events`` and ``registers.line_events``. The rest
differed only because they read RTL registers that have no partner in the netlist, in five groups:

- ``erasure.constants``: 203 bits of the erasure table that only ever hold zero, or that equal
  another bit. They have no reset in the RTL, so the RTL register starts unknown while synthesis
  removes or merges it.
- ``scrub.slow_return_status``: two constant bits with no reset, removed by synthesis, which also
  fed the two event counters above.
- ``scrub.drain_state``: recoded by synthesis's state-machine pass, so that no netlist register
  matches an RTL state bit. It drives the scrub macros' address and enables, which gave the macro
  inputs.
- solver capture copies: equal registers of the Chien search that synthesis merged into one.
- the small unpacked arrays of the output queue, the slow path and the scrub slots, which synthesis
  first turned into memories and then into flops with names of its own.

Fix
---

Commit 86455a5 makes the RTL hold the registers that synthesis keeps, with the same function at
every port and in every cycle (doc/plan.rst, RTL freeze, and design review finding R2):

- the erasure table is one constant, and ``constants`` keeps one register for each distinct column
  of it, under the old guard (a valid mark on devices 0 to 9); the 13 columns that are zero in
  every row hold no register, and the columns equal to another read the lowest equal bit: 168
  registers in all;
- the patrol return stores only its failed bit, and its status is ``{2'b01, failed}``;
- the scrub drain state keeps its binary encoding (``fsm_encoding = "none"``);
- one search flag drives every capture lane of the Chien search;
- the output queue's tags, status and blank flags, the slow path's failed flags and the scrub
  slot states are packed vectors.

The synthesized netlist of this RTL has 17,309 registers in the check's count, no automatically named
flop and no memory.

Report lines
------------

``signoff run signoff/isernia_ecc.toml --only rtl -D odb=1_synth.odb -j 4`` on the fourth build's
synthesized database, RTL 86455a5::

    FAIL  rtl          7 of 8 items passed, 593 s
            fail pending/*: nothing fails under the pending row isernia_ecc:rtl:*: remove the row
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
            note: not a full proof: 443 of 53903 compare points rest on 20000 random cycles (...)

Its items read: the same port bits as the RTL; 1,148 of 1,148 outputs proved equal; 16,866 of
17,309 registers' next states proved equal; 17,304 of 17,304 registers' clocks and edges, and
resets and sets, proved equal; 838 of 838 macro inputs proved equal; 0 differences in 64 random runs
of 20,000 cycles. The only failure was the pending row itself, which is removed with this record.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - rtl check
     - third route, RTL a9c5e5e
     - fourth build's synthesis, RTL 86455a5
   * - registers found different
     - 621 of 17,454 (final database)
     - 0 of 17,309
   * - macro inputs found different
     - 30 (final), 28 (synthesized)
     - 0 of 838
   * - compare points left to random cycles
     - 1,004
     - 443 of 53,903, none different in 64 runs of 20,000 cycles
   * - verdict
     - fail, pending
     - pass (the pending row removed)

The 443 undecided points are 389 bits of the syndrome pairs (``syndrome.partial_codeword.pair``),
52 of the erasure codewords' value words and remainder flags, and two Chien numerators.

What was not checked
--------------------

This run read the synthesized database only. The rtl check on the fourth build's scan-swap and
final databases is part of its whole sign-off run (runs/, fourth route). The check compares with
scan_en held at 0 and leaves the scan outputs out; scan shift is covered by the scan test of every
chain. The 443 undecided points rest on random simulation, which is no proof. 40 Chien positions
were not synthesized.
