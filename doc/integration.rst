Isernia-ECC integration notes
=============================

Isernia-ECC is one flat hard block per DDR5 channel, placed in the memory controller column
with the channel's command scheduler in its notch. These notes give you what the chip needs
from the block and what the block needs from the chip. The ports and their rules are in
*Isernia-ECC ports and registers*, and the derivations behind the figures are in
*Isernia-ECC specification*. The figures come from release 1.2, the final database of the
seventh build on RTL 86455a5 (runs/build_seventh.rst), a clean checkout's ``make signoff`` at
c3c8671, whose release run (``signoff run --release`` at d4d29fa) ends SIGNOFF PASS. The views
committed in ``views/`` are those of release 1.4, the tenth build on RTL d637eef
(runs/build_tenth.rst), which keeps release 1.2's outline, pins and bumps and is signed off: its
release run (``signoff run --release`` at c9d9d5c) ends SIGNOFF PASS with 30 checks passed. Its
sign-off figures: setup +4.96 ps at SS, hold +5.13 ps at FF (both modes), clock slew 54.7 ps at
TT, port registers within 30.6 ps of core_clk's mean, core_clk's mean insertion delay 414.6 ps at
SS, 321.9 ps at TT and 274.4 ps at FF, power 70.1 mW at TT on the workload, IR drop 1.15%. The
detailed tables below still give release 1.2's figures, except where they name release 1.4.
The README names the release's commit.

Views
-----

``make views`` builds the final database from a clean checkout when it is missing, and then
writes every view to ``build/flow/views``. ``make -f flow/flow.mk flow-views`` writes them from
a finished database alone and stops when a file of it is missing. The small text views are also committed in ``views/``, each with a first comment line that
names the command that wrote it, and sign-off's rebuilt check proves them equal to the built
ones. ``make -f flow/flow.mk flow-views-commit`` copies a fresh build into ``views/``.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - File
     - In views/
     - Content
   * - ``isernia_ecc.gds``
     - no
     - Final layout. The kit has no drawn layout for the fakeram7 macros, so you merge the
       view of them that the chip uses.
   * - ``isernia_ecc.v``
     - no
     - Final scan-inserted netlist, without fillers and taps.
   * - ``isernia_ecc_slow.spef``, ``isernia_ecc_fast.spef``
     - no
     - Parasitics of the routed layout, one file per corner. ASAP7 ships one set of
       extraction rules, so both files carry the same values.
   * - ``isernia_ecc_func.sdc``, ``isernia_ecc_shift.sdc``
     - yes
     - Constraints of each mode as the timer resolves them on the final database. Each port
       budget counts from the clock pin of the register nearest the mean clock arrival at SS,
       and that pin is named in the file.
   * - ``isernia_ecc.lef``
     - yes
     - Abstract with the pins, the M9 supply straps and one obstruction per layer over the L.
       Its SIZE is the bounding box, and the notch carries no obstruction.
   * - ``isernia_ecc_slow.lib``, ``isernia_ecc_fast.lib``
     - yes
     - Timing model in the functional mode at SS and FF. Its SRAM arcs rest on a
       typical-only model and are estimates.
   * - ``isernia_ecc_pins.csv``
     - yes
     - Each port with its direction, edge, layer and position, in order along each edge.
   * - ``isernia_ecc_bumps.csv``
     - yes
     - The VDD and VSS bumps over the block, with the pad size that the grid's feed points
       assume.
   * - ``isernia_ecc_scan_chains.csv``
     - yes
     - Each chain with its clock, length, polarity, ports and first and last register, traced
       on the final database.
   * - ``timing/*.rpt``
     - no
     - Setup at SS and hold at SS and FF, in both modes, with the worst paths of each clock.
   * - ``ir/``
     - no
     - The static IR reports of the routed grid, copied from the power run through
       ``VIEWS_IR_REPORTS``.

Placement and orientation
-------------------------

The outline is an L inside a bounding box of 276.48 x 205.20 um, with corners at (0, 0),
(276.48, 0), (276.48, 102.60), (138.24, 102.60), (138.24, 205.20) and (0, 205.20) um. The
notch, (138.24, 102.60) to (276.48, 205.20), holds no rows, cells, routing or supply metal,
and is left to the scheduler. Chip signals cannot cross the L, because the block uses every
layer up to M9 there. The outline is frozen with the RTL at a bounding box of 56,734 um2.

Place the block unrotated and unmirrored, with its lower-left corner where the chip's bump
lattice falls at (25 + 50i, 25 + 50j) um from it. A mirrored
copy would need a grid and an IR run of its own, because the grid is built for bumps at these
points.

Bumps and IR drop
-----------------

The block has one supply, VDD and VSS, at 0.7 V nominal and 0.63 V at the slow corner. It
enters through the block's M9 straps under each 16 um bump pad. VDD bumps lie where i + j is
even and VSS bumps where it is odd, and a bump whose centre lies over the notch is absent.
``isernia_ecc_bumps.csv`` lists the nine bumps of each rail. The pads at x = 275 um overhang
the east edge and feed only the straps on the block's side.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Bump row y (um)
     - VDD at x (um)
     - VSS at x (um)
     - Absent, over the notch
   * - 25
     - 25, 125, 225
     - 75, 175, 275
     -
   * - 75
     - 75, 175, 275
     - 25, 125, 225
     -
   * - 125
     - 25, 125
     - 75
     - 175, 225, 275
   * - 175
     - 75
     - 25, 125
     - 175, 225, 275

The block's limit is a static drop of 3% per rail at 1.25 times its peak-workload power,
which is 2.4% at the workload's own power. It counts from the M9 straps under the pads to the
cells. Drops of a hierarchy add, so your drop from the package through the bumps to those
straps comes on top of it. Budget the chip's share so that the sum stays within the chip's
limit, and treat the block's 3% as already spent.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Rail
     - Worst static drop
     - Where
   * - VDD
     - 9.13 mV, 1.30%
     - beside the gated clock roots of the datapath's second codeword
   * - VSS
     - 11.60 mV, 1.66%
     - the south-west corner, at the clock leaf buffers near (6.1, 2.7) um

These are the project's own static IR check (tests/power) on release 1.2 at 1.25 times 87.67 mW,
with the SRAMs at 3 mW each, fed at the M9 straps under the bumps (``make signoff``,
runs/build_seventh.rst). Sign-off's own IR check gives 0.80% on VDD and 1.17% on VSS at the
workload's power, against 2.4%. The SRAM power rests on their typical-only Liberty, so the drop is
an estimate. The reports are in ``ir/``.

Pins
----

Pins lie on the outline in the order below, spread evenly over each span and snapped to the
layer's tracks. ``isernia_ecc_pins.csv`` gives every position, and the LEF gives the shapes.

.. list-table::
   :header-rows: 1
   :widths: 16 8 54 22

   * - Edge
     - Layer
     - Order
     - Span (um)
   * - south
     - M5
     - ``rr_data[0]`` to ``rr_data[319]``, ``rr_valid``, ``rr_tag[0]`` to ``rr_tag[6]``,
       ``rr_data[320]`` to ``rr_data[639]``, west to east
     - 1.60 to 274.91
   * - south
     - M7
     - ``pr_valid``, ``pr_tag``, ``pr_sub``, ``pr_rank``, ``pr_bank``, ``pr_row``, ``pr_col``,
       ``pr_ready``, then ``sw_*`` in the same order with ``sw_data[0]`` to ``sw_data[511]``
       last, west to east
     - 55.31 to 221.20
   * - north
     - M5
     - ``cl_data[0]`` to ``cl_data[511]``, ``cl_valid``, ``cl_tag``, ``cl_status``,
       ``cl_credit``, west to east
     - 2.08 to 136.14
   * - notch, south-facing edge
     - M5
     - ``mh_valid``, ``mh_tag``, ``mh_sub``, ``mh_rank``, ``mh_bank``, ``mh_row_region``,
       west to east
     - 139.26 to 146.56, y = 102.6
   * - west
     - M6
     - ``scan_in[0]``, ``scan_out[0]`` to ``scan_in[7]``, ``scan_out[7]``, south to north
     - 2.06 to 27.86
   * - west
     - M6
     - ``scan_en``, ``core_rst_n``, ``core_clk``
     - 99.60 to 102.61
   * - west
     - M6
     - ``reg_rst_n``, ``reg_clk``, ``rg_req``, ``rg_write``, ``rg_addr``, ``rg_wdata``,
       ``rg_ack``, ``rg_rdata``, south to north
     - 159.50 to 193.10
   * - west
     - M6
     - ``scan_in[8]``, ``scan_out[8]`` to ``scan_in[15]``, ``scan_out[15]``
     - 194.06 to 203.09

No output pin lies beside a scrub SRAM on the west edge (28.87 to 158.47 um), so that each
output's buffer stands at its pin. The core clock group is an input group and stays at mid height.

Buses run from bit 0 upward in the direction given. The east edge and the notch's west-facing
edge have no pins. Every input expects a driver no weaker than BUFx2_ASAP7_75t_R and every
output drives at most 5 fF. Place a buffer next to each pin on the chip side.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Clock
     - func
     - shift
     - Domain
   * - ``core_clk``
     - 889 ps
     - 10 ns
     - all logic but the register port
   * - ``reg_clk``
     - 10 ns
     - 10 ns
     - register port, asynchronous to core_clk

The insertion delay is the clock's arrival at the block's registers, counted from its port, as
``make -f flow/flow.mk flow-targets`` measures it on the final database with its parasitics.

.. list-table::
   :header-rows: 1
   :widths: 20 16 32 32

   * - Clock
     - Corner
     - Mean insertion delay (ps)
     - Port registers from the mean (ps)
   * - ``core_clk``
     - SS
     - 446.4
     - within 22.8
   * - ``core_clk``
     - FF
     - 292.4
     - within 22.2
   * - ``reg_clk``
     - SS
     - 138.4
     - within 4.5
   * - ``reg_clk``
     - FF
     - 84.8
     - within 4.5

The insertion delays are the own target report of the seventh build, and the port register
figures are sign-off's clocks check in release 1.2's release run at d4d29fa.

Every port budget counts from the mean clock arrival at the block's registers, not from the
clock port. A budget of 360 ps on ``rr_*``, for example, means that the data must be stable at
the pin 360 ps after the clock edge reaches a register at the mean arrival. Balance the chip's
tree so that the scheduler's and the mesh stop's registers see core_clk at the block's mean
arrival, and the budgets then hold as written. The port registers' offsets in the table lie
within sign-off's 44 ps and the 30 ps that the tree aims at. The budgets themselves are in
*Isernia-ECC specification* (timing budget) and in the SDC.

The Liberty model carries the clock port's own insertion as ``min_clock_tree_path`` and
``max_clock_tree_path``, and its input and output arcs count from the clock port, so a timer
that reads the model places the budgets correctly by itself.

Resets
------

Both resets are asynchronous and active low at the pins. Each passes two synchronizer flops of
its own clock, and the core reset then passes one register at each unit, so that every unit
leaves reset in the same cycle. The core reset takes effect at the fourth core_clk edge after
the pin changes, and the register reset at the third reg_clk edge. Hold each reset low for at
least four cycles of its own clock.

``core_rst_n`` must be the same reset as that of the scheduler's and the mesh stop's port
logic, so that no read is outstanding and the mesh stop is empty when it ends. Both reset pins
are timed only to the first synchronizer stage, within 889 ps and without a hold check. The
first transfer that each port accepts after a reset is given in *Isernia-ECC ports and
registers* (resets).

Scan
----

The block has full scan in 16 chains. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``,
chains 0 to 14 on core_clk and chain 15 on reg_clk, and no chain mixes clocks, so the chains
need no lockup latches. ``isernia_ecc_scan_chains.csv`` lists each chain as traced on the final
database.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 20 32

   * - Chains
     - Clock
     - Length (flops)
     - Polarity
     - First register of chain 0
   * - 0 to 14
     - core_clk
     - 1,148 or 1,149
     - per chain in ``isernia_ecc_scan_chains.csv``
     - ``syndrome/capture_data[0]``
   * - 15
     - reg_clk
     - 91
     - inverting
     -

Every flop is an SDFH cell, which has only an inverting output, so a chain inverts once for
each flop and each inverter on it. The polarity column gives the result. In shift mode you
hold ``scan_en`` at 1 and run both clocks at 10 ns. Every clock gate is transparent while
``scan_en`` is 1. A full load takes as many shift cycles as the longest chain has flops
(1,149 cycles, 11.49 us at 10 ns). Each mode holds ``scan_en`` constant, so no path
from it is timed. Change it only while both clocks are stopped.

Power
-----

The project's own power run on release 1.2's final netlist gives 87.67 mW at the typical corner
and 0.7 V, with the activity of the peak workload (the bench's ``test=workload`` over its
measured window of 8,000 cycles), the extracted parasitics and the SRAMs at 3 mW each
(``make signoff``, runs/build_seventh.rst). Sign-off's own power check gives 73.13 mW on the
same workload. The split by group was not kept for release 1.2.

Each SRAM counts 3 mW at peak access, an estimate from its abstract model. A macro whose clock
is gated in the workload has the shortfall added, as the specification states.

SRAMs
-----

The block holds eight fakeram7 macros, placed as in the table. Their pins all sit on their
west edge on M4. Their Liberty exists at the typical corner only, so every timing run derates
their arcs by 10% instead of 5%, and their figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 22 30 14 12

   * - Instances
     - Macro
     - Lower-left corners (um)
     - Orientation
     - Pins face
   * - scrub address (2)
     - fakeram7_64x28
     - (4.10, 31.87) and (4.10, 43.87)
     - MY
     - east
   * - scrub data (2)
     - fakeram7_64x256
     - (4.10, 55.87) and (4.10, 108.67)
     - MY
     - east
   * - error counters (2)
     - fakeram7_128x64
     - (117.45, 104.50) and (117.45, 132.10)
     - R0
     - west
   * - mark tables (2)
     - fakeram7_256x32
     - (142.24, 56.50) and (156.60, 56.50)
     - R0 and MY
     - west and east

The GDS holds no drawn layout for them. Merge the chip's own view of each macro before DRC and
LVS. The abstract places no obstruction of its own over them, since they lie inside the L and
the L is covered on every layer.

Known limits
------------

* The block is signed off: release 1.4's release run at c9d9d5c ends SIGNOFF PASS with 30
  checks passed; the items left on signoff/pending belong to ECO 1's configuration. Hold at FF
  is met by +5.13 ps (release 1.2: +10.65 ps at d4d29fa).
* The Liberty arcs are nominal. They carry neither the 5% OCV derate nor the clock
  uncertainty, which the chip's own constraints apply. Their input constraints are scalars at
  an ideal transition at the pin, so the delay of the chip's driver and wire is timed by the
  chip.
* tests/views compares 82 arcs of 30 sampled ports with the routed block's own timing at SS and
  FF, and none differs beyond its bound on release 1.2 (``make signoff``, runs/build_seventh.rst).
  The ports that it does not sample were not compared.
* Each output arc carries the late clock-to-output delay only. The block's early arrival is
  earlier, so hold into the chip's registers from a block output is optimistic when you time it
  from the model. Time those paths with the netlist and SPEF, or allow a margin.
* The model covers the functional mode. Time scan shift at the chip with the netlist, the SPEF
  and ``isernia_ecc_shift.sdc``.
* Both SPEF files hold the same values, because ASAP7 ships one set of extraction rules.
* The SRAM timing, power and IR figures rest on typical-only Liberty and are estimates.
* In the resolved SDC, the register that anchors the port budgets is chosen at SS. At FF the
  register nearest the mean may be another one within a few ps of it.

Neighbours
----------

The block relies on its neighbours for the rules listed in *Isernia-ECC ports and registers*
(what the block assumes). In short, the scheduler sends an early hint for every read and
reuses a demand tag only after its line has left on ``cl_*``. The mesh stop returns a credit
for each line and forwards status-4 lines to the requester, which reads them again.
