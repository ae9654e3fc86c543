Isernia-ECC specification
=========================

Isernia-ECC decodes every read return of one DDR5 channel and corrects the symbols of a
failed x4 device. It also learns which device has failed and scrubs memory in the background.
One block serves each of the twelve channels of the server processor. It sits in the memory
controller column with the channel's command scheduler in its notch. The block is one flat
level (top module, sign-off name and limits file ``isernia_ecc``) in ASAP7 at a core clock of
1.125 GHz (889 ps), with eight SRAM macros. The first estimate was about 49,000 cells. The
planned size is now the first synthesis at 10 Chien positions, 98,888 logic cells, which the
specification's limits take as 98,000 (runs/, choice of CHIEN_POSITIONS). Synthesis of the
current RTL gives 110,218 cells with buffers and ties (runs/, second placement).

Ports and registers are specified in *Isernia-ECC ports and registers*. The chip owner's view is in
*Isernia-ECC integration notes*.

Code and line format
--------------------

A line is 640 bits, 16 beats of 40 DQ lanes from ten x4 devices, and decodes as two
Reed-Solomon codewords.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Item
     - Value
   * - Field
     - GF(2^8) with field polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D), the degree-8 row of
       Table 4.5 (FT-OpenRISC 1200 dissertation, section 4.4.1). The primitive element is
       alpha = 0x02.
   * - Code
     - RS(40,32), shortened from RS(255,247), systematic, with generator roots alpha^0 to
       alpha^7. Syndrome S_i = r(alpha^i) for i = 0 to 7, and S0 is a plain parity.
   * - Line
     - ``rr_data`` bit 40b + q is lane q (0 to 39) of beat b (0 to 15).
   * - Device
     - Device d (0 to 9) owns lanes 4d to 4d+3. Devices 8 and 9 hold the check symbols.
   * - Codeword
     - Codeword c (0 or 1) takes beats 8c to 8c+7.
   * - Symbol
     - Symbol k (0 to 3) of device d in codeword c holds lanes 4d to 4d+3 of beat 8c+2k in
       bits 3:0 and the same lanes of beat 8c+2k+1 in bits 7:4. It is the coefficient of
       x^(39-4d-k).
   * - Output
     - ``cl_data`` and ``sw_data`` bit 32b + q is data lane q (0 to 31) of beat b.

Data devices 0 to 7 are positions 39 to 8, and the check devices are positions 7 to 0.
Encoding follows the FT-OpenRISC 1200 dissertation, section 4.4.2.1, and decoding its
sections 4.4.3.1 to 4.4.3.4. Without a mark, a codeword corrects up to four symbol errors,
which covers one failed device. With a marked device it corrects the four erased symbols of
that device and up to two more symbol errors.

Decode classes
--------------

Every line gets one class, which is also its ``cl_status``. The conditions are tried in the
order of the table. A marked line whose 16 syndromes are all zero is therefore clean.

.. list-table::
   :header-rows: 1
   :widths: 6 14 44 14 22

   * - Class
     - Name
     - Condition
     - Path
     - Data
   * - 0
     - clean
     - All 16 syndromes are zero.
     - full rate
     - as received
   * - 1
     - erased
     - The line has a mark, and T4 to T7 are zero in both codewords.
     - full rate
     - marked device corrected
   * - 2
     - corrected
     - Otherwise, when neither solver fails.
     - slow path
     - corrected
   * - 3
     - uncorrectable
     - A solver fails.
     - slow path
     - as received
   * - 4
     - retry
     - The line needs the slow path while its buffer has no free or finished entry, a
       demand line finds the output FIFO full, or a demand line gives way at R4 to a result
       that has waited 256 cycles.
     - full rate
     - as received, or zero

A demand line leaves on ``cl_*``. A patrol line never does, and its class decides what the
scrub unit does with it (see `Patrol and scrub`_). The requester reads a status-4 line again
by itself, and the scheduler plays no part in a retry.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 50 14 18

   * - Unit
     - Work
     - Estimate
     - First synthesis
   * - syndrome
     - capture of ``rr_*``, partial syndromes per beat pair next to their pins, S0 to S7 of
       both codewords
     - 13,000
     - 11,707
   * - context
     - hint queue, mark table lookup, 128-entry tag context
     - 4,000
     - 15,052
   * - erasure
     - erasure locator and constants of the marked device, T4 to T7, four erasure values
       per codeword
     - 8,000
     - not recorded
   * - datapath
     - pipeline registers, correction of the marked device's lanes, route decision
     - 4,000
     - not recorded
   * - solver (two)
     - one per codeword, RiBM with 15 processing elements, Chien search and Forney
     - 2 x 7,800
     - 2 x 19,800
   * - slow path
     - line buffer between divert and output, result merge
     - 3,500
     - 17,883
   * - output
     - output select, 4-line FIFO, credit counter, 64-bit pending map
     - 3,600
     - not recorded
   * - learning
     - per-device error counters, threshold, mark requests
     - 1,000
     - not recorded
   * - patrol and scrub
     - patrol address generator, 64 scrub slots, drain to ``sw_*``
     - 1,000
     - not recorded
   * - registers
     - ``reg_clk`` port, crossing, ``core_clk`` register file
     - 500
     - not recorded

The estimate was low. It sums to about 54,000 cells with about 12,500 flops, whereas the
current RTL synthesizes to 110,218 cells with 17,307 flops (runs/, second placement). The
per-unit figures come from the first synthesis, which ran at 20 Chien positions and gave
114,638 cells with 15,839 flops (runs/, first synthesis). No record gives the current RTL per
unit. SRAMs, clock gates and synchronizers sit behind wrapper modules.

Full-rate pipeline
------------------

Six register ranks run from the capture register R0 to the output register R5. A line that
the block samples on ``rr_*`` at core_clk edge n is in R5 after edge n+5, so the mesh stop
samples it on ``cl_*`` at edge n+6 when the output FIFO is empty and a credit is available.
That is the six-cycle clean latency.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Rank
     - Work before the rank
   * - R0
     - Capture of ``rr_valid``, ``rr_tag`` and ``rr_data`` at the pins.
   * - R1
     - Partial syndromes per beat pair. Tag context read for the R0 tag.
   * - R2
     - S0 to S7 per codeword and their zero flags. Erasure locator and constants of the
       marked device.
   * - R3
     - Zero flags of T4 to T7 and the four erasure values per codeword.
   * - R4
     - Route decision from the registered flags. Correction of the marked device's lanes.
       A line for the slow path is copied into its buffer and leaves a bubble.
   * - R5
     - Output select and credit check, following the output rules in *Isernia-ECC ports and registers*.

Beat pair p = 4c + k carries symbol k of every device of codeword c on 80 adjacent pins.
R1 holds the partial sums P(p, i), each the sum over the ten devices of r(39-4d-k) times
alpha^(i(39-4d-k)), and R2 adds the four pairs of a codeword to give S_i. This keeps each
XOR tree of R1 under the 80 pins it reads.

For a marked device d, the erased positions are j_k = 39-4d-k (k = 0 to 3), with locators
X_k = alpha^(j_k). A 10-entry table indexed by d gives the erasure locator and the inverse M(d)
of the 4 x 4 matrix that has X_k^i in row i and column k. R3 registers the zero flags of T4
to T7 and the erasure values e_k.

::

  Gamma(x) = (1 + X_0 x)(1 + X_1 x)(1 + X_2 x)(1 + X_3 x)
  S(x)     = S0 + S1 x + ... + S7 x^7
  T_i      = coefficient of x^i in Gamma(x) S(x), for i = 4 to 7
  e_k      = M(d)_k0 S0 + M(d)_k1 S1 + M(d)_k2 S2 + M(d)_k3 S3

When T4 to T7 are zero, the erasure values are exactly the errors of the marked device. A mark
on check device 8 or 9 needs no correction of the data lanes.

Slow path
---------

A line for the slow path takes a free buffer entry, or else the entry of the oldest finished
demand result, which leaves in the new line's bubble. An entry holds the 512 data bits, the
syndromes of both codewords, the tag and the context (about 660 flops, about 800 cells). The
solvers take waiting entries oldest first. A finished demand result leaves in the next bubble,
which is a cycle in which R4 holds no full-rate demand line for the output. Finished results
leave in the order they finished. A result that has waited 256 cycles takes R4 even from a
full-rate demand line, whose tag then leaves later as a retry (see the output rules in
*Isernia-ECC ports and registers*), so that a stream of returns at every edge cannot hold a
result back. A finished patrol result goes to the scrub unit at once and frees its entry.

The buffer is full only when every entry is still unfinished, and only then does a line get
class 4 at R4. The solvers therefore keep their rate however many lines need them. With every
sixteenth line carrying an extra error, the output delivers one line per cycle once the first
result is waiting. When extra-error lines come closer together, as they do in a random stream,
a bubble can find no finished result and leave a cycle without a line. No line is lost.

The buffer started at four entries (parameter ``DEPTH`` of ``isernia_slow_path``). The
reference model runs a stream behind a marked device in which a random one line in sixteen
carries an extra symbol error, and the depth grows by one entry until fewer than 1% of those
lines retry. Because a slower solver leaves more entries unfinished, the top derives the depth
from CHIEN_POSITIONS: 7 entries for 10 to 13 positions, 6 for 14 to 19 and 5 for 20 to 40.
At the chosen 10 positions, 7 entries retry 7.2 per mille of those lines, with a solver's
result leaving three cycles after its start-to-start interval (runs/, buffer sizing).

Solver
------

Each codeword has a solver, a reformulated inversionless Berlekamp-Massey (RiBM) array
of 15 processing elements. The elements start with S0 to S7 in elements 0 to 7 and a 1 in
element 14. Eight iterations of one cycle follow. With a mark, the first four multiply in the
four locators of the marked device and the last four solve for up to two further errors. The
locator then has degree 6 at most, and its seven coefficients beside the eight discrepancy
terms need 15 elements (13, which is 3t + 1, covers degree 4 only).

Chien search then tests CHIEN_POSITIONS of the 40 positions per cycle and Forney gives the
error values. The Forney step may be pipelined behind the search, which adds latency but not
occupancy. A solver fails when the number of roots found in the 40 positions differs from
the locator degree, or when that degree disagrees with the length that the array's k
register implies (2 x degree + k must equal 8, or 12 with a mark). The second test stops a
few uncorrectable codewords whose roots all lie in range from passing as corrected. A solver
also fails when its locator degree is above 4, or above 6 with a mark. Each solver takes one
codeword every 8 + ceil(40 / CHIEN_POSITIONS)
cycles, and ``ready`` rises again so that back-to-back starts keep exactly that interval.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - CHIEN_POSITIONS
     - Cycles per line
   * - 10 to 13
     - 12
   * - 14 to 19
     - 11
   * - 20 to 39
     - 10
   * - 40
     - 9

CHIEN_POSITIONS may be set from 10 to 40 and is set to 10. The rule is to choose the value,
within that range, whose synthesized logic cells come nearest to 49,000. The same RTL gives
98,888 logic cells at 10 positions and 105,613 at 20 (runs/, choice of CHIEN_POSITIONS). Both
lie far above 49,000 and the smaller count is nearer, so 10 positions are used and the
iterative path takes 12 cycles a line.

Memories
--------

The macros are single-ported, with a one-cycle read and no write mask. Timing derates them by
10%, because their Liberty exists at the typical corner only. Every partial update is
therefore a read-merge-write that holds the port from its read to its write (two cycles).

.. list-table::
   :header-rows: 1
   :widths: 16 18 12 30 24

   * - Instance
     - Macro
     - Per
     - Contents
     - Port users, by priority
   * - mark table
     - fakeram7_256x32
     - subchannel (2)
     - word {rank, bank, region[2]}, byte region[1:0] = {valid, 3'b0, device}
     - init sweep, hint lookup, learning read-merge-write, register access
   * - error counters
     - fakeram7_128x64
     - subchannel (2)
     - word {rank, bank}, ten saturating 6-bit counters
     - init sweep, learning read-merge-write, register access
   * - scrub data
     - fakeram7_64x256
     - queue (2)
     - corrected line of a slot, bits 255:0 and 511:256
     - corrected patrol write, drain read
   * - scrub address
     - fakeram7_64x28
     - queue (2)
     - 33-bit address of a slot, written once at allocation
     - allocation write, request read, drain read

A hint lookup waits in a 2-entry queue per subchannel. A read-merge-write that has started
keeps the port even when a hint arrives, and the hint then waits one extra cycle. A learned
mark write or a register access starts only when its subchannel's queue is empty, and the mark
write's merge then holds the port for one cycle. The queue therefore never holds more than two
hints, at any hint rate. The scheduler's rule of hints at least two edges apart on one
subchannel is what lets the mark writes and register accesses start, because a hint at every
edge keeps the queue from emptying. The state of each scrub slot (free, request, waiting,
ready, failed) is kept in flops, and the address macros are written only at allocation.

After a core reset an init sweep writes zero to every word, 256 cycles for the mark tables
and 128 for the counters, both subchannels in parallel. Register accesses to a table wait
until its own sweep ends. Hints resolve to no mark until the mark tables' sweep ends, and
learning counts nothing until both sweeps have ended, 256 cycles after the reset. A line that
finishes earlier is not counted.

Learning
--------

Learning counts only class-2 lines, demand or patrol, whose context has no mark. Device d
counts (+1, saturating at 63) when it holds two or more corrected symbols in one codeword, so
a single soft error read again and again never marks a healthy device. One read-merge-write
of the counter word updates every device that counts. A line counts when its solvers finish,
even if a full FIFO later turns it into a retry.

When the new count of a counting device is THRESHOLD or more, the lowest such device is marked
in the line's region, by a read-merge-write of the mark word that writes the mark only when
bit 7 of the freshly read byte is 0. The counter is written 0 either way. Another device at
THRESHOLD or more in the same update keeps its count until its next update. THRESHOLD = 0 stops
marking while the counters keep counting, and ``learning_enable`` = 0 stops both. A line
without a live context (see *Isernia-ECC ports and registers*) is not counted. A learned mark does not change
lines whose context was already looked up.

Patrol and scrub
----------------

With ``patrol_enable`` set, the generator allocates the lowest free slot at most once every
PATROL_INTERVAL cycles. It writes the slot's address to the address macros and advances the
address with the column fastest (0 to 127), then bank, rank, subchannel and row, wrapping
after row 2^18 - 1. Slots waiting to be requested go out on ``pr_*`` in round-robin slot
order, with ``pr_tag`` = slot, and their returns carry tag 64 + slot. The next request takes
the lowest waiting slot above the slot last requested, or the lowest waiting slot when none is
above it, so a waiting slot is requested before any other slot is requested twice. A lowest-first
pick would let a freed low slot, allocated again at once, win every turn.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Class
     - Patrol outcome
   * - 0 or 1
     - The slot is freed. A marked device is not repaired by a write.
   * - 2
     - The corrected 512 bits go to the scrub data macros and the slot becomes ready.
       Ready slots drain on ``sw_*`` and the slot is freed when the write is taken.
   * - 3
     - The slot is freed, UNCORRECTABLE_COUNT counts it and STATUS.patrol_uncorrectable is
       set. PATROL_LOG takes its address only if that bit was 0 or is cleared in the same
       cycle.
   * - 4
     - The slot is requested again on ``pr_*`` with the same tag and address.

Ready and uncorrectable slots are drained in round-robin slot order, with a pointer of their
own, in the same way as the requests. A slot waiting for the drain is therefore drained before
any other slot is drained twice. An uncorrectable slot reaches STATUS and PATROL_LOG when the
drain reads its address.

A patrol return whose slot is not waiting is dropped at R1 and treated as no transfer.

From release 1.3 PATROL_LOG keeps the first uncorrectable patrol line after a core reset or
after the last clear of STATUS.patrol_uncorrectable, as error logs of this kind do. The log's
clock gate is enabled by the core reset, or by an uncorrectable line while that bit is 0 or
while a write of 1 clears it in the same cycle. When such a line and the clear fall in one
cycle, the event wins the bit and the line is logged. A clear from the register port acts at
the core_clk edge at which the synchronized write is performed. Later lines still count in
UNCORRECTABLE_COUNT and keep the bit set. Release 1.2 logs every uncorrectable patrol line and
so holds the last. ID reads 0x1EC0_0101 from release 1.3 and 0x1EC0_0100 in release 1.2, so
that software can tell which rule the log follows. No port, other register, latency or
throughput changes.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Clock
     - func
     - shift
     - Domain
   * - core_clk
     - 0.889 ns
     - 10 ns
     - all logic but the register port
   * - reg_clk
     - 10 ns
     - 10 ns
     - register port, asynchronous to core_clk

The modes are ``func`` (``scan_en`` = 0) and ``shift`` (``scan_en`` = 1), each with its own
SDC. Setup uncertainty is 27 ps and hold uncertainty 8 ps in both, with 5% OCV. The resets
are asynchronous and active low at the pins. Each is synchronized by two flops of its
clock (``isernia_reset_sync``) into an active-high synchronous reset, because ASAP7 has no scan
flop with a reset pin. The synchronized core reset then passes one register for each of the 13
units that it resets (``unit_reset``), and each copy drives only its own unit. The copies are
placed at their loads and sit at the same depth, so every unit leaves reset in the same cycle,
the fourth core_clk edge after the pin changes. A single register had driven the synchronous
resets of the whole block within one cycle, and it missed setup at SS by 21.2 ps on the tag
context's resets (runs/, second route). The register reset keeps its two flops. The behaviour
of each reset alone is specified in *Isernia-ECC ports and registers*.

Every crossing between the clocks has one of these schemes, and each path is bounded by a
maximum delay of 889 ps without a hold check.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Signal
     - Direction
     - Scheme
   * - register request level
     - reg to core
     - two-flop synchronizer (``isernia_sync``)
   * - address, write data, direction
     - reg to core
     - held stable, copied at the synchronized request edge
   * - acknowledge level
     - core to reg
     - two-flop synchronizer
   * - read data
     - core to reg
     - held stable while the acknowledge is high
   * - register reset state
     - reg to core
     - two-flop synchronizer
   * - core reset state
     - core to reg
     - two-flop synchronizer
   * - ``core_rst_n``, ``reg_rst_n``
     - pin to own clock
     - two-flop reset synchronizer

Clock gates are ICGx1 behind ``isernia_clock_gate``, with the test enable on ``scan_en``. The
pipeline ranks and the buffer, FIFO and context entries are gated by their valid or write
signals, and each macro is enabled only in the cycles that use it.

Scan
----

Every flop is a scan flop. The flow swaps DFFHQN for SDFH with an odb script, because
``scan_replace`` crashes on ASAP7. There are 16 chains, 15 on core_clk (``scan_in[0]`` to
``scan_in[14]``) and one on reg_clk (``scan_in[15]``). They are stitched by location after global
placement and restitched by clock leaf once the tree is built, so that neighbours share a clock
leaf and each chain ends on a register that a reset sets. No chain mixes clocks, which makes lockup latches unnecessary. The scan ports stand
in the RTL with ``scan_out`` tied low until insertion.

Departures from the architecture plan
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Now
     - Reason
   * - RiBM elements
     - 15, initial 1 in element 14
     - 13 cannot hold the degree-6 locator of a mark plus two errors.
   * - Output back-pressure
     - 64-bit pending map and status-4 retries with zero data
     - A dropped demand line left its read unanswered.
   * - Tag reuse
     - only after the tag's line has left on ``cl_*``
     - Reuse after the return let a newer line overtake a diverted one.
   * - Slow-path entry
     - 512 data bits and the syndromes, not all 640 bits
     - The check lanes are never output.
   * - ``pr_*`` and ``sw_*``
     - one-cycle offers, repeated every second cycle until taken
     - ``pr_ready`` and ``sw_ready`` enter capture flops, so a held valid would transfer
       twice.
   * - Unit cells
     - solvers 2 x 7,800, output 3,600
     - two more elements per solver and the pending map
   * - Outline
     - 276.48 x 205.20 um instead of 216 x 160 um
     - Synthesis gave 1.9 times the estimated cell area (runs/, second placement).

Floorplan
---------

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The outline is an L, a bounding box of 276.48 x 205.20 um with its top-right quarter
(138.24 x 102.60 um) removed for the scheduler (runs/, second placement). The notch runs from
the inner corner at (138.24, 102.60) um to the top-right corner and holds no rows, cells,
routing or power straps. Data flows from south to north.

.. list-table::
   :header-rows: 1
   :widths: 22 22 14 20 22

   * - Macro (two of each)
     - Size from the LEF (um)
     - Area (um2)
     - With 3 um halo (um)
     - Halo area (um2)
   * - fakeram7_256x32
     - 8.36 x 42.0
     - 351.1
     - 14.36 x 48.0
     - 338.2
   * - fakeram7_128x64
     - 16.72 x 21.6
     - 361.2
     - 22.72 x 27.6
     - 265.9
   * - fakeram7_64x256
     - 33.25 x 46.8
     - 1,556.1
     - 39.25 x 52.8
     - 516.3
   * - fakeram7_64x28
     - 14.63 x 6.0
     - 87.8
     - 20.63 x 12.0
     - 159.8

Before the freeze the bounding box was derived from the cell area measured after the scan swap.
It kept an aspect of 1.35, with the width rounded to 2.16 um, and raised the height from
99.36 um in steps of 2.16 um until the cells took at most 48% of the free core. Since the
freeze the floorplan stage uses the frozen box and stops when the cells exceed 48% of its free
core. The core is inset 1.08 um from every edge, the notch edges included. For a box of W x H um
the areas in um2 are:

::

  core = (W - 2.16)(H/2 - 2.16) + (W/2 - 2.16)(H/2)
  free = core - 4,712 - 2,560

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Step
     - Plan estimate
     - Current RTL
   * - bounding box (um)
     - 216 x 160
     - 276.48 x 205.20
   * - cells after scan (um2)
     - 8,700
     - 16,385
   * - cells at 48% (um2)
     - 18,125
     - 34,135
   * - macros, eight (um2)
     - 4,712
     - 4,712
   * - halos (um2)
     - 2,560
     - 2,560
   * - sum (um2)
     - 25,397
     - 41,407
   * - L, bounding box less the notch (um2)
     - 25,920
     - 42,550
   * - core inside the 1.08 um inset (um2)
     - 25,113
     - 41,515
   * - free core after macros and halos (um2)
     - 17,840
     - 34,242
   * - cells in the free core
     - 48.8%
     - 47.9%

The current column is the floorplan of runs/, second placement. The synthesized cell area is
1.9 times the estimate. Because the macros and halos stay as they were, the box grew less, by
about 28% on each side. The next smaller step, 274.32 x 203.04 um, leaves 33,474 um2 free, in
which the cells would take 48.9%. The outline follows the RTL, and the first synthesis had
280.80 x 207.36 um (runs/, first synthesis).

The macro pins also need about five hold buffers on each of their 830 inputs, about 240 um2 of
HB1xp67 (an estimate from the abstract model). They are added after placement and raise
utilization by about 0.7 points on the current outline. The outline is frozen with the RTL (see
RTL freeze).

Macro placement
~~~~~~~~~~~~~~~

The macro pins all sit on the left edge of their LEF, on M4. The lower-left corners below are
those of the floorplan in runs/, second placement.

.. list-table::
   :header-rows: 1
   :widths: 18 36 26 10 10

   * - Macros
     - Place
     - Lower-left corners (um)
     - Orientation
     - Pins face
   * - scrub address, then scrub data
     - stacked on the west edge from 0.15 of the box height above the core edge, between
       the syndrome band and the output
     - x = 4.104, y = 31.872, 43.872, 55.872 and 108.672
     - MY
     - east
   * - error counters
     - stacked against the notch's west edge from just above the inner corner
     - x = 117.450, y = 104.496 and 132.096
     - R0
     - west
   * - mark tables
     - side by side just below the notch's south edge, next to the inner corner, their halos
       abutting
     - x = 142.236 and 156.600, y = 56.496
     - R0, MY
     - west, east

::

  y=205.20 +------------------------------+
           |          cl_* pins           |
           | scrub    output, FIFO        |
           | data     solvers,            |       notch
           |          slow path           |       (scheduler)
           |                    counters  |
  y=102.60 | scrub    erasure,            +---mh_*---------------------+
           | data     datapath            | marks  marks               |
           | scrub                        |                            |
           | address                      |                            |
           | syndrome cw0 (bits 319:0)    | syndrome cw1 (639:320)     |
  y=0      +------------------------------+----------------------------+
             rr_data[319:0]        pr_*, sw_*        rr_data[639:320]
           x=0                     x=138.24                     x=276.48

The solvers sit north of the centre of the west half, between the erasure logic and the
output. The syndrome band is about 25 um high along the whole south edge. The west edge
carries ``rg_*``, the clocks, the resets and the scan ports.

The first mark table faces west, towards the hint pins and the datapath at the inner corner, and
the second faces east, towards its own subchannel's logic. With both facing west, the second
table's inputs needed a channel between the tables for their hold buffers, and the tree then put
the gated clocks' root buffers there as well. That channel gave the block's worst IR drop
(14.2 mV on VSS at 1.25 times the workload's power, runs/, fifth route), so the tables now abut
and no cell stands between them.

The scrub SRAMs stand 3 um from the west edge, so a pin in their shadow (28.87 to 158.47 um) has
no row beside it, and its buffer stands beyond the macro. An output's view then counts that wire
twice, once as the pin's load and once in the block's own delay. The floorplan stage therefore
finds the edge's clear spans from the macros and their halos and places the pins there. Scan
chains 0 to 7 go below the SRAMs. The register port with ``reg_clk`` and ``reg_rst_n``, and chains
8 to 15, go above them, and the placer puts the register port's registers beside those pins. A channel of rows between the
SRAMs and the edge would also give the pins their buffers, but it takes free area from a frozen
outline to serve interfaces that have 4 ns. ``core_clk``, ``core_rst_n`` and ``scan_en`` stay at
mid height. They are inputs, so the wire from the pin is part of the block's timing and of its
view alike.

Pins per edge and layer
~~~~~~~~~~~~~~~~~~~~~~~

The port list gives 1,905 pins. The order and spans are in *Isernia-ECC integration notes*.
The spacings follow from the current outline (runs/, second placement).

.. list-table::
   :header-rows: 1
   :widths: 22 12 30 12 24

   * - Edge
     - Layer
     - Ports
     - Pins
     - Spacing
   * - south
     - M5
     - ``rr_*``
     - 648
     - 0.42 um, 8.8 tracks
   * - south
     - M7
     - ``pr_*``, ``sw_*``
     - 594
     - 0.28 um, 4.4 tracks
   * - north (west half)
     - M5
     - ``cl_*``
     - 524
     - 0.26 um, 5.3 tracks
   * - notch, horizontal edge
     - M5
     - ``mh_*``
     - 19
     - 0.40 um
   * - west
     - M6
     - ``rg_*``, ``scan_*``, clocks, resets
     - 120
     - 0.40 um or more, outside the scrub SRAMs' shadow but for the core clock group

The east edge and the notch's vertical edge carry no pins. Signals route on M1 to M7, and M8
and M9 carry power only.

Timing budget
-------------

At SS, 0.63 V and 100 C, a DFFHQNx1 has a clock-to-Q of about 90 ps and a setup of about
20 ps. With 27 ps of uncertainty and the 5% late derate, a path from one flop to the next has
about (889 - 27 - 20) / 1.05 = 800 ps from the launching edge, clock-to-Q included. Common
clock path pessimism is removed, and only the separate branches of the tree add derate. The
estimates below are for RVT cells before wires. A GF multiply is about 380 ps.

.. list-table::
   :header-rows: 1
   :widths: 14 44 14 14 14

   * - Path
     - Critical work
     - Estimate (ps)
     - Left for wires (ps)
     - Placed slack (ps)
   * - R0 to R1
     - XOR tree of up to 80 inputs (7 levels) after an input fan-out of about 32, or the
       128-entry context read
     - 400
     - 400
     - not reported
   * - R1 to R2
     - sum of four partials across half the block, 64-bit zero flags
     - 300
     - 500
     - +381.3
   * - R2 to R3
     - multiply, 5-input add and 32-bit zero flags of T4 to T7
     - 670
     - 130
     - +47.9
   * - R3 to R4
     - route from the flags, select fan-out to about 650 loads, lane correction
     - 450
     - 350
     - +27.7
   * - R4 to R5
     - output select, credit check and its enable fan-out, then about 60 um north
     - 350
     - 450
     - not reported
   * - RiBM iteration
     - multiply, add and select, with discrepancy and gamma each driving about 127 loads
       through a buffer stage of their own
     - 680
     - 120
     - +90.5

Placed slack is the worst setup slack into the rank's registers after detailed placement of
the current RTL, at SS with 5% OCV, ideal clocks and the placement estimate of the wires
(runs/, rank timing). Clock tree and routed parasitics are not yet included. The worst path of
the block ends in the slow-path buffer at +6.2 ps, behind a write enable that fans out to all
512 data bits of an entry (runs/, second placement).

The RiBM iteration and R3 are the first candidates for LVT and SLVT, within the limit of 28%
SLVT cells. Synthesis gave 36.7% SLVT, and detailed placement swaps the SLVT cells with the
most slack to LVT until 27.0% remain (runs/, second placement). SRAM reads take 218 ps at the
typical corner, 240 ps after the 10% derate, which leaves their paths to the context and the
drain registers about 550 ps.

Port budgets count from the mean clock arrival at the port registers. Sign-off holds those
registers within 5% of the period (44 ps) of that mean, and the tree aims at 30 ps at both
corners for margin.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Port
     - Budget
     - Left inside the block
   * - ``rr_*`` in
     - 360 ps
     - 459 ps, pin to capture flop
   * - ``mh_*`` in
     - 400 ps
     - 421 ps
   * - ``cl_credit`` in
     - 440 ps
     - 383 ps
   * - ``pr_ready``, ``sw_ready`` in
     - 400 ps
     - 421 ps
   * - ``cl_*`` out
     - 440 ps
     - 402 ps, clock-to-Q and output buffer
   * - ``pr_*``, ``sw_*`` out
     - 400 ps
     - 440 ps
   * - ``rg_*`` in and out
     - 4 ns of 10 ns
     - about 5.7 ns
   * - every port in ``shift``
     - 4 ns of 10 ns
     - about 5.7 ns
   * - ``core_rst_n``, ``reg_rst_n``
     - maximum delay 889 ps
     - to the first synchronizer flop

Every port is driven by BUFx2_ASAP7_75t_R and loads 5 fF. Every input goes straight into a
capture flop and every output comes straight from a flop. An input's minimum delay is 0 ps,
so its path to the capture flop must be longer than the flop's offset from the mean arrival
plus its hold time and 8 ps. Hold is checked at SS and at FF.

Power grid and IR drop
----------------------

The limit is 3% per rail at 1.25 times the peak-workload power. Static drop scales with
current, so the check at the workload's own power uses 3% / 1.25 = 2.4%. Each SRAM counts
3 mW at peak access (an estimate from the abstract model). Its Liberty gives 2.69 pJ a cycle,
which is 3.03 mW at 1.125 GHz with its clock running every cycle. An SRAM whose clock is gated
in the workload therefore gets the shortfall added with ``[power] macro_mw``.

Bumps lie on a 50 um lattice at (25 + 50i, 25 + 50j) um from the lower-left corner, VDD where
i + j is even and VSS where it is odd. A bump whose centre lies over the notch is absent, which
leaves nine of each rail over the current L. The sources are the block's M9 straps under each
16 um pad, and a pad that straddles the notch edge feeds only the straps on the block's side.
On the current outline no pad straddles the notch edge, and the two pads at x = 275 um overhang
the east edge. M1 and M2 carry the rails, M5 to M7 carry straps between the signal tracks, and
M8 and M9 carry power only.

The M8 and M9 pitch and widths, and any straps added where bumps are far, are set by a
grid-only IR run at the estimated power before the outline freezes. They are not thinned to
relieve routing. The chosen grid has M8 straps 1.6 um wide on a 5.2 um pitch and M9 straps
4.0 um wide on a 10 um pitch, with a VDD strap centred under each bump column, and the 64x28
macros get their own M5 to M7 straps (runs/, grid-only IR).

On the current outline the run assumed 4 W/mm2 over the L, which is 170.2 mW over 42,550 um2
with 25.2 mW in the SRAMs, or about 27 mA a bump at 0.7 V. The drop was 1.38% on VDD and 1.63%
on VSS against 2.4% (runs/, grid-only IR). The inner corner lies 26 um from a VDD bump and
31 um from a VSS bump. The points furthest from a bump of their rail are the north-west corner
for VDD (81 um from (75, 175)) and the south-west corner for VSS (79 um from (25, 75) and
(75, 25)). Signoff's IR check on the routed grid at the workload's power has not been run.

Scan chain lengths
------------------

There are 91 flops on reg_clk (the captured request, address and data, the handshake state,
the read data and acknowledge, and three synchronizers), and they form chain 15. The other
17,229 flops run on core_clk, the 13 local reset registers included. After the clock tree the
flow restitches them by clock leaf into 15 chains of 1,148 or 1,149 flops, each ending on a
register that a reset sets (runs/, scan chains by clock leaf). A full load takes 1,149 shift
cycles, 11.49 us at 10 ns.

Verification
------------

The reference model and its tests come before the RTL. The self-checking testbench encodes
its lines, injects device failures and symbol errors, plays the scheduler and the mesh
stop, and checks data, tag and status of every line against *Isernia-ECC ports and registers*. Its runs are
selected with ``+test=``.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Run
     - Content
     - Prints
   * - workload
     - Peak workload, back-to-back demand returns to a rank with a marked device, random
       data, every sixteenth line with one extra symbol error, scrub writes draining.
       Patrol returns are finished before the measured window.
     - ``FIGURE lines_per_kcycle N``, lines on ``cl_*`` in cycles 1,000 to 9,000 after the
       first return, per 1,000 cycles (at least 1,000)
   * - clean
     - clean lines without contention
     - ``FIGURE clean_latency_cycles N`` (at most 6)
   * - failed_device
     - unmarked failed device, back to back
     - ``FIGURE iterative_cycles_per_line N`` (8 + ceil(40 / CHIEN_POSITIONS))
   * - random16
     - as workload, with the extra error on a random one line in sixteen
     - ``FIGURE retry_permille N`` (below 10)
   * - marked_errors
     - marked device plus one and two further errors, both codewords
     -
   * - credits
     - zero credits, full FIFO, pending retries, earliest tag reuse, then after a core reset
       three corrected lines under clean returns at every edge (the 256-cycle wait) and a
       credit hold under returns at every edge (pending tags round robin within their bound)
     -
   * - patrol
     - patrol classes, slot reuse, stale returns, drains under back-pressure, then after a core
       reset the request order at PATROL_INTERVAL 0 and the drain order with ``sw_ready`` on 2%
       of edges and one uncorrectable line
     -
   * - learning
     - thresholds, repeated single errors, marks in several regions, a hint at every edge on
       one subchannel across a learned mark write, then class-2 lines that finish during the
       init sweep, which count nothing and learn no mark
     -
   * - patrol_log_first
     - PATROL_LOG after several uncorrectable patrol lines, STATUS clears
       through the register port, a line and a clear at one edge, and a core reset
     -
   * - registers
     - every register, the tables and counters, unmapped addresses
     -
   * - resets
     - each reset alone in mid-traffic, transfers at the first accepting edge
     -
   * - contexts
     - every demand tag and every patrol slot with a marked context on each subchannel
     -

Every run that sends clean lines also prints ``clean_latency_cycles``, the largest count from
the edge that samples ``rr_valid`` to the edge that samples ``cl_valid`` for a clean line
without contention.

RTL freeze
----------

The RTL was frozen at commit 6ddf0f9 after the first full pass (runs/, second route). Two changes
followed, each with its reason. Commit 6b52c7b gives the core reset one register for each unit,
because the single synchronized reset missed setup at SS on the tag context's resets (runs/,
reset distribution, and design review finding R1). Commit a9c5e5e declares the tag context's
resolved tag and entry inside their subchannel block, because synthesis named the flops of the
unpacked array after the wrong RTL bits and sign-off's rtl check found 776 registers different
(runs/, gate simulation and RTL mismatch). Commit 86455a5 makes the RTL hold the registers that
synthesis keeps, because the rtl check still found 621 registers different, all through RTL
registers that synthesis had removed, merged, recoded or turned into memories (runs/, RTL
correspondence, and design review finding R2). The erasure constants keep one register for
each distinct column of the table, the patrol return stores only its failed bit, the scrub
drain state keeps its binary encoding, one search flag captures every Chien lane, and the small
queue and state arrays are packed. The RTL is now frozen at 86455a5, and the bench covers its
lines and branches above the 90% that CI checks. The frozen outline is the 276.48 x 205.20 um bounding box less the
138.24 x 102.60 um notch (see Outline and utilization). Sign-off's placement figure
``die_area_um2`` counts the bounding box, 56,734 um2, and the L itself covers 42,550 um2. The
outline joins the specification's limits with this figure.

After the freeze an RTL change needs a reason from a report, a review finding or a failing test,
and its record goes in runs/.

Release 1.3 changes two things in ``isernia_registers`` of 86455a5, the enable of the
PATROL_LOG clock gate and the ID constant, so that the log keeps the first uncorrectable
patrol line (see `Patrol and scrub`_ and design review finding R3). Release 1.4 holds that
change and mends four defects found at the ports (design review findings R5 to R8). Learning
waits for both init sweeps, the scrub queue requests and drains its slots round robin, a
finished result waits at most 256 cycles for R4, and a pending tag at most 16 cycles with a
credit after the last. These add about 40 registers in four units, so release 1.4 is a new
run of the whole flow, not an ECO. With release 1.3's synthesis settings its cells took 49.2% of
the frozen box's free area, and the sizing rule of the time grew the outline one step (runs/,
eighth build). Release 1.4 therefore keeps release 1.3's way of loading R4 with a finished
result, in which the slow path gives zero data unless the result is taken and R4 ORs it in, and
synthesis may use XOR2xp5 and XNOR2xp5, which are 18% smaller than the x2 cells, in place of the
platform's exclusion of every xp cell. Its cells then take 46.6% (runs/, ninth build).
