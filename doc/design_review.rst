Isernia-ECC design review
=========================

The architecture plan was reviewed before any design work. Each finding below was shown with
a failing case, and the plan, and so the specification, now carries its fix. Findings O1 to
O5 concern ordinary operation, L1 to L5 limits, errors and mode changes, and B1 to B5 the
budgets. A second reading of the plan found C1 to C3. The core reset change after the RTL freeze was
reviewed from the requirements, the plan and the change alone, which found R1, and the change that
makes the RTL hold the registers that synthesis keeps was read the same way, which found R2.
R3 gives the hazards of release 1.3's patrol log rule, and R4 corrects the reason given for the
scheduler's hint rule, from a reading of the hint queue and the mark request in the RTL. R5 to R8
are defects of release 1.3's RTL found at the ports, and R9 is the reading of every other
fixed-priority pick that followed them. R10 is the fit of their cells to the frozen outline. Bench runs are named by their ``+test=`` value, and runs/
records by their topic.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 32 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - O1
     - blocker
     - With an unmarked failed device every line needs the solvers. Four lines fill the
       buffer and their bubbles pass before any result is finished. Every later line then
       retries without a bubble. No result ever leaves and the solvers stop. A random
       one-in-sixteen stream sticks the same way within 200 cycles.
     - A line for the slow path takes the entry of the oldest finished result, which leaves
       in that line's bubble. The buffer is full only when no entry is finished. Its depth
       grows from four until under 1% of the extra-error lines of a random one-in-sixteen
       stream retry.
     - failed_device (solvers never idle, iterative_cycles_per_line), random16
       (retry_permille), buffer depth from the reference model in runs/
   * - O2
     - blocker
     - The macros have no write mask. Marking region 1 rewrites the word and erases the mark
       of region 0. At most one region in four keeps its mark.
     - Every partial update is a read-merge-write that holds the port. A mark is written
       only if bit 7 of the freshly read byte is 0.
     - learning (two regions of one word marked in turn, all four read back)
   * - O3
     - serious
     - One soft error in a line that is read often counts on every read and marks a healthy
       device. A later real failure in that region then exceeds the code.
     - A device counts only with two or more corrected symbols in one codeword.
     - learning (single-symbol error reread past THRESHOLD, no mark)
   * - O4
     - serious
     - A retry line leaves only on ``cl_*``, and no port tells the scheduler. Nobody reads
       it again.
     - The requester reads the line again on status 4, which reaches it through the mesh. The
       scheduler plays no part.
     - *Isernia-ECC ports and registers* states it. failed_device (full buffer, status 4 with data as received)
   * - O5
     - minor
     - In bit order one device's lanes spread over 91 um of pins, and per-device partial
       syndromes cannot be local.
     - Partial syndromes per beat pair, from 80 adjacent pins.
     - runs/ first placement (picture and congestion map of the syndrome band). The
       global route probe found no overflow there, and the second route (the first full
       pass) routed the whole block, syndrome band included, with no overflow and no
       detailed-routing violation.
   * - L1
     - blocker
     - A core reset alone with a patrol read outstanding lets the old return fill the reused
       slot and write its data to the new address. Old credits overflow the counter.
     - The scheduler and the mesh stop take the same ``core_rst_n``. A return to a slot that
       is not waiting is dropped, and the credit counter saturates and sets extra_credit.
     - resets (core reset in mid-traffic, transfer at the first accepting edge, stale patrol
       return, extra credit)
   * - L2
     - blocker
     - A patrol line with status 3 or 4 is written back as received, which makes a
       correctable error permanent.
     - Such lines never reach the scrub data. Status 4 requests the slot again, and status 3
       frees and logs it.
     - patrol (uncorrectable and retried patrol reads, no ``sw_*`` write, repeated ``pr_*``)
   * - L3
     - blocker
     - The slot state shares a 64x28 word with the address. An update needs a read and a
       write while returns cannot stall. Updates are lost or address bits overwritten.
     - Slot state in flops. The address macros are written once, at allocation.
     - patrol (returns on three consecutive cycles with an allocation, every ``sw_*``
       address checked)
   * - L4
     - serious
     - A marked region's lines with an extra error count the extra device, which is then
       marked elsewhere on its next single error.
     - Learning ignores lines whose context has a mark.
     - workload past THRESHOLD (no second mark), learning
   * - L5
     - serious
     - After a register reset in mid-access, a write in the first cycle gets the old read's
       acknowledge and is never done. An old acknowledge also reaches ``rg_ack`` during a
       core reset.
     - The core copies the access at the synchronized request edge, and a synchronized
       register reset cancels an access not yet performed. A core reset clears the
       acknowledge only while the request is low, and its synchronized state holds
       ``rg_ack`` low.
     - resets (each domain alone in mid-access, access at the first accepting edge)
   * - B1
     - blocker
     - Adding 3 mW to each SRAM counted it twice, since its Liberty already gives 3.03 mW.
       Four bumps a rail at about 4 W/mm2 may not hold 2.4%.
     - Each SRAM counts 3 mW in total, with ``macro_mw`` only for a gated clock's
       shortfall. A bump is absent only if its centre is over the notch, which left five a
       rail on the planned outline (nine on the current one). The M8 and M9 straps are
       sized by a grid-only IR run before the outline freezes.
     - runs/ grid-only IR run (1.38% on VDD and 1.63% on VSS at 170.2 mW on the current
       outline). On the routed grid of the fifth route, signoff ir passes with 1.20% on VDD and 1.55% on VSS, and the
       own check (tests/power, runs/ workload power and IR drop) gives 1.65% on VDD and 2.04%
       on VSS at 1.25 times the workload's 86.8 mW with each SRAM at 3 mW (runs/, fifth
       route). The fourth route's were 1.21% and 1.55% by sign-off, 1.66% and 2.04% by the own
       check; the third route's were 1.24% and 1.67% by sign-off, 1.97% and 2.72% by the own
       check
   * - B2
     - serious
     - The outline counted no halos. With 3 um halos the plan's cells need 52% against 48%.
     - 3 um halos, room at the SRAM pin edges, and the outline derived from the synthesized
       cell area.
     - floorplan check in CI. The synthesized design is about twice the estimate, so the
       outline became 276.48 x 205.20 um at 47.9% of the free area (runs/ second
       placement). After the tree and repair the cells take 53.1% of it, and the block
       routed with no violation (runs/ second route)
   * - B3
     - serious
     - A GF multiply takes about 380 ps at SS in RVT. Plain inversionless Berlekamp-Massey
       needs the discrepancy first and misses the period by about 385 ps. The discrepancy
       and gamma drive about 110 loads each.
     - RiBM, with a buffer stage on those two registers.
     - runs/ rank timing (delta and theta registers +103 and +91 ps after placement),
       the solver's assertion of one cycle per iteration in every bench run. In the
       routed and extracted block (runs/ second route) no solver path is among the 37
       setup misses. 33 of them are the core reset's fan-out to the tag context, and four
       start at the syndrome words and erasure flags (-10.2 ps at worst)
   * - B4
     - minor
     - R3 held T4 to T7, the zero check and the route decision at -25 ps before wires.
     - R3 registers the zero flags and R4 forms the route.
     - runs/ rank timing (R3 flags +48 ps after placement). One R4 register misses by
       1.1 ps in the routed block, from an erasure flag (runs/ second route)
   * - B5
     - minor
     - The cell estimate is low, so setting CHIEN_POSITIONS by cell count may give 13 to 16
       positions and 11 or 12 cycles a line.
     - None. The specification's limits set the parameter by cell count and the rate follows
       it. The unit table was recounted.
     - runs/ CHIEN_POSITIONS record: 10 positions give 98,888 logic cells against 105,613
       at 20, both far above 49,000, and failed_device measures 12 cycles a line
   * - C1
     - blocker
     - A tag reused after its return, while its line waits in the slow path or the FIFO,
       lets the newer line with that tag leave first.
     - A demand tag is reused only after its line has left on ``cl_*``.
     - credits (earliest reuse behind a full slow path)
   * - C2
     - blocker
     - Mesh back-pressure fills the FIFO, and the demand lines it then drops leave their
       reads unanswered.
     - A 64-bit pending map keeps the tags, which leave later with status 4 and are retried.
     - credits
   * - C3
     - blocker
     - Thirteen RiBM elements cannot hold the degree-6 locator of a marked device with two
       more errors.
     - 15 elements, with the initial 1 in element 14.
     - reference model tests, marked_errors
   * - R1
     - serious
     - One register drove the synchronized core reset to the synchronous resets of the whole
       block within one cycle, and missed setup at SS by 21.2 ps on the tag context's resets
       (33 of 37 misses in runs/ second route). With one kept copy for each of the 13 units,
       every unit leaves reset at the fourth core_clk edge instead of the third, so a transfer
       at the third edge is dropped. The copies must be the only loads of the synchronizer, the
       port-facing documents must move to the fourth edge, and the scan figures change.
     - 13 copies of the synchronized reset (``unit_reset``), one for each unit, kept through
       synthesis. The synchronizer's output feeds only the copies, the erasure unit has no
       reset, and the register port's crossing of the core reset starts at its own copy. The
       ports and registers document gives the fourth edge, and the chain lengths follow the
       restitched chains.
     - resets (a line due at the fourth edge after the fall must leave and one due at the
       fifth must not; transfers held at edges 1 to 3 after the rise leave no trace, and
       those at the fourth are taken). It fails on the RTL before the change. Timing of the
       copies at global route: runs/ reset distribution (every copy meets setup, the tag
       context's worst path by 38.8 ps). In the third route's whole sign-off run, slack
       passes in every mode and corner
   * - R2
     - serious
     - The erasure table became one constant of unpacked type, evaluated by a function, so that
       equal columns could share a register. Icarus, which runs the four-state test, does not
       elaborate an unpacked or a packed array parameter, and an unused vector was left with
       bits that only carry zero. The new form must also keep the old guard, which gives zero
       constants when ``mark_device`` is 10 to 15 or unknown. The search flag now drives every
       capture lane alone, which is untested at 40 Chien positions.
     - The table is one flat 3,840-bit constant, each stored column is a register of its own
       generate block under the old guard, and shared columns read the lowest equal bit. The
       state, status, queue and slot arrays keep their function. The function of every change
       was read cycle for cycle and found unchanged.
     - four-state test on the RTL (passes after the fix, failed to elaborate before it), bench,
       coverage and mutants on the new RTL, sign-off's rtl check (runs/, RTL correspondence).
       40 Chien positions were not built.
   * - R3
     - serious
     - Release 1.2 writes PATROL_LOG with every uncorrectable patrol line, so a later line
       overwrites the first before it is read. Keeping the first line has three hazards. A
       clear of STATUS.patrol_uncorrectable comes from reg_clk through the register port, so
       it can land at any core_clk edge, the edge of a line included. A line and a clear in
       one cycle leave the bit set, because the event wins, and a log enabled by the
       registered bit alone would skip that line and keep the old address beside a set bit
       until the next clear. A core reset must clear the bit and the log together, or the
       first line after it is lost.
     - The enable of the log's clock gate is the core reset, or an uncorrectable line while
       the bit is 0 or while the write performed at that core_clk edge clears it. The clear
       acts only at that edge, as the register port's one-cycle write after the crossing.
       The core reset enables the gate and clears the bit, so the first line after it is
       logged. ID reads 0x1EC0_0101. No register is added or removed.
     - patrol_log_first in release 1.3's bench, which fails on release 1.2's RTL with 10
       errors (ID, and PATROL_LOG after two lines, after a clear, for lines one and two edges
       before a clear and after a core reset) and passes on the patched RTL. The reference model's unit tests of both rules (first and
       last line, a clear that re-arms the log, a line and a clear at one edge, a line before
       the clear, other STATUS writes, core reset, ID of each release)
   * - R4
     - minor
     - *Isernia-ECC*, Open items and known weaknesses, gave the scheduler's rule of one hint
       per subchannel every two edges as what keeps the two-entry hint queue from
       overflowing. The queue cannot overflow at any rate. A learned mark write starts only
       when its subchannel's queue is empty, and its merge lasts one cycle, so the queue
       holds at most two hints and pops whenever it holds two. The rule protects the port's
       other users. With a hint at every edge the queue never empties, and learned mark
       writes and table register accesses on that subchannel wait until the hints pause.
     - The open items and *Isernia-ECC ports and registers* (Mark hints, What the block
       assumes) give the rule's purpose. The RTL and the rule are unchanged.
     - learning in release 1.3's bench, with a phase that sends a hint at every edge on one
       subchannel across a learned mark write. The queue and port arbitration of
       ``isernia_context`` and the mark request of ``isernia_learning`` were read
   * - R5
     - serious
     - The learning unit accepted events once its own 128-cycle counter sweep ended, while the
       256-cycle mark table sweep still ran. Class-2 lines that finished in between were
       counted, and with THRESHOLD 1 they wrote a mark that the sweep then kept.
     - Events wait for the block's init_done, the AND of both sweeps.
     - learning_init_sweep (five class-2 lines finishing between cycle 145 and 230 of the
       sweep, COUNT0 and MARK1 read back as 0), and the reference model's sweep tests.
   * - R6
     - serious
     - The request and drain picks of the scrub queue took the lowest slot, and allocation
       refills the lowest free slot. A low slot that is freed, allocated, requested and ready
       again won every pick. With PATROL_INTERVAL below 4, or a slow ``pr_ready`` or
       ``sw_ready``, higher slots were never requested or drained, so their addresses were
       never scrubbed and an uncorrectable line never reached STATUS.
     - Both picks go round robin from the slot last taken, each with its own pointer. The
       picks are registered a cycle ahead, and the slot that a handshake holds is left out,
       so that the pick stays off the macro enable and address paths.
     - patrol_request_order and scrub_drain_order, and the reference model's scrub tests.
   * - R7
     - serious
     - A finished slow-path result took R4 only in a cycle without a full-rate demand line.
       Under returns at every edge, which the interface allows, a result waited until the
       returns paused (3,006 cycles in the failing case).
     - A result that has waited 256 cycles takes R4, and the demand line of that cycle gives
       way and leaves later as a retry. The limit lies above the peak workload's longest wait
       (156 cycles in random16's 64,000 lines), so that marked-device lines do not retry there.
     - result_wait, random16 (no marked-device line retries), and the reference model's
       pipeline tests.
   * - R8
     - serious
     - Pending tags left only in a cycle in which R4 held no line, lowest tag first. After a
       credit hold under returns at every edge, they waited until the returns stopped
       (2,820 cycles and more).
     - Pending tags leave round robin, and one leaves at the latest 16 cycles with a credit
       after the last. It goes ahead of the FIFO's head while R4's line joins the FIFO, or,
       with the FIFO full, joins the FIFO in place of R4's line, whose tag becomes pending.
     - retry_wait. The reference model has no output FIFO, so the pending rules are checked
       at the ports only.
   * - R9
     - minor
     - Every other fixed-priority pick was read for starvation under the interface's rules.
     - None needed a change. Allocation may take any free slot, because free slots are
       alike. Allocation can hold the address macros only while slots are free, and each
       refill needs a request first, so requests and drains get the port. A corrected patrol
       write goes ahead of the drain at most once a slow-path result. The slow path starts
       and releases its entries oldest first. Learning events come at most once a solver
       interval, so a counter register access starts between them. On the mark tables,
       hints go first, and the scheduler's two-edge rule leaves the port free at every other
       edge for mark writes and register accesses. A learned mark goes to the lowest device
       at THRESHOLD, and the region's lines then carry the mark and stop counting.
     - Read from the RTL of ``isernia_scrub``, ``isernia_slow_path``, ``isernia_learning`` and
       ``isernia_context``. No test covers the reading itself.
   * - R10
     - serious
     - The mends of R5 to R8 added 464 um2 of cells, which then took 49.2% of the frozen box's
       free core. The floorplan stage's sizing rule grew the outline to 280.80 x 207.36 um,
       so ``die_area_um2`` missed the frozen 56,734 um2 and the pins and bumps moved.
     - R4 takes a finished result by OR again, as in release 1.3, and synthesis may use
       XOR2xp5 and XNOR2xp5. The cells take 15,970 um2, 46.6%. The floorplan stage keeps the
       frozen box and stops when the cells exceed 48% of its free core.
     - The floorplan stage (it stops on a netlist at 48.3%), the floorplan check of CI, and
       sign-off's goals (``die_area_um2``).
