Fourth route
============

The fourth build takes RTL 86455a5, whose registers match what synthesis keeps (runs/, RTL
correspondence), from synthesis to GDS. Its flow adds three changes to the third route's: detailed
placement moves each output port's buffer to its pin, global route repairs slew and capacitance
with margins of 30% and 20% and again after hold repair, and global route ends with one more setup
and hold repair on its own wires. It was built in ``build/flow`` by the flow of commit 373d1e2.
Synthesis to global route ran on 8 threads, detailed routing and the ECO stage on 12.

.. image:: route_fourth.png

Synthesis and placement
-----------------------

Synthesis gave 17,309 registers in the rtl check's count, with no automatically named flop and no
memory, and the rtl check passed on the synthesized and on the scan-swap databases (runs/, RTL
correspondence). Global placement ended at +23.4 ps of setup at SS on the placement estimate,
scan stitching at +4.2 ps and detailed placement at +4.4 ps, with 21,114 um2 of cells and macros.

Detailed placement moved 236 output port buffers that lay over 20 um from their pins, and
legalization placed them beside their pins (largest move of any cell 39.4 um)::

    Moved 236 output port buffers to their pins
    [INFO RSZ-0034] Found 8 slew violations.
    [INFO RSZ-0038] Inserted 9 buffers in 8 nets.

A buffer left beside its driver makes the output pin's wire part of the Liberty view's arc and of
its pin capacitance at once, which put the third route's output arcs up to 16.3 ps over the
block's own timing at SS (tests/views). The moved buffer drives only the pin, and its driver
drives the wire: on ``rg_rdata[2]`` an INVx1 now drives 14 fF with 220 ps of transition at SS,
inside the 320 ps limit.

Clock tree
----------

The tree stage (flow/cts.tcl) restitched the chains by clock leaf and balanced the gated
branches and the leaves as on the third route (runs/, third route clock tree)::

    Before reordering: 3657 of 17297 links on a shared leaf, 41215 um between neighbours
    After reordering: 15849 of 17297 links on a shared leaf, 63365 um between neighbours
    Leaf round 1: core_clk registers' median 416.8 ps at slow, earliest leaf 21.6 ps early, 118 buffers added
    Leaf round 4: core_clk registers' median 416.8 ps at slow, earliest leaf 13.4 ps early, 13 buffers added
    Port registers core_clk slow: mean 426.1 ps, 1807 registers from -15.6 to +20.4 ps, 0 beyond 30 ps
    Port registers core_clk fast: mean 276.9 ps, 1807 registers from -17.2 to +24.6 ps, 0 beyond 30 ps
    Port registers reg_clk slow: mean 187.8 ps, 83 registers from -7.3 to +4.8 ps, 0 beyond 30 ps
    Port registers reg_clk fast: mean 109.3 ps, 83 registers from -4.0 to +5.5 ps, 0 beyond 30 ps

The registers' median arrival is 10.5 ps later than the third build's (406.3 ps); the leaf
buffers of the first round were 118 against 161. After the tree and its repair, setup was
-5.8 ps at SS and hold +2.4 ps at FF on the placement estimate.

Global route
------------

Global routing had no overflow on any layer::

    Total          5203519       1782064           34.25%             0 /  0 /  0

The stage's first form ended with -7.4 ps of setup at SS and -7.0 ps of hold at FF on the
router's parasitics, although its setup repair had reached +10.3 ps and its hold repair, on the
placement estimate, +15.0 ps. A fresh global route of that database read the hold misses: a scan
shift path between neighbours whose clock leaves lie 47 ps apart, and two write-data inputs of a
scrub SRAM::

    slow_path/slow_return_data[492]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  333.53  327.76   -5.77 (VIOLATED)
    scrub/data_low_macro/macro/wd_in[213] (fakeram7_64x256)          380.33  378.94   -1.39 (VIOLATED)

The placement estimate gives the clock wires the M5 resistance, and the router's wires gave these
leaves other arrivals. The stage now repairs setup and then hold once more on its own wires, which
changed 3 cells for setup and added 49 hold buffers for 47 endpoints::

    Timing after global route repair
    slow setup core_clk  +10.34    slow hold core_clk  +25.36
    fast setup core_clk +212.99    fast hold core_clk  +10.10

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Global route, router's parasitics
     - third build
     - fourth, first form
     - fourth build
   * - setup at SS
     - -2.9 ps
     - -7.4 ps
     - +10.3 ps
   * - hold at FF
     - +4.6 ps
     - -7.0 ps
     - +10.1 ps
   * - hold buffers
     - 8,477 (618.0 um2)
     - n/m
     - 8,611 (627.7 um2)
   * - area of cells and macros
     - 22,550 um2
     - 22,539 um2
     - 22,543 um2

Detailed route
--------------

Detailed routing converged to no violation in eight iterations, in 1 h 38 min on 12 threads after
5 min of pin access, with a peak of 46.0 GB::

    violations after each iteration: 29516, 3698, 2491, 62, 4, 3, 3, 0
    Total wire length = 1030452 um
    Total number of vias = 1277869

On the extracted wires, before the ECO stage::

    slow setup  core_clk  -16.87 ps (TNS -49.80 ps)
    slow hold   core_clk  +23.73 ps
    fast hold   core_clk   +2.31 ps
    slow detailed route: 2 slew, 0 capacitance, 0 fanout violations
    fast detailed route: 0 slew, 0 capacitance, 0 fanout violations
    Clock pin slew 48.4 ps at learning/mark_write_device[3]$_DFFE_PP_/CLK

Setup lost 27 ps from the global route's +10.3 ps, against 3.6 ps on the third build, on the
paths from the syndrome words through the erasure unit and in the slow path.

ECO stage
---------

The ECO stage (``flow/eco.tcl``) swapped 39 cells of the failing setup paths to SLVT in three
rounds, and the two BUFx2 drivers of the pins over the slew limit::

    Setup round 1: 27 cells swapped
    Setup round 2: 6 cells swapped
    Setup round 3: 6 cells swapped
    place13357: BUFx2_ASAP7_75t_L swapped to BUFx2_ASAP7_75t_SL for slew
    place13356: BUFx2_ASAP7_75t_L swapped to BUFx2_ASAP7_75t_SL for slew
    datapath/data_codeword[0].r2_half[5]$_DFF_P_/D  320.00  350.65  -30.65 (VIOLATED)
    datapath/data_codeword[0].r2_half[4]$_DFF_P_/D  320.00  346.20  -26.20 (VIOLATED)
    Some checks still fail after the footprint repair, and this stage adds no cell and no wire

Both pins are the far ends of 132 um wires that run up the block's left edge from SLVT BUFx2
cells at (8.2, 28.4) and (9.0, 28.4) um to the registers at y = 160 um; an INVx2 beside each buffer
feeds it. They are the same kind of pin as the third route's four (``r2_half[10]`` and its
neighbours): repair at global route had buffered these nets once, and with a 30% slew margin the
global route's estimate of the wire still passed.

Slew ECO
--------

``flow/eco_slew.tcl`` reads the ECO stage's database and parasitics, and for each net with an
input pin over the slew limit places a BUFx4f halfway from the driver to the failing pins, with
every other cell locked, so that legalization moves only the new buffers. It marks the two
changed nets and the two new ones for the global router, and runs the detailed router::

    2 nets have input pins over the slew limit
    eco_slew_buffer0 (BUFx4f_ASAP7_75t_L) on net13357 at (9.2, 94.0) um, driving 1 pins from place13357
    eco_slew_buffer1 (BUFx4f_ASAP7_75t_L) on net13356 at (8.7, 94.4) um, driving 1 pins from place13356
    Movements Summary: total cells 2, max displacement 32.5 u

The router passed over the whole block. Its first iteration took 24 min 43 s on 12 threads at up
to 46.3 GB, and found 955 violations among the wires that detailed routing had left clean::

    [INFO DRT-0199]   Number of violations = 955.
    [INFO DRT-0267] cpu time = 04:29:17, elapsed time = 00:24:43, memory = 42539.03 (MB), peak = 46319.55 (MB)

The run was stopped at 20% of its second iteration, and a second run of the same stage was
stopped at 70% of its first, both because the remaining time did not allow its iterations, the
final stage, the views and a whole sign-off run after it. The stage is therefore outside
flow-final (``make -f flow/flow.mk flow-eco-slew`` runs it alone), the final database comes from
the ECO stage, and its two slew misses stand in signoff/pending. Whether the router's later
iterations clear the 955 violations, and what the buffers do to the two pins' slew on routed
wires, was not seen.

Own checks on the final database
--------------------------------

The project's own checks ran on the final database of the ECO stage (``6_final.odb`` and
``6_final.v``), with the steps of ``make signoff``:

- scan shift (tests/scan): PASS, all 16 chains (15 of 1,148 or 1,149 flops on core_clk, 91 on
  reg_clk);
- four-state simulation on ``6_final.v`` (tests/four_state): PASS;
- gate bench on ``6_final.v`` (tests/gatesim): PASS, 33 of 33 runs;
- target report (flow-targets): PASS at both corners::

    Utilization 51.7% (17699.9 um2 of cells in 34206.4 um2 of rows clear of 8 macros, their halos and 1 blockage(s))
    SLVT share 27.4% (32831 of 119684 standard cells)
    Clock core_clk slow: mean insertion delay 411.0 ps over 17222 registers, 1807 port registers from -21.0 to +20.5 ps, skew 41.5 ps
    Clock reg_clk slow: mean insertion delay 167.0 ps over 91 registers, 83 port registers from -7.7 to +4.9 ps, skew 12.6 ps
    Clock core_clk fast: mean insertion delay 271.6 ps over 17222 registers, 1807 port registers from -17.6 to +22.7 ps, skew 40.3 ps
    Clock reg_clk fast: mean insertion delay 99.9 ps over 91 registers, 83 port registers from -4.4 to +5.9 ps, skew 10.3 ps

- power and static IR (tests/power): PASS, at TT from the activity of ``test=workload`` over
  cycles 3422 to 11422, with the SRAMs at 3 mW each, fed at the bump sources::

    Clock              9.503     6.224     0.163    15.890
    Sequential        13.851     2.140     0.005    15.996
    Combinational     13.846    16.692     0.359    30.897
    total with the SRAMs at 3 mW each: 86.779 mW
    currents for 119692 instances, 108.478 mW (1.25 x 86.779)
    VDD: 11.60 mV, 1.66% of 0.7 V against 3.0%: PASS
      11.60 mV at (154.3, 72.6) um, clkbuf_5_24__f_core_clk_regs/VDD
    VSS: 14.30 mV, 2.04% of 0.7 V against 3.0%: PASS
      14.25 mV at (154.3, 92.3) um, delaybuf_39_core_clk/VSS

  The drop maps are ir_vdd_fourth.png and ir_vss_fourth.png beside this file. The worst drop on
  both rails lies in the channel between the two mark tables, as on the third route.

.. image:: ir_vdd_fourth.png

.. image:: ir_vss_fourth.png

- views against the routed block (tests/views): FAIL at SS on 10 of 82 arcs, the output arcs of
  ``rg_ack``, ``rg_rdata[15]``, ``rg_rdata[31]``, ``scan_out[15]`` and ``scan_out[8]``, up to
  16.3 ps late against 3 ps, and at FF on the same 10 arcs, up to 6.8 ps. The input arcs agree.
  These pins lie on the west edge in front of the
  scrub SRAMs, so their output buffers cannot stand at the pin: ``rg_ack``'s BUFx2 sits at
  (1.2, 159.0) um above the macro for a pin at y = 133.6 um, and ``scan_out[8]``'s at
  (41.5, 92.3) um beside it. The move of the output buffers in detailed placement cannot
  serve them; the pins would have to leave the macros' edge.

Sign-off
--------

The whole ``signoff run signoff/isernia_ecc.toml --record -j 8`` on the ECO stage's final
database ran at commit 8ec87d9 in 63 minutes, beside the release run below, and wrote
``runs/signoff.csv``::

    figures: bench_lines_per_kcycle=1000 bench_clean_latency_cycles=6 bench_iterative_cycles_per_line=12 bench_retry_permille=6 synth_cells=1.1042e+05 die_area_um2=56734 core_area_um2=55698 cell_area_um2=17700 wire_length_um=1.0305e+06 power_mw=72.65 period_ns=0.889 setup_slack_ns=0.003557 hold_slack_ns=0.002307 timed_endpoints=73568 exceptions=14 excepted_endpoints=340 max_delays_ns=0.889
    SIGNOFF OPEN isernia_ecc (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, levels, faults, record

Its electrical items::

    fail slew/func/SS: 2 pins over; worst datapath/data_codeword[0].r2_half[5]$_DFF_P_/D 0.3507 ns (at most 0.32), datapath/data_codeword[0].r2_half[4]$_DFF_P_/D 0.3462 ns (at most 0.32)
    fail slew/func/TT: 1 pins over; worst datapath/data_codeword[0].r2_half[5]$_DFF_P_/D 0.3204 ns (at most 0.32)
    pass slew/func/FF : 0 pins over; worst datapath/data_codeword[0].r2_half[5]$_DFF_P_/D 0.3035 ns (at most 0.32)

and the shift mode gives the same pins.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - third route
     - fourth route
   * - slack, setup at SS
     - +1.6 ps
     - +3.6 ps (``syndrome_word[13]`` to ``erasure_codeword[0].remainder_flag``)
   * - slack, hold
     - SS +18.6, TT +6.9, FF +1.3 ps
     - SS +23.7, TT +13.6, FF +2.3 ps, in both modes
   * - clocks
     - pass, 16 of 16
     - pass, 16 of 16: port registers within 21.0 ps at SS, 18.5 at TT, 22.7 at FF against
       44.4 ps; clock slew 40.7 ps at TT against 60
   * - electrical
     - 4 pins at SS (352 ps), 2 at TT (322.5 ps) (open)
     - 2 pins at SS (350.7 ps), 1 at TT (320.4 ps), none at FF (open)
   * - rtl
     - 621 registers and 30 SRAM inputs (open)
     - pass: 16,860 of 17,309 next states and 838 of 838 SRAM inputs proved, 0 differences in
       64 random runs
   * - gatesim
     - pass, 22 of 22
     - pass, 22 of 22
   * - power
     - pass, 72.7 mW
     - pass, 72.7 mW
   * - ir
     - pass, VDD 1.24%, VSS 1.67%
     - pass, VDD 1.21%, VSS 1.55% (at most 2.4% at the workload's power)
   * - rebuilt
     - not listed
     - pass, 8 of 8 committed views equal to the built ones
   * - routing, drc, lvs
     - pass
     - pass

Every other check passes: lock, size (98,980 cells against 147,000), structure, design, bench,
coverage, crossings, equiv, grid, placement, mutants, macros, parasitics, corners, exceptions,
constrained, sdc and goals.

The release run, ``signoff run signoff/isernia_ecc.toml --release -j 6 --out
build/signoff/release``, ran at the same commit beside it in 67 minutes and ended::

    SIGNOFF FAIL isernia_ecc (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, levels, faults

Under the release bars the open electrical row fails, and its record check found the figures
equal to those that the recorded run had just written (19 of 19 items).

What was not checked
--------------------

The slew ECO stage's router was stopped before it converged, so the buffers' effect on the two
pins was never timed on routed wires here; the fifth route (route_fifth.rst) completes it. The cause of the 27 ps that setup lost from global to
detailed routing, against 3.6 ps on the third route, was not traced. The views' output arcs on
the five pins that face the scrub SRAMs were not fixed; moving those pins was not tried. CI was
timed at commit 373d1e2 on a clean clone, with the views and both sign-off runs beside it, so
its 34 min 11 s is longer than CI alone. The layout picture (route_fourth.png) is
``flow/layout_image.tcl`` on ``6_final.odb`` with the supply nets hidden, scaled to 600 pixels
with ``convert -resize 600x -colors 64``.
