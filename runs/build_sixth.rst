Sixth build: pins out of the SRAMs' shadow
==========================================

The sixth build is RTL 86455a5 through the whole flow from synthesis, with the floorplan, global
route and ECO changes below, in a build folder of its own. Synthesis to global route ran on 8
threads and detailed routing and the ECO stages on 12, the counts that flow/flow.mk pins. Each
change was judged on the placed or globally routed database before the block was routed.

Cause and fix
-------------

Output pins in a macro's shadow
  On release 1.1, tests/views failed on 10 of 82 arcs, up to 16.2 ps at SS, on outputs whose pins
  lie on the west edge beside the scrub SRAMs. The SRAMs stand 3 um from the edge, so no row lies
  between them and the edge, and the output buffers stood beyond the macros, up to 26 um from
  their pins. ``flow/floorplan.tcl`` now finds the edge's spans that no macro halo comes within
  5 um of (1.08 to 28.87 um and 158.47 to 204.12 um) and places the scan chains and the register
  port there. The core clock, the core reset and the scan enable, all inputs, stay at mid height.
  The floorplan check holds every output pin clear of a macro's shadow. On release 1.1's placed
  database it fails on 42 outputs, on the sixth build it passes, and with ``scan_out[8]`` put
  back at y = 92.35 um in a copy of the sixth build's placed database it fails::

      FAIL output pins clear of macro shadows: 42 in a shadow, first rg_ack at (0.00, 133.63) behind scrub/data_low_macro/macro
      PASS output pins clear of macro shadows: 0 in a shadow
      FAIL output pins clear of macro shadows: 1 in a shadow, first scan_out[8] at (0.00, 92.34) behind scrub/data_high_macro/macro

  The register port's 175 registers moved with their pins, from a mean height of 125.4 um to
  173.5 um.

Slew that the global route's estimate misses
  On the fourth build two 130 um M3 wires along the west edge read 221 ps on the global route's
  estimate and 368 ps after routing. A comparison of the estimate with the detailed route's
  extraction over 115,643 nets found no layer whose capacitance the estimate misses by more than
  10%. What predicts the miss is the longest straight guide on one layer: below 100 um the routed
  slew was at most 1.38 times the estimate (the 30% margin of repair covers 1.43), and from 100 to
  140 um up to 1.67 times. Extraction writes such a run as one resistor with its whole coupling at
  one end, so its Elmore delay to the far pin was 1.90 times the estimate. Global route now buffers
  every net whose longest guide runs 100 um or more and whose worst input pin reads 183 ps or more
  (320 ps over 1.75), and repairs both halves with the usual margins. On the fourth build's global
  route the rule touches 6 nets; on the sixth build's it buffered 11, 9 of them along the west edge.
  The slew ECO stage stays in the flow as a safety stage, and now copies its input when it finds no
  net.

Hold and the SLVT capture register
  The fifth route met hold at FF by 0.08 ps on ``r1_half[235]`` to ``r2_half[235]`` only after its
  capture register was swapped to SLVT. That pair left the tree stage with 31 ps of hold, and the
  routed clock wires made the capture leaf 14 ps later and the launch leaf 5 ps earlier. A survey
  of the final database found 3,028 such short functional pairs, and 3,011 of them have their two
  registers behind different clock gates (``r1_gate`` and ``r2_gate``), so no choice of leaf inside
  one gate's tree can join them. About 27 ps of what the hold check sees between them is the
  on-chip variation derate on the 110 to 185 ps of clock path below the gates' split. Moving
  registers between leaves of their own gate (194 moved) or hanging capture gates on their launch
  gate's net (8 moved) was tried on the tree stage only, and cut the hold buffers by 1 to 4%, so
  neither is in the flow. Instead, the last hold round of global route asks 20 ps in place of 10,
  both hold rounds keep the setup repair's 10 ps margin, and the footprint ECO's hold round no
  longer swaps registers.

IR hot spot between the mark tables
  The fifth route's worst drop, 14.25 mV on VSS at 1.25 times the workload's power, lay on clock
  and hold buffers in the 6 um channel between the mark tables, which both faced west. The second
  table now faces east, towards its own logic, and the tables' halos abut, so no cell stands
  between them. Widening the channel to two strap pitches (10.8 um) was tried first: the tree then
  put the gated clocks' root buffers at the channel's west edge, and VDD rose to 13.28 mV there
(in a probe where 6,806 instances, mostly new buffers, still drew no power).

The drops below come from ``make -f flow/flow.mk flow-ir-placed`` on each globally routed
database, with the fifth route's instance powers from the own power check (1.25 times the
workload) applied by name, and by the mean of the cell's named instances elsewhere. On the fifth
route's global route this gives exactly the routed block's 11.57 and 14.25 mV.

.. list-table::
   :header-rows: 1

   * - At the stage
     - Fourth build (release 1.1's)
     - Sixth build
   * - detailed placement, setup at SS (ideal clocks)
     - +4.35 ps
     - -2.52 ps
   * - tree, core_clk insertion at SS
     - 426.1 ps
     - 458.6 ps
   * - tree, port registers at SS and FF
     - -15.6 to +20.4 ps, -17.2 to +24.6 ps
     - -18.0 to +21.0 ps, -17.4 to +30.1 ps
   * - tree, setup at SS and hold at FF after repair
     - -5.84 ps, +2.36 ps
     - -5.08 ps, -0.17 ps
   * - global route, setup at SS and hold at FF after repair
     - +10.34 ps, +10.10 ps
     - +10.17 ps, +15.98 ps
   * - global route, hold at SS
     - +25.36 ps
     - +32.22 ps
   * - global route, hold buffers
     - 8,611 (627.7 um2)
     - 10,353 (754.8 um2)
   * - global route, SLVT share
     - 27.4% of 119,684 cells
     - 26.9% of 121,552 cells
   * - global route, long runs buffered
     - none
     - 11
   * - global route, overflow
     - 0
     - 0
   * - global route, worst drop on VDD
     - 11.57 mV, between the mark tables
     - 10.32 mV, beside the upper scrub data SRAM
   * - global route, worst drop on VSS
     - 14.25 mV, between the mark tables
     - 12.08 mV, in the south-west corner

The core clock's insertion grew by 32.5 ps. The likely cause is that the tree no longer passes
between the mark tables to the block's east part, which was not traced. The tree stage left one port register 30.1 ps from the mean at
FF, against its aim of 30 ps (the limit is 44 ps).

Router memory
-------------

The fourth build's detailed route reached 46.0 GB on 12 threads, of the machine's 48.3 GB. Its own
report shows where: pin access ended at 1.2 GB and track assignment at 3.5 GB, and the first
iteration then grew with its progress, to 18.5 GB at 10% and 27.6 GB at 20%, and ended at 38.1 GB.
Two probes of that first iteration on the fourth build's global route, on 8 threads and beside
other jobs, stopped at 10%, tested whether the memory is the allocator's rather than the router's:

.. list-table::
   :header-rows: 1

   * - Probe
     - Pin access
     - Memory at 10% of the first iteration
   * - 12 threads, as built
     - 5 min 7 s
     - 18.5 GB
   * - 8 threads, MALLOC_ARENA_MAX=2
     - 23 min 35 s (1 h 45 min of CPU)
     - 17.7 GB
   * - 8 threads, MALLOC_MMAP_THRESHOLD_=131072
     - 4 min 54 s
     - 17.7 GB

Neither allocator setting lowered the memory, and fewer arenas took pin access three times the
CPU time, so the memory is the router's own data, which grows with the routed area and hardly with
the thread count. A run that asked the router for layers M2 to M7 stopped with DRT-0509, because
``set_routing_layers`` already sets them. The flow now records every stage's peak in
``stage_memory.log``.

Routing and ECO
---------------

The detailed route converged in 5 iterations (28,283, 3,715, 2,265, 62 and 0 violations) in
1 h 2 min on 12 threads, with 1,040,695 um of wire, and reached 45.9 GB in the router's own
report, as on the fourth build. The stage's peak in ``stage_memory.log`` (47,016,792 KB) is the
same figure. The machine had nothing else to
run during its first iterations, which took half the time of the fourth build's.

On the detailed route's extracted wires no pin is over the slew, capacitance or fanout limit at
SS or FF, so the slew ECO stage found no net, copied its input's parasitics and routed nothing::

    slow detailed route: 0 slew, 0 capacitance, 0 fanout violations
    fast detailed route: 0 slew, 0 capacitance, 0 fanout violations
    0 nets have input pins over the slew limit

Setup at SS read -9.30 ps there and hold at FF +4.56 ps. The footprint ECO stage's three setup
rounds left -2.12 ps, so the rounds now go on while they still swap a cell. Eight rounds swapped
52 cells to SLVT and reached +2.61 ps. Hold needed no swap, and no register has another
threshold voltage than RVT in the final database.

Own checks on the final database
--------------------------------

- scan shift (tests/scan): PASS, all 16 chains;
- four-state simulation on ``6_final.v``: PASS;
- gate bench on ``6_final.v``: PASS, 33 of 33 runs;
- target report (flow-targets): PASS::

    Utilization 52.2% (17851.6 um2 of cells in 34209.0 um2 of rows clear of 8 macros, their halos and 1 blockage(s))
    SLVT share 27.0% (32773 of 121552 standard cells)
    Clock core_clk slow: mean insertion delay 448.0 ps over 17222 registers, 1809 port registers from -23.9 to +15.2 ps, skew 39.1 ps
    Clock core_clk fast: mean insertion delay 293.9 ps over 17222 registers, 1809 port registers from -19.6 to +20.5 ps, skew 40.1 ps

- power and static IR (tests/power): PASS, 87.7 mW at TT, and at 1.25 times that VDD 9.25 mV
  (1.32%) and VSS 11.60 mV (1.66%), against 11.60 mV and 14.20 mV on the fifth route. The worst
  VSS drop lies in the south-west corner and the worst VDD drop at (204.1, 41.3) um, and neither
  between the mark tables (ir_vdd_sixth.png, ir_vss_sixth.png);
- views against the routed block (tests/views): FAIL on 4 of 82 arcs at SS and none at FF. The
  ten arcs of the pins that faced the scrub SRAMs now agree within 3 ps. The four that fail
  belong to ``cl_data[0]`` (+4.38 ps) and ``sw_valid`` (+5.19 ps), whose output buffers the
  placement left 17.1 and 10.3 um from their pins, inside the 20 um that the detailed placement
  stage allowed::

    run_views_test: slow: FAIL sw_valid         delay rise core_clk view    661.4  block    656.2  difference  +5.19 ps, pin 1.82 fF, early 632.6
    run_views_test: slow: 82 arcs of 30 ports compared, 4 failed
    run_views_test: fast: 82 arcs of 30 ports compared, 0 failed

.. image:: route_sixth.png

.. image:: ir_vdd_sixth.png

.. image:: ir_vss_sixth.png

Sign-off
--------

The whole ``signoff run signoff/isernia_ecc.toml --record -j 12`` on the sixth build, at commit
6e2c3da (flow cd2cfc3 and the views that 6e2c3da commits), ran 36 minutes and ended::

    FAIL  clocks       14 of 16 items passed, 1742 s
            fail slew/func/TT: 84.294 ps (at most 60), credit$_SDFF_PP0_/CLK; 2 of 17313 pins over
            fail slew/shift/TT: 84.294 ps (at most 60), credit$_SDFF_PP0_/CLK; 2 of 17313 pins over
    SIGNOFF FAIL isernia_ecc (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record

The tree builder had hung the ``cl_credit`` register at (135.1, 176.3) um on
``clknet_leaf_102_core_clk_regs``, whose other sinks lie east of the inner corner and whose
buffer the notch pushed to (176.7, 102.3) um, so the routed clock wire runs 117 um around the
notch's corner. The flow's own reports time the clock pins at SS and FF only, where the tree's
repair had passed that leaf. The clock tree stage now moves every register more than 50 um from
its leaf's driver to the nearest leaf of the same tree. On the sixth build's detailed placement
with the new output-buffer rule, the tree stage moved 6 registers (``credit`` from 115.2 to
7.4 um), and left the port registers within -15.8 to +12.8 ps at SS and -15.4 to +18.5 ps at FF.
Its global route read setup +10.31 ps at SS and hold +19.36 ps at FF after repair (the sixth
build's +10.17 and +15.98 ps), with 10,174 hold buffers, the SLVT share at 27.0% and no register
off RVT. Repair and legalization after the detailed placement moved some output buffers again:
at global route 161 of the 1,164 output drivers stood more than 5 um from their pins, the
farthest 7.9 um (``sw_data[100]``), against 23.8 um on the sixth build's final database. That
build was not routed.

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - Fifth route (release 1.1)
     - Sixth build
   * - setup at SS
     - +2.453 ps
     - +2.61 ps
   * - hold at FF
     - +0.083 ps, r1_half[235] to r2_half[235]
     - +2.85 ps, syndrome_word[14] to r3_syndrome_half[14]
   * - hold at TT and SS
     - +13.7 ps, +23.7 ps
     - +19.4 ps, +33.9 ps
   * - worst transition at SS, TT, FF
     - 294.7, 286.4, 300.3 ps
     - 257.7, 230.3, 231.8 ps
   * - clock slew at TT
     - 40.7 ps
     - 84.3 ps on 2 pins (fails)
   * - port registers from the mean, core_clk, SS and FF
     - 21.1 ps, 22.5 ps
     - 23.9 ps, 20.5 ps
   * - ir, VDD and VSS at the workload's power
     - 1.20%, 1.55%
     - 0.80%, 1.16%
   * - power
     - 72.65 mW
     - 73.16 mW
   * - wire
     - 1,030,551 um
     - 1,040,695 um

Every other check passes: lock, rebuilt, size (98,980 cells), structure, placement, equiv, design,
crossings, coverage, bench, mutants, gatesim, lvs, rtl, grid, parasitics, electrical, slack,
corners, drc, power, exceptions, constrained, sdc, macros, ir, routing and goals. The record
check wrote the figures to runs/signoff.csv.

What was not checked
--------------------

The sixth build is not released, and ``signoff run --release`` was not run on it. Its
synthesis was rerun in its own build folder from the same RTL and settings (floorplan, grid and
global placement of a second folder came out bit for bit the same), but it was not a clean
checkout's ``make signoff``. The two fixes after it, output buffers within 3 um of their pins and
registers within 50 um of their leaf, were judged at detailed placement and at the tree stage,
and were not routed, so the views and clock slew misses above are not shown closed. The hold
margin asked at global route (20 ps) left 2.85 ps at FF after routing, on another path than the
fifth route's, and no register needed a threshold-voltage swap. The router's memory was not
brought under 40 GB: no thread count or setting below 12 threads was routed through its second
iteration, where the peak lies. The core clock's insertion grew by 32.5 ps with the mark tables
abutting, and was not brought back. CI on a clean clone of commit 7e7ff7a passed in 14 min 6 s,
with the sixth build's ECO and final stages running beside it, and on one of 63a5e9e, on a quiet
machine, in 14 min 24 s. The layout picture
(route_sixth.png) is ``flow/layout_image.tcl`` on ``6_final.odb`` with the supply nets hidden,
scaled to 600 pixels with ``convert -resize 600x -colors 64``; the drop maps are the own check's
``ir_VDD.png`` and ``ir_VSS.png``.
