Fifth route: the slew ECO
=========================

The fifth route takes the fourth build's detailed route (RTL 86455a5, flow 373d1e2 up to
``5_2_detail_route.odb``) through the slew ECO stage, the footprint ECO stage and the final stage
of the flow of commit 5e33291, built in ``build/flow`` on the fourth build's detailed-route
database. It is the electrical class of the closure: the two D pins that the
fourth route left over the 320 ps transition at SS. The slew ECO and ECO stages ran on 12 threads.

.. image:: route_fifth.png

Cause
-----

Both pins, ``datapath/data_codeword[0].r2_half[5]`` and ``[4]``, are the far ends of 132 um wires
from BUFx2 cells at (8.2, 28.4) and (9.0, 28.4) um to the registers at y = 160 um. The global
route gave each net one M3 guide of 130 um in the column at x = 3.4 to 4.0 um, along the block's
west edge::

    net13357 guides: M3 3420 27930 3990 156180 ...
    net13356 guides: M3 3420 30780 3990 160740 ...

On the global route's own estimate (``estimate_parasitics -global_routing`` on
``5_1_global_route.odb``) the pins read 221.1 and 220.2 ps at SS, just under the 224 ps that the
30% slew margin allows, and after detailed routing 368.0 and 362.9 ps, 1.66 times as much. The
extracted net13357 has 4.54 kohm and 29.5 fF of wire; the estimate's M3 values (36.3 ohm and
0.154 fF a um) give about 4.7 kohm and 20 fF for the same length, so the miss is the coupling of
a long M3 wire between full neighbours, which the per-layer estimate does not see. A larger
margin would not have been a targeted fix: 1,229 input pins read between 208 and 224 ps on the
same estimate and 3,563 over 192 ps, and none but these two exceeded the limit after routing.

Fix
---

The routed database is where the miss can be seen, so the fix is a buffering ECO stage on it,
ahead of the footprint ECO stage:

- ``flow/eco_slew.tcl`` reads the detailed route's database and its extracted parasitics, finds
  every net with an input pin over the slew limit at either corner, and places one BUFx4f halfway
  from the driver to the failing pins, with every other cell locked, so that legalization moves
  only the new buffers. It then removes every signal wire, keeps the global route's guides (the
  four changed nets get new ones from an incremental global route) and runs the detailed router.
- ``flow/eco.tcl`` reads that database and its parasitics and swaps cells to SLVT for setup and
  slew, as on the fourth route, which keeps every wire.
- The final stage reads the footprint ECO's database.

Keeping the routed wires did not work. With them kept, the router passed over the whole block at
the time and memory of a full detailed route: its first iteration took 24 min 43 s on 12 threads
at up to 46.3 GB and found 955 violations; clearing the guides of every unchanged net changed
neither (38 min 38 s on 8 threads, the same 955 violations); and in the third iteration, after 69
minutes, it stopped on a pin of a net that no change had touched::

    [INFO DRT-0199]   Number of violations = 946.
    [ERROR DRT-1231] Pin codeword_solver\[1\].solver/forney/scaled_numerators\[58\]$_SDFF_PN0_/SI does not have access point

Run
---

The slew ECO stage found the same two nets on the detailed route's extracted wires, placed the two
buffers, and routed the block again in 1 h 15 min on 12 threads, with up to 47.8 GB::

    datapath/data_codeword[0].r2_half[5]$_DFF_P_/D  320.00  368.00  -48.00 (VIOLATED)
    datapath/data_codeword[0].r2_half[4]$_DFF_P_/D  320.00  362.85  -42.85 (VIOLATED)
    2 nets have input pins over the slew limit
    eco_slew_buffer0 (BUFx4f_ASAP7_75t_L) on net13357 at (9.2, 94.0) um, driving 1 pins from place13357
    eco_slew_buffer1 (BUFx4f_ASAP7_75t_L) on net13356 at (8.7, 94.4) um, driving 1 pins from place13356
    Wires removed from 120042 nets; the guides are kept
    [INFO DRT-0199]   Number of violations = 29229.
    [INFO DRT-0199]   Number of violations = 3738.
    [INFO DRT-0199]   Number of violations = 2393.
    [INFO DRT-0199]   Number of violations = 58.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1030551 um.

The router followed the fourth route's own detailed route (29,516, 3,698, 2,491 and 62
violations after its first four iterations, 1,030,452 um of wire). On its extracted wires no pin
is over the slew, capacitance or fanout limit at either corner, setup at SS read -23.3 ps
(the fourth route's detailed route -16.9 ps) and hold at FF -0.07 ps.

The footprint ECO stage then swapped 29 cells to SLVT for setup in two rounds and, in its new
hold round, the capture register of the one failing hold path, from RVT to LVT and then to
SLVT, each swap kept because the worst hold slack rose and setup stayed met::

    Setup round 1: 23 cells swapped
    Setup round 2: 6 cells swapped
    Setup round 3: 0 cells swapped
    datapath/data_codeword[1].r2_half[235]$_DFF_P_: SDFHx1_ASAP7_75t_R swapped to SDFHx1_ASAP7_75t_L for hold
    datapath/data_codeword[1].r2_half[235]$_DFF_P_: SDFHx1_ASAP7_75t_L swapped to SDFHx1_ASAP7_75t_SL for hold
    Hold round 1: 2 cells swapped
    slow footprint repair: 0 slew, 0 capacitance, 0 fanout violations
    fast footprint repair: 0 slew, 0 capacitance, 0 fanout violations

The failing hold path ran from ``datapath/data_codeword[1].r1_half[235]`` through one INVx1 to
``r2_half[235]``, with the capture clock 60.3 ps later than the launch clock at FF; the INVx1 is
already RVT, the slowest threshold voltage that the flow uses, so the capture register was the
only cell of the path that a swap could change. On the stage's own extracted timing, setup at SS
is +2.45 ps and hold at FF +0.08 ps. The slack figures below are sign-off's.

Own checks on the final database
--------------------------------

The project's own checks ran on the fifth route's ``6_final.odb`` and ``6_final.v``, with the
steps of ``make signoff``:

- scan shift (tests/scan): PASS, all 16 chains (15 of 1,148 or 1,149 flops on core_clk, 91 on
  reg_clk);
- four-state simulation on ``6_final.v`` (tests/four_state): PASS;
- gate bench on ``6_final.v`` (tests/gatesim): PASS, 33 of 33 runs;
- target report (flow-targets): PASS at both corners::

    Utilization 51.7% (17700.2 um2 of cells in 34206.4 um2 of rows clear of 8 macros, their halos and 1 blockage(s))
    SLVT share 27.4% (32820 of 119686 standard cells)
    Clock core_clk slow: mean insertion delay 411.2 ps over 17222 registers, 1807 port registers from -21.1 to +19.5 ps, skew 40.6 ps
    Clock reg_clk slow: mean insertion delay 166.9 ps over 91 registers, 83 port registers from -7.8 to +5.0 ps, skew 12.8 ps
    Clock core_clk fast: mean insertion delay 271.9 ps over 17222 registers, 1807 port registers from -18.2 to +22.5 ps, skew 40.7 ps
    Clock reg_clk fast: mean insertion delay 99.8 ps over 91 registers, 83 port registers from -4.5 to +5.9 ps, skew 10.4 ps

- power and static IR (tests/power): PASS, at TT from the activity of ``test=workload`` over
  cycles 3422 to 11422, with the SRAMs at 3 mW each, fed at the bump sources::

    Clock              9.509     6.223     0.163    15.895
    Sequential        13.851     2.137     0.005    15.994
    Combinational     13.840    16.698     0.359    30.897
    total with the SRAMs at 3 mW each: 86.782 mW
    currents for 119694 instances, 108.482 mW (1.25 x 86.782)
    VDD: 11.60 mV, 1.65% of 0.7 V against 3.0%: PASS
      11.57 mV at (154.3, 72.6) um, clkbuf_5_24__f_core_clk_regs/VDD
    VSS: 14.20 mV, 2.04% of 0.7 V against 3.0%: PASS
      14.25 mV at (154.3, 92.3) um, delaybuf_39_core_clk/VSS

  The drop maps are ir_vdd_fifth.png and ir_vss_fifth.png beside this file; the worst drop lies
  in the channel between the two mark tables, as on the fourth route.

.. image:: ir_vdd_fifth.png

.. image:: ir_vss_fifth.png

- views against the routed block (tests/views): FAIL on the same 10 of 82 arcs at each corner as
  on the fourth route, the output arcs of ``rg_ack``, ``rg_rdata[15]``, ``rg_rdata[31]``,
  ``scan_out[15]`` and ``scan_out[8]``, up to 16.2 ps late at SS and 6.7 ps at FF against 3 ps::

    run_views_test: slow: FAIL scan_out[8]      delay rise core_clk view    616.8  block    600.5  difference +16.24 ps, pin 7.24 fF, early 579.5
    run_views_test: slow: 82 arcs of 30 ports compared, 10 failed
    run_views_test: fast: 82 arcs of 30 ports compared, 10 failed

  It stays a listed miss: these pins face the scrub SRAMs on the west edge, so their output
  buffers cannot stand at the pin, and the pins were not moved.

Sign-off
--------

The whole ``signoff run signoff/isernia_ecc.toml --record -j 12`` on the fifth route's final
database ran at commit ba7ce83 in 37 minutes, with the pending list empty, and wrote
``runs/signoff.csv``::

    PASS  electrical   13 of 13 items passed, 889 s
    PASS  slack        36 of 36 items passed, 891 s
    PASS  clocks       16 of 16 items passed, 1920 s
    PASS  routing      6 of 6 items passed, 2232 s
    figures: ... power_mw=72.653 period_ns=0.889 setup_slack_ns=0.002453 hold_slack_ns=8.3e-05 ...
    SIGNOFF PASS isernia_ecc: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its items from ``build/signoff/isernia_ecc/report.json``::

    slew/func/SS: 0 pins over; worst datapath/_6404_/A 0.2947 ns (at most 0.32)
    slew/func/TT: 0 pins over; worst slow_path/_29142_/B1 0.2864 ns (at most 0.32)
    slew/func/FF: 0 pins over; worst slow_path/_29142_/B1 0.3003 ns (at most 0.32)
    setup/func/SS: 0.002453 ns (at least 0), erasure/erasure_codeword[1].remainder_flag$_DFF_P_/QN to datapath/data_codeword[0].r4_half[123]$_DFF_P_/D
    hold/func/FF: 8.3e-05 ns (at least 0), datapath/data_codeword[1].r1_half[235]$_DFF_P_/QN to datapath/data_codeword[1].r2_half[235]$_DFF_P_/D
    slew/func/TT (clocks): 40.736 ps (at most 60), learning/mark_write_device[3]$_DFFE_PP_/CLK; 0 of 17313 pins over

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - fourth route
     - fifth route
   * - verdict
     - SIGNOFF OPEN, 28 passed, electrical open
     - SIGNOFF PASS, 29 passed
   * - electrical
     - 2 pins at SS (350.7 ps), 1 at TT (320.4 ps), none at FF
     - no pin over; worst 294.7 ps at SS, 286.4 at TT, 300.3 at FF
   * - setup at SS
     - +3.6 ps
     - +2.5 ps (shift +342 ps)
   * - hold
     - SS +23.7, TT +13.6, FF +2.3 ps
     - SS +23.7, TT +13.7, FF +0.08 ps
   * - clock slew at TT
     - 40.7 ps
     - 40.7 ps
   * - ir (sign-off, at the workload's power)
     - VDD 1.21%, VSS 1.55%
     - VDD 1.20%, VSS 1.55%
   * - power
     - 72.7 mW
     - 72.7 mW
   * - wire
     - 1,030,452 um
     - 1,030,551 um
   * - cells (sign-off's count)
     - 98,980
     - 98,980

Every other check passes as on the fourth route: lock, rebuilt (8 of 8 committed views equal to
the built ones), size, structure, placement, crossings, design, grid, equiv, bench, coverage,
mutants, gatesim (22 of 22), lvs, rtl, drc, power, parasitics, corners, macros, constrained,
exceptions, sdc and goals.

Release run
-----------

``signoff run signoff/isernia_ecc.toml --release -j 8 --out build/signoff/release`` ran on the
same final database and views, with nothing else changed, in 37 min 21 s at up to 12.5 GB. It
started at commit 558486c, and commit b89c991, made while it ran, changes only the flow's
makefiles, which the command does not read::

    PASS  electrical   13 of 13 items passed, 908 s
    PASS  slack        36 of 36 items passed, 913 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS isernia_ecc: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal the recorded run's (setup +2.453 ps, hold +0.083 ps, power 72.65 mW, 1.0306e6
um of wire), and its record check found them within 2% of runs/signoff.csv. This database is
release 1.1.

The thread counts of every stage are now pinned in ``flow/flow.mk`` at those that built this
database: 8 from synthesis through global route, and 12 for detailed routing, both ECO stages,
the final stage and the GDS. Before, ``make signoff`` ran every stage on 8 threads, while this
database was routed on 12, and the router's wires are not known to be the same on both.

What was not checked
--------------------

Hold at FF is met by 0.08 ps on sign-off's
timing, on the path that the hold round repaired; no margin was asked of that round, and no
other repair of that path (a delay cell, which needs new wires) was tried. The slew ECO stage
routes the whole block again; an ECO route that touches only the changed nets was not found. The
global route's estimate of long M3 wires along the west edge was not corrected, so a later build
can again leave such pins to the slew ECO. The footprint ECO stage's own timing equalled
sign-off's (setup +2.45 ps against +2.453, hold +0.08 against +0.083). CI at commit 558486c,
on a clean checkout, passed in 18 min 24 s. The layout picture (route_fifth.png) is ``flow/layout_image.tcl`` on
``6_final.odb`` with the supply nets hidden, scaled to 600 pixels with ``convert -resize 600x
-colors 64``; the drop maps are the own check's ``ir_VDD.png`` and ``ir_VSS.png``.
