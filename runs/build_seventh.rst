Seventh build: release 1.2 from a clean checkout
=================================================

The seventh build is ``make signoff`` on a clean clone of commit c3c8671 (RTL 86455a5, flow as
of c3c8671), run on a fresh machine with nothing else running, at the thread counts pinned in
flow/flow.mk (8 to global route, 12 for detailed routing and after). It holds every fix of the
sixth build (runs/build_sixth.rst) and the two that were judged there only at detailed placement
and the tree stage: output buffers within 3 um of their pins, and registers more than 50 um from
their clock leaf moved to the nearest leaf of their own tree.

Flow
----

Stage times and peaks, from ``stage_memory.log`` of the build (``/usr/bin/time`` on each stage):

.. list-table::
   :header-rows: 1

   * - Stage
     - Peak memory
     - Wall time
   * - synthesis
     - 0.67 GB
     - 3 min 53 s
   * - scan swap, floorplan, grid
     - 2.0 GB
     - 1 min 49 s
   * - global placement, scan stitch, detailed placement
     - 1.9 GB
     - 5 min 39 s
   * - clock tree
     - 3.0 GB
     - 8 min 38 s
   * - global route
     - 5.8 GB
     - 19 min 7 s
   * - detailed route
     - 47.0 GB (router's own report: 45.9 GB)
     - 1 h 13 min 4 s
   * - slew ECO (found no net, copied its input)
     - 4.5 GB
     - 4 min 48 s
   * - footprint ECO
     - 5.5 GB
     - 6 min 7 s
   * - final, GDS
     - 4.1 GB
     - 3 min 32 s

Synthesis to the GDS took 2 h 6 min. Global route ended at setup +10.31 ps at SS and hold
+19.36 ps at FF, the same as the sixth build's fixes gave when judged at global route, with 11
long single-layer runs buffered and no overflow. Detailed routing converged in 7 iterations
(29,523, 3,944, 2,303, 55, 2, 2 and 0 violations) with 1,040,134 um of wire. No pin was over the
slew, capacitance or fanout limit at SS or FF after routing, so the slew ECO stage routed nothing.
The footprint ECO swapped 34 cells to SLVT in 5 rounds (a sixth swapped none), and no register.

Router memory
-------------

The router's first iteration shows where the memory goes. Its violation count steps at the end of
each batch of workers (0 at 10% and 20%, then 6,465, 12,180, 16,428 and 20,531), so the iteration
ran as four batches, one for each colour of the router's two-by-two checkerboard. The memory rose
from 3.6 GB after track assignment to 31.4 GB at the end of the first batch and to 40.0 GB at the
end of the fourth. The router's source (FlexDR's optimization flow) creates every worker of a
batch first and frees their results only when the whole batch ends, and a batch holds up to 1,024
workers; detailed_route has no option for that number. So the memory is held by the finished
workers of one batch, about a quarter of the die, not by the threads, which is why fewer threads
hardly lowered it (runs/build_sixth.rst). This reading of the source was not tested by a build of
the router. No setting that leaves 8 GB free was found, and the item stays open.

Own checks on the final database
--------------------------------

All from the same ``make signoff`` run:

- scan: all 16 chains shift (tests/scan).
- four-state: passes on the RTL, the synthesized netlist and ``6_final.v``.
- gate bench: passes (tests/gatesim, 429 s).
- targets: utilization 52.1%, SLVT share 27.0% (32,769 of 121,352 cells), core_clk insertion
  446.4 ps at SS and 292.4 ps at FF, port registers within 22.8 ps of the mean at SS and 22.2 ps
  at FF against the aim of 30.
- power and IR at 1.25 times the workload (87.67 mW): VDD 9.13 mV (1.30%), VSS 11.60 mV (1.66%),
  against 3%. The worst drop lies on VSS at the south-west corner (clock leaf buffers at
  (6.1, 2.7) um), and on VDD beside the gated clock roots of ``data_codeword[1]``; the maps are
  ir_vdd_seventh.png and ir_vss_seventh.png.
- tests/views: 82 arcs of 30 ports compared at SS and at FF, 0 failed.

Sign-off
--------

The first ``make signoff`` exited with failure on one check only: ``rebuilt``, because views/
still held the sixth build's Liberty and SDC views. Those were replaced by this build's
(``make -f flow/flow.mk flow-views-commit``, commit d4d29fa). ``make signoff`` was then run again
on the same build folder, with ``SIGNOFF_CONFIG="signoff/isernia_ecc.toml --record"`` so that its
sign-off run also wrote runs/signoff.csv; no flow stage ran again, every own check passed, its
sign-off run ended SIGNOFF PASS (29 passed, record not applicable while recording) and make
exited with success, in 1 h 11 min.

``signoff run signoff/isernia_ecc.toml --release -j 8`` at d4d29fa, beside the second make:
SIGNOFF PASS, 30 checks passed, nothing pending, 37 min 50 s, up to 13.6 GB.

.. list-table::
   :header-rows: 1

   * - Figure (release run)
     - Value
   * - setup at SS
     - +2.69 ps (``syndrome_word[13]`` to ``remainder_flag``)
   * - hold at FF
     - +10.65 ps (``syndrome_word[17]`` to ``r3_syndrome_half[17]``), no register swapped
   * - clock slew at TT
     - 54.2 ps on the slowest of 17,313 clock pins (limit 60)
   * - port registers, core_clk
     - 22.8 ps at SS, 21.2 ps at TT, 22.2 ps at FF (limit 44.45)
   * - transition
     - worst 282.1 ps at SS, 238.5 ps at TT, 244.4 ps at FF (limit 320)
   * - IR drop
     - VDD 0.80% (5.61 mV), VSS 1.17% (8.21 mV), against 2.4%
   * - power
     - 73.13 mW at TT on the workload
   * - wire
     - 1,040,134 um

What was not checked
--------------------

The router's memory peak (45.9 GB of 48.3 GB) is not brought under 40 GB, and its cause is read
from the source, not measured. The core clock's insertion (446.4 ps at SS) is still 32.5 ps over
the fifth route's, not traced. The setup lost between global route (+10.31 ps) and the final
database (+2.69 ps after 34 swaps) is not traced. Hold at FF is met by 10.65 ps. The layout
picture (route_seventh.png) is ``flow/layout_image.tcl`` on ``6_final.odb`` with the supply nets
hidden, scaled with ``convert -resize 600x -colors 64``; the drop maps are the own check's
``ir_VDD.png`` and ``ir_VSS.png`` scaled the same way.
