Ninth build: release 1.4 on the frozen outline
===============================================

The ninth build lays out release 1.4's RTL at commit d637eef from a fresh build folder, with the
flow and settings of the eighth build and three changes that bring the cells back inside the
frozen outline. Every stage ran at the thread counts pinned in flow/flow.mk.

Cause
-----

The eighth build's cells took 16,845 um2, 49.2% of the free core of the frozen 276.48 x 205.20 um
box, and the floorplan stage's sizing rule grew the outline to 280.80 x 207.36 um
(runs/build_eighth.rst). A synthesis with the mends of runs/port_defects.rst taken out of the
output and scrub units gave 201 um2 less, so the mends themselves cost about 200 um2. The rest of
the growth came from loading R4 through a select at R4, where the slow path's synthesized logic
grew by 190 um2 although its function did not change.

Fix
---

Each change was judged by synthesis and the floorplan stage's cell figure, and the chosen ones by
global placement.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells (um2)
     - Share of the frozen box's free core
     - Global placement, worst setup
   * - eighth build (57b43c8)
     - 16,845
     - 49.2%
     - +10.9 ps
   * - R4 loaded by OR again, as in release 1.3
     - 16,588
     - 48.4%
     - -33.9 ps (``r4_half``)
   * - and XOR2x1 and XNOR2x1 left out
     - 16,547
     - 48.3%
     - -28.2 ps (``r4_half``)
   * - and XOR2xp5 and XNOR2xp5 let in (this build)
     - 15,970
     - 46.6%
     - -44.3 ps (``slow_path`` entry data)

Tried and not taken: one search over 128 bits for each round-robin pick (16,592, no gain); the
scrub picks made in the cycle of use (16,530, -93.5 ps at global placement on the scrub data
macro's enable, and patrol_log_first failed, since the picks moved by a cycle); the slow path's
selects written as indexed reads (16,940); ABC's area script (17,464). ABC's delay target moved
nothing (16,588 at 950 ps as at 889 ps).

The XOR and XNOR cells carry most of the Galois-field logic (19,079 XNOR2xp5 and 1,972 XOR2xp5 in
this synthesis, against 1,588 x2 cells). The platform leaves every xp cell out to ease
congestion. XOR2xp5 and XNOR2xp5 are 9 tracks wide, against 11 for the x2 cells, with the same
three pins. Global route had no overflow and detailed routing was clean (below).

The floorplan stage now keeps the frozen box and stops when the cells exceed 48% of its free
core. On the 48.3% netlist it stopped with::

    Cells 16547 um2, 48.3% of the free area
    cells need 111 um2 more to fit 48% of the frozen outline

On this build::

    Outline 276.48 x 205.20 um, core 41515 um2, macros 4712 um2, halos 2560 um2, free 34242 um2
    Cells 15970 um2, 46.6% of the free area

ORFS's own make judged synthesis by the files' dates, so a change of the cell list alone did not
synthesize again. The list is now a stage input, and the flow removes ORFS's first synthesis
result before it calls it.

Flow
----

Stage times and peaks, from ``stage_memory.log`` of the build:

.. list-table::
   :header-rows: 1

   * - Stage
     - Peak memory
     - Wall time
   * - synthesis
     - 0.68 GB
     - 3 min 28 s
   * - scan swap, floorplan, grid
     - 2.0 GB
     - 1 min 37 s
   * - global placement, scan stitch, detailed placement
     - 1.9 GB
     - 5 min 50 s
   * - clock tree
     - 3.0 GB
     - 9 min 1 s
   * - global route
     - 5.8 GB
     - 21 min 29 s
   * - detailed route
     - 46.5 GB
     - 1 h 13 min 53 s
   * - slew ECO (found no net, copied its input)
     - 4.6 GB
     - 4 min 41 s
   * - footprint ECO, with the hold buffer swap below
     - 5.5 GB
     - 12 min 0 s
   * - final, GDS
     - 4.2 GB
     - 4 min 0 s

Global route had no overflow. The detailed router reached 0 violations in 7 iterations (28,161
after the first, then 3,479, 2,152, 62, 1, 1, 0).

.. list-table::
   :header-rows: 1

   * - At the stage
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - global placement
     - -44.3 ps
     - n/a
     - n/a
   * - detailed placement (ideal clocks)
     - -0.45 ps
     - n/a
     - n/a
   * - tree, after repair
     - -2.79 ps
     - +12.85 ps
     - -4.99 ps
   * - global route, after repair
     - +10.15 ps
     - +40.53 ps
     - +19.21 ps
   * - footprint ECO, voltage swaps only
     - +1.68 ps
     - +39.70 ps
     - -0.49 ps
   * - footprint ECO, one hold buffer slowed
     - +1.68 ps
     - +39.70 ps
     - +8.13 ps

Hold at FF
----------

After the voltage swaps one endpoint still missed hold at FF, in both modes::

    scan_in[6] to datapath/data_codeword[0].r2_half[0]$_DFF_P_/SI   -0.49 ps (flow), -0.93 ps (sign-off)

Its path runs through five BUFx2, all of them already RVT, the slowest voltage, and a faster
capture register made it worse (-2.04 ps as SLVT, -0.62 ps as LVT). The footprint ECO now gives
such a path's BUFx2 the hold cell HB2xp67 of the same voltage, which has BUFx2's size, every input
shape of BUFx2 and BUFx2's right-hand output bar. It takes only a buffer whose routed output lands
on that bar, read from the via on M1: three of the five landed on the part that HB2xp67 lacks and
were left, and ``scan_in_buffer_6`` took it. Hold at FF rose to +8.13 ps in the flow, and
sign-off's slack check then passed.

Clock slew
----------

Sign-off's clocks check fails at TT on 13 register clock pins over the 60 ps limit::

    slow_path/slow_return_data[275]$_DFF_P_/CLK        108.9 ps
    datapath/data_codeword[0].r3_half[64]$_DFF_P_/CLK   82.1 ps
    learning/buffer[10] to [20]                         72.2 to 78.6 ps

The tree builder hung the first two registers on nets that also drive leaf buffers. The branch of
``slow_path/patrol_clock`` drives eight BUFx16f and a dummy load over 35 um, and the register sits
at its far end. The eleven learning registers are the whole tree of their clock gate, and its only
leaf buffer lies about 40 um from them. The tree stage moves a register only when it lies more
than 50 um from a leaf of its own tree, which covers neither case.

A routed ECO stage that moved the two registers to their nearest leaves (5.6 and 7.7 um) and
routed the changed nets again by an incremental global route and the detailed router stopped
after 9 minutes with DRT-1231 (``scrub/slot_state[43]``'s SE pin, on a net that it had not
touched) at 42.8 GB, and it was taken out of the flow. The fix belongs in the tree stage, before
routing: move each register off a net that drives the tree's buffers, and place a lone leaf buffer
at its registers. It needs the block routed again (about 2 h 10 min from the tree), which did not
fit here. The item is on signoff/pending.

Sign-off
--------

``signoff run signoff/isernia_ecc.toml --record -j 10`` on this build, with its views committed
(d7a7e55): SIGNOFF OPEN, 28 passed, open: clocks (the 13 pins above, on signoff/pending). The run
took about 54 minutes. Its figures were written to runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - goals
     - pass, ``die_area_um2`` 56,734 (the frozen box)
   * - setup at SS
     - +1.68 ps
   * - hold
     - +8.13 ps at FF
   * - routing, drc, lvs
     - pass
   * - IR drop
     - pass
   * - power
     - 70.17 mW at TT on the workload
   * - wire
     - 1,019,300 um
   * - synthesized cells
     - 112,621 (synthesis report)

Every other check passed: rtl, equiv, gatesim (24 of 24), electrical, corners, sdc, crossings and
the rest. ``--release`` was not run, since an open item fails it.

.. image:: route_ninth.png

Own checks
----------

Run one by one on this build rather than through ``make signoff``: scan shift on the final
database (16 chains, PASS), four-state on the final netlist (PASS), the gate bench on the final
netlist (PASS, 524 s), the target report (SLVT 27.1% of 123,101 cells, utilization 50.9% after
the tree, repair and routing, core_clk insertion 414.5 ps at SS and 274.7 ps at FF, port
registers within 23.8 ps of the mean at SS and 28.8 ps at FF, PASS), the own power and IR check
(83.5 mW at TT with the SRAMs at 3 mW each, and at 1.25 times that VDD drops 8.87 mV, 1.27%, and VSS 11.60 mV, 1.65%, PASS), and tests/views, which fails on 1 of 82 arcs: the
rise delay of ``sw_data[264]`` at SS differs by 3.39 ps against the 3.0 ps bound.
