Eighth build: release 1.4
=========================

The eighth build lays out the RTL of commit 57b43c8, which holds release 1.3's PATROL_LOG rule
and the mends of the port defects (runs/port_defects.rst), with the flow, outline, floorplan,
grid and settings of the seventh build, from a fresh build folder. Every stage ran at the thread
counts pinned in flow/flow.mk (8 to global route, 12 for detailed routing and after).

Flow
----

Stage times and peaks, from ``stage_memory.log`` of the build (``/usr/bin/time`` on each stage):

.. list-table::
   :header-rows: 1

   * - Stage
     - Peak memory
     - Wall time
   * - synthesis
     - 0.68 GB
     - 4 min 19 s
   * - scan swap, floorplan, grid
     - 2.0 GB
     - 2 min 17 s
   * - global placement, scan stitch, detailed placement
     - 1.9 GB
     - 6 min 7 s
   * - clock tree
     - 3.0 GB
     - 9 min 16 s
   * - global route
     - 5.9 GB
     - 18 min 35 s
   * - detailed route
     - 48.9 GB (router's own report: 47.8 GB)
     - 1 h 10 min 14 s
   * - slew ECO (found no net, copied its input)
     - 4.7 GB
     - 4 min 26 s
   * - footprint ECO
     - 5.7 GB
     - 5 min 25 s
   * - final, GDS
     - 4.3 GB
     - 3 min 2 s

Synthesis to the GDS took 2 h 4 min. The detailed router ran 8 iterations to 0 violations (30,626
after the first). Global route had no overflow.

.. list-table::
   :header-rows: 1

   * - At the stage
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - detailed placement (ideal clocks)
     - +0.37 ps (``scrub/timer``)
     - n/a
     - n/a
   * - tree, after repair
     - -6.37 ps
     - -15.10 ps
     - -8.48 ps
   * - global route, after repair
     - +10.93 ps
     - +27.20 ps
     - +17.15 ps
   * - detailed route
     - -6.32 ps (``slow_path/head[0]`` to ``r4_half[192]``)
     - +31.90 ps
     - +4.35 ps
   * - footprint ECO, 27 cells to SLVT
     - +2.16 ps
     - +31.90 ps
     - +4.35 ps

The worst path after routing runs from the slow path's head pointer through the select of the
head entry's 512 data bits to R4. With the result selected at R4 (runs/port_defects.rst), the
head pointer rather than ``result_take`` drives that select, and it leaves the register early.
The build has 6,941 hold buffers (about 506 um2), against 10,174 in release 1.2's database.

Outline
-------

The floorplan stage sizes the outline from the cells: the box keeps its aspect and grows in steps
of 2.16 um until the cells take at most 48% of the core left free by macros and halos. Release
1.3's RTL gave 16,385 um2, 47.9% of the frozen 276.48 x 205.20 um box. The mends add 464 um2 at
synthesis (slow path +190, output +105, scrub +97, datapath +55, from ``synth_stat.txt`` of this
build and of a synthesis of 700e992), so the cells took 16,845 um2, 49.2% of the frozen box, and
the stage grew the outline one step to 280.80 x 207.36 um::

    Outline 280.80 x 207.36 um, core 42620 um2, macros 4712 um2, halos 2560 um2, free 35348 um2
    Cells 16845 um2, 47.7% of the free area

The frozen outline and a start utilization of 48% cannot both hold for this RTL. Keeping the box
needs about 410 um2 less cell area, for example by going back to gating the result data in the
slow path (about 244 um2 of the growth) and finding the rest.

Sign-off
--------

``signoff run signoff/isernia_ecc.toml -j 12`` on this build at 57b43c8, with the build's text
views in the working tree for the rebuilt check: SIGNOFF FAIL, 28 passed, failed goals and record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - goals
     - ``die_area_um2``: 58,227 (at most 56,734), the grown outline
   * - record
     - cell area, core area, die area, synthesized cells (116,070 against 110,420) and wire
       (1,075,336 um against 1,040,134) differ from runs/signoff.csv by more than 2%
   * - setup at SS
     - +2.16 ps
   * - hold
     - +31.9 ps at SS, +21.3 ps at TT, +4.35 ps at FF
   * - clock slew at TT
     - 55.7 ps (limit 60)
   * - IR drop
     - 1.57% (10.97 mV) against 2.4%
   * - power
     - 73.95 mW at TT on the workload

Every other check passed: rtl, equiv, gatesim (24 of 24), drc, lvs, routing, electrical, clocks,
corners, sdc and the rest. The run used the committed bump feed points of release 1.2's grid
until the stage's own were copied (``make -f flow/flow.mk flow-power-sources``), so its IR figure
rests on the old feed points. The own checks of ``make signoff`` (scan shift, four-state and gate
bench on the final netlist, target report, tests/views) were not run on this build, and views/
keeps release 1.2's views.

Scan stitching
--------------

The floorplan check failed on this build's placement because chain 10 ended on
``reg_port.access_address[6]``, which captures data from reg_clk. The stitch kept only
synchronizer first stages off a chain's end. It now also moves the last flop of a chain to an own
clock's flop when the chain would end on a flop that captures the other clock's data. With that
and the stage's feed points, ``make flow-check`` passes on the placement again (0 failed). The
database above was stitched before this change.

.. image:: route_eighth.png
