ECO 1: PATROL_LOG keeps the first uncorrectable patrol line
===========================================================

Release 1.3 is a functional ECO on release 1.2's routed database. The change is on the enable of
PATROL_LOG's clock gate, which now opens for an uncorrectable patrol line only while
STATUS.patrol_uncorrectable is 0 or is cleared in the same cycle, and on the ID constant
(0x1EC0_0101). The RTL and testbench patches are in eco/, and make applies them to copies in
build/eco1. The frozen RTL and flow scripts are unchanged: in this session ``make flow-final``
rebuilt release 1.2 stage for stage from a fresh build folder (29,523 violations after the
router's first iteration and setup +2.7 ps, hold +10.6 ps at FF after the footprint ECO, as on the
seventh build), and a second ``make flow-final`` afterwards reran no stage.

Tests
-----

The testbench patch adds ``+test=patrol_log_first`` and a phase of ``+test=learning`` with a hint
at every edge on one subchannel across a learned mark write, and makes the scoreboard expect the
first-line rule and the new ID. On release 1.2's RTL 4 of the 12 runs fail (patrol, registers,
resets and patrol_log_first). patrol_log_first fails with 10 errors:

.. code-block:: text

   ERROR [cycle 510] ID (0x0000) reads 0x1ec00100, expected 0x1ec00101
   ERROR [cycle 1478] PATROL_LOG after two uncorrectable patrol lines (0x0024) reads 0x80000001, expected 0x80000000
   ERROR [cycle 2693] PATROL_LOG after a line -2 edges from the STATUS clear (0x0024) reads 0x80000003, expected 0x80000002
   ERROR [cycle 8317] PATROL_LOG after two lines past a core reset (0x0024) reads 0x80000001, expected 0x80000000
   patrol_log_first: 0 lines checked, 10 errors, 9037 cycles
   BENCH FAIL

On the patched RTL all 12 runs pass (8.3 s of runs, Verilator). ``make test-eco1-bench``
(sign-off's lock, design, bench, coverage and mutants on the ECO configuration) passed in 3 min
57 s at ``-j 4``. No mutant of the draw fell on the new enable, so three were made by hand in
copies of the patched RTL and run with patrol_log_first and patrol:

.. list-table::
   :header-rows: 1

   * - mutant of ``log_armed``
     - patrol_log_first
     - patrol
   * - stuck at 1 (release 1.2's rule)
     - fails
     - fails
   * - same-cycle clear term stuck at 0
     - fails (``PATROL_LOG before a timed clear ... reads 0x8000000d, expected 0x8000000e``)
     - passes
   * - status term stuck at 0
     - fails
     - fails

Cones
-----

flow/eco1_cones.py compares the registers module of the two synthesized netlists (every other
module is unchanged, and the script stops if one is not: a netlist with one gate of the erasure
module altered stopped it). It simulates both on 4,096 random values at the module's inputs and
register outputs and proves every pair that simulates alike with z3. Of the 341 register, clock
gate and output inputs, 2 changed: ``log_gate.gate/ENA`` and ``access_rdata[0]``. The other 339
were proved equal.

Each changed cone is copied back to nets that already exist in the database. A new net is reused
where z3 proves an old net equal to it, and random simulation alone is not trusted: it first
matched 8 nets, 3 of them wrongly, because an address decode is true on too few random inputs.
With the proofs, 15 gates were copied and 32 nets reused. The old cones left 11 gates without
loads, which were removed.

.. list-table::
   :header-rows: 1

   * - figure (sign-off's frozen check)
     - value
     - goal
   * - cells_added
     - 15
     - at most 50
   * - cells_removed
     - 11
     -
   * - cells_moved
     - 0
     - 0
   * - cells_resized
     - 23 (SLVT swaps of the repair)
     -
   * - nets_rerouted
     - 146
     - at most 200

Fillers are not counted. 63 fillers under the new cells were removed and 10 added beside them.

Route
-----

The route stage reads the edited design from its DEF into a scratch session, turns every net that
the ECO did not touch into a special net with its wire shapes as special wires, and routes the
rest with the frozen flow's layers and adjustments. The routed wires are written as commands that
the next stage replays into the edited database. Every untouched net's wiring in the ECO's DEF is
the same as in release 1.2's, line for line.

.. list-table::
   :header-rows: 1

   * - attempt
     - nets routed
     - router result
     - time, peak
     - setup at SS
   * - 1: the nets whose pins changed
     - 61
     - 6 shorts on M2 left after 25 iterations, each between a new cell's net and a held wire
       crossing the new cell
     - 11 min 22 s, 12.5 GB
     - not judged
   * - 2: also every net with a wire on M1 or M2 within 0.1 um of a new cell
     - 133
     - 0 violations
     - 6 min 18 s, 14.0 GB
     - -23.2 ps before the repair
   * - 3: new cells placed by their drivers and loads only, and taken in SLVT
     - 141
     - 0 violations
     - 6 min 47 s, 15.3 GB
     - -13.6 ps before, +2.6 ps after the repair

In the second attempt each new cell was placed at the centre of every cell on its nets, so the
wide address nets pulled the copies of the status write decode 40 um from the clock gate, and the
enable path to ``registers/log_gate.gate`` missed by 23.2 ps. The third attempt counts only each
input's driver and the output's loads, and takes the SLVT twin of each new gate. Its worst path
then ran from ``reg_port.access_address[5]`` to ``reg_port.read_data[21]`` (-13.6 ps), and one
round of SLVT swaps of 23 cells on failing paths met setup. The first splice wrote the final
database after extraction, which orders every wire again and drops the router's patches, so the
stage now writes the database before extracting it.

Timing, memory and time
-----------------------

.. list-table::
   :header-rows: 1

   * - 
     - release 1.2
     - ECO 1
   * - setup at SS, flow's own extraction
     - +2.7 ps
     - +2.6 ps
   * - hold at FF, flow's own extraction
     - +10.6 ps
     - +10.5 ps

.. list-table::
   :header-rows: 1

   * - ECO stage
     - peak
     - time
   * - synthesis of the patched RTL
     - 0.67 GB
     - 3 min 27 s
   * - edit
     - 2.4 GB
     - 1 min 7 s
   * - route
     - 15.3 GB
     - 6 min 47 s
   * - splice and repair
     - 3.9 GB
     - 3 min 14 s
   * - final database
     - 3.7 GB
     - 3 min 4 s
   * - GDS
     - 1.3 GB
     - 21 s

From release 1.2's database to the ECO's GDS took 14 min 33 s on the pinned 12 threads, with a
peak of 15.3 GB, within the aims of 60 minutes and 40 GB. The stages of the third attempt ran
while no other large job ran.

.. image:: eco_patrol_log.png

The picture (flow/eco1_image.tcl) shows the area around the 15 new cells with only the rerouted
wires drawn. Most of them belong to the address and data bits (``access_address[2]`` to ``[5]``,
``access_wdata[2]``) that the copied gates read, and to the nets that crossed the new cells.

Sign-off
--------

``make signoff`` at 86bda34, from the fresh build folder of this session, exited with failure.
Release 1.2's half passed every own check, and ``signoff run signoff/isernia_ecc.toml`` on the
rebuilt release 1.2 database ended SIGNOFF PASS with 30 checks passed. The ECO's half passed
every own check (scan through all 16 chains, four-state, gate bench 36 of 36, targets with SLVT
27.0% of 121,356 cells and port registers within 22.5 ps, power 87.7 mW and drop 1.30% and
1.66%, views with the LEF, pin order and scan chains equal to release 1.2's, tests/views 0 of 82
arcs failed at SS and FF). Its ``signoff run signoff/isernia_ecc_eco1.toml --release`` ended
SIGNOFF FAIL with 28 checks passed, frozen, equiv, rtl, gatesim, slack (+2.6 ps, hold +10.53 ps
at FF) and goals among them, and three failed:

.. code-block:: text

   routing rules/Corner_Spacing/M2 28 ... counter_rdata[27] and registers/net11677 at 103.458 89.577 um
   routing rules/Corner_Spacing/M3 58 ... access_address[2] and datapath/net14515 at 100.899 70.061 um
   FAIL  drc  3 of 6 items passed: M2.S.6 4, M3.S.6 21, M4.S.2 2, all in the ECO's area
   record run runs/signoff.csv has no row for isernia_ecc_eco1

Every marker pairs a rerouted net with a held one. The scratch route holds the untouched nets as
special wires, and the router keeps no corner-spacing or end-of-line rule against special wires,
so its own count of 0 violations did not include them. These items are on signoff/pending, and
release 1.3 is not signed off.
