Isernia-ECC ports and registers
===============================

This is what ``isernia_ecc`` shows at its ports and registers, and what the testbench checks.
All ports run on core_clk except ``rg_*``, which run on reg_clk. Every input port enters a
capture flop and every output port comes from a flop. Edge n is a rising edge of the port's
own clock, and a signal at edge n is its value sampled there. The code, the line format and
the decode classes are given in *Isernia-ECC specification*. This document describes
release 1.3. Release 1.2 differs in ID and in the rule by which PATROL_LOG is written (see
`Registers`_).

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Parameter
     - Default
     - Meaning
   * - CHIEN_POSITIONS
     - 10
     - Chien search positions per cycle, 10 to 40. The slow path takes one line every
       8 + ceil(40 / CHIEN_POSITIONS) cycles.
   * - MESH_CREDITS
     - 8
     - line buffers of the mesh stop, the reset value of the credit counter

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Port
     - Dir
     - Meaning
   * - ``core_clk``
     - in
     - core clock, 889 ps
   * - ``reg_clk``
     - in
     - register port clock, 10 ns, asynchronous to core_clk
   * - ``core_rst_n``
     - in
     - core reset, asynchronous, active low, also the reset of the scheduler and the mesh stop
   * - ``reg_rst_n``
     - in
     - register port reset, asynchronous, active low

Read return
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 60

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``rr_valid``
     - in
     - 1
     - a return at this edge
   * - ``rr_tag``
     - in
     - 7
     - 0 to 63 for a demand read, 64 + slot for a patrol read
   * - ``rr_data``
     - in
     - 640
     - the line, bit 40b + q is lane q of beat b

A return transfers at every edge at which ``rr_valid`` is 1. There is no back-pressure, and
one return can arrive every cycle. A demand return leaves on ``cl_*`` exactly once, with one
of the statuses below, unless a core reset drops it. A patrol return whose slot is not waiting
for a return is dropped and has no effect at all.

Mark hints
----------

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 58

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``mh_valid``
     - in
     - 1
     - a hint at this edge
   * - ``mh_tag``
     - in
     - 7
     - the tag that the read will return with
   * - ``mh_sub``
     - in
     - 1
     - subchannel, which selects the mark table
   * - ``mh_rank``
     - in
     - 2
     - rank
   * - ``mh_bank``
     - in
     - 5
     - bank
   * - ``mh_row_region``
     - in
     - 3
     - region of the row. Bit 2 selects the mark word and bits 1:0 the byte.

A hint looks up the mark of its region and stores the tag's context (mark, device,
subchannel, rank, bank and region). The context is live from that lookup until the return of
the tag reads it at R1, which consumes it. A later hint for the same tag replaces a live
context. A hint sampled at edge e serves a return of its tag sampled at edge e+8 or later.
For a return sampled sooner, the order is free, and the return decodes with either its old or
its new context. A return without a live context decodes without a mark and is not counted by
learning.

Each subchannel's hints wait in a queue of two entries for their lookup on the mark table. The
lookup at the head of the queue takes the table's port at every edge, except in the one cycle in
which a learned mark is merged into its word. A learned mark write or a MARK0 or MARK1 access
starts only at an edge at which its subchannel's queue is empty. The queue therefore cannot
overflow at any hint rate. A mark write starts from an empty queue and its merge lasts one cycle,
so the queue holds at most two hints, and a hint leaves it at every edge at which it holds two.

The hint rate matters to the other users of the port. With a hint at every edge on one
subchannel the queue never empties, and learned mark writes and table register accesses on that
subchannel wait until the hints pause. Because the register port carries one access at a time,
a waiting table access also holds every other register access. The scheduler therefore keeps
the hints of one subchannel at least two edges apart (see `What the block assumes`_), which
leaves the port free at every other edge.

Corrected lines
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 60

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``cl_valid``
     - out
     - 1
     - a one-cycle pulse for each line, which uses one credit
   * - ``cl_tag``
     - out
     - 7
     - the demand tag (bit 6 is always 0)
   * - ``cl_status``
     - out
     - 3
     - the line's class, 0 to 4
   * - ``cl_data``
     - out
     - 512
     - bit 32b + q is data lane q of beat b
   * - ``cl_credit``
     - in
     - 1
     - a one-cycle pulse for each credit returned

``cl_tag``, ``cl_status`` and ``cl_data`` are defined only with ``cl_valid``. As received means
that ``cl_data`` bit 32b + q equals ``rr_data`` bit 40b + q.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Status
     - Class
     - ``cl_data``
   * - 0
     - clean
     - as received
   * - 1
     - erased
     - as received, with the lanes of the marked device corrected
   * - 2
     - corrected
     - every data symbol corrected
   * - 3
     - uncorrectable
     - as received
   * - 4
     - retry
     - as received when the slow path was full at R4, all zero for a retry from the pending
       map. The requester ignores it and reads the line again.

Output rules
~~~~~~~~~~~~

One line at most enters R4 for the output in each cycle. A full-rate demand line takes R4,
and a finished slow-path demand result takes it in a cycle without one. Results take R4 in
the order they finished. A result that has waited 256 cycles takes R4 in that 256th cycle even
from a full-rate demand line, and that line gives way. Its data is discarded and its tag's bit
is set in the 64-bit pending map.

The line in R4 is offered to the output register. It goes straight in when the FIFO is empty
and a credit is available. Otherwise it joins the tail of the FIFO. Whenever the FIFO holds a
line and a credit is available, its head leaves. The FIFO holds 4 lines, and a line finds it
full when it holds 4 and its head does not leave in that cycle. A demand line that finds it
full is not lost. Its data is discarded, its tag's bit is set in the pending map, and the tag
leaves later as a retry line.

A pending tag is offered as a retry line, in the same way as a line in R4, in a cycle in which
R4 holds no line. Pending tags leave in round-robin order. The next one is the lowest pending
tag above the tag that left last, or the lowest pending tag when none is above it. While the
map is not empty, a pending tag also leaves at the latest in the 16th cycle with a credit
available after the last one left, or after the map filled, even when R4 holds a line. In that
cycle the tag goes to the output register ahead of the FIFO's head and R4's line joins the
FIFO. With the FIFO full, the tag joins the FIFO instead, and R4's line is discarded and its
tag's bit set in the map.

These rules bound every wait while a line arrives at every edge. With credits available, a
finished result takes R4 within 256 cycles of the result ahead of it, and a pending tag leaves
within 64 x 16 + 4 = 1,028 cycles with a credit available.

A clean demand line sampled on ``rr_*`` at edge n is sampled on ``cl_*`` at edge n+6 when the
FIFO is empty and a credit is available.

Credits
~~~~~~~

The credit counter starts at MESH_CREDITS after a core reset. Each ``cl_valid`` pulse takes a
credit and each ``cl_credit`` pulse returns one. A credit sampled at edge n can pay for a line
that the mesh stop samples at edge n+2. A credit that would raise the counter above
MESH_CREDITS is ignored and sets STATUS.extra_credit. When the mesh stop returns each credit
within 6 edges of its line, the block can send one line every cycle.

Patrol reads and scrub writes
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 60

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``pr_valid``
     - out
     - 1
     - offer of a patrol read
   * - ``pr_tag``
     - out
     - 6
     - the slot. The return carries tag 64 + slot.
   * - ``pr_sub``, ``pr_rank``, ``pr_bank``
     - out
     - 1, 2, 5
     - subchannel, rank and bank
   * - ``pr_row``, ``pr_col``
     - out
     - 18, 7
     - row and column
   * - ``pr_ready``
     - in
     - 1
     - the scheduler takes an offer at this edge
   * - ``sw_valid``
     - out
     - 1
     - offer of a scrub write
   * - ``sw_tag``
     - out
     - 6
     - the slot
   * - ``sw_sub``, ``sw_rank``, ``sw_bank``, ``sw_row``, ``sw_col``
     - out
     - 33
     - the slot's address, as it went out on ``pr_*``
   * - ``sw_data``
     - out
     - 512
     - the corrected line, in the format of ``cl_data``
   * - ``sw_ready``
     - in
     - 1
     - the scheduler takes an offer at this edge

A request transfers at an edge at which its ``valid`` and ``ready`` are both 1. The ready
inputs enter capture flops, so ``pr_valid`` and ``sw_valid`` are never 1 at two consecutive
edges. An offer that is not taken is made again with the same payload two edges later, until
it is taken. The payload is defined only with its ``valid``.

With ``patrol_enable`` set, a slot is allocated at most once every PATROL_INTERVAL cycles and
only while a slot is free. Allocation takes the lowest free slot and the next patrol address.
The address starts at zero after a core reset and advances with the column fastest (0 to
127), then bank, rank, subchannel and row, and wraps after row 2^18 - 1. Slots waiting to be
requested, new or repeated, are offered in round-robin slot order. The next one is the lowest
waiting slot above the slot last offered, or the lowest waiting slot when none is above it.
After a core reset the first offer goes to the lowest waiting slot. A waiting slot is therefore
offered before any other slot is offered twice. Clearing ``patrol_enable`` stops
allocation only. Outstanding slots still finish, repeat and drain.

Each patrol line's class decides its outcome. Class 0 or 1 frees the slot. Class 2 makes the
slot ready, and ready slots are offered on ``sw_*``, once each. The slot is
freed when its write is taken. Class 3 frees the slot without a write, counts the line in
UNCORRECTABLE_COUNT and sets STATUS.patrol_uncorrectable. The line is written to PATROL_LOG
only if that bit was 0, or is cleared in the same cycle (see `Registers`_). Class 4 offers the
same slot and address again on ``pr_*``. A patrol line never leaves on ``cl_*``.

Ready and uncorrectable slots are drained in round-robin slot order, with a pointer of their
own. The next drain reads the lowest such slot above the slot last drained, or the lowest such
slot when none is above it. A slot waiting for the drain is therefore drained before any other
slot is drained twice. An uncorrectable slot reaches STATUS and PATROL_LOG when the drain reads
its address, so of two uncorrectable slots the one drained first is logged first.

Register port
-------------

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 60

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``rg_req``
     - in
     - 1
     - request level
   * - ``rg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``rg_addr``
     - in
     - 16
     - byte address, bits 1:0 ignored
   * - ``rg_wdata``
     - in
     - 32
     - write data
   * - ``rg_ack``
     - out
     - 1
     - acknowledge level
   * - ``rg_rdata``
     - out
     - 32
     - read data, defined while ``rg_ack`` is 1 after a read

The port is a four-phase handshake. You raise ``rg_req`` with ``rg_write``, ``rg_addr`` and
``rg_wdata`` and hold them all until ``rg_ack`` rises. The block performs the access and
raises ``rg_ack``, with ``rg_rdata`` for a read. You then drop ``rg_req``, and the block drops
``rg_ack``. Raise the next request only after ``rg_ack`` is low. Every access is acknowledged
once, unmapped ones included. The latency is not fixed, because it includes two crossings and,
for the tables, a wait for a free port.

Scan ports
----------

``scan_en`` (in) is 0 in functional mode. Chain i runs from ``scan_in[i]`` (in) to
``scan_out[i]`` (out), with chains 0 to 14 on core_clk and chain 15 on reg_clk. In the RTL,
and in the netlist until scan insertion, ``scan_out`` is tied to 0. The top-level testbench drives
``scan_en`` and ``scan_in`` to 0 and does not check ``scan_out``, because gate simulation runs it
on the stitched netlist too, where ``scan_out`` carries the chains. The four-state test checks
``scan_out``: 0 in every checked cycle on the RTL and the synthesized netlist, and known on a
stitched one.

Registers
---------

``rg_addr`` is a byte address. An unmapped read returns 0 and an unmapped write is ignored,
and both are acknowledged. Bits that a register does not define read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 14 22 14 14 36

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ID
     - RO
     - 0x1EC0_0101
     - identification, 0x1EC0_0100 in release 1.2
   * - 0x0004
     - CONTROL
     - RW
     - 0x0000_0002
     - bit 0 patrol_enable, bit 1 learning_enable
   * - 0x0008
     - THRESHOLD
     - RW
     - 0x0000_0010
     - [5:0] counter threshold, 0 disables marking
   * - 0x000C
     - PATROL_INTERVAL
     - RW
     - 0x0000_0400
     - [15:0] core cycles between allocations, 0 acts as 1
   * - 0x0010
     - STATUS
     - RO, W1C
     - 0
     - bit 0 init_done (RO), bit 1 extra_credit (sticky, W1C), bit 2 patrol_uncorrectable
       (sticky, W1C, a clear re-arms PATROL_LOG)
   * - 0x0014
     - RETRY_COUNT
     - RO, write clears
     - 0
     - lines with status 4
   * - 0x0018
     - UNCORRECTABLE_COUNT
     - RO, write clears
     - 0
     - lines with status 3, demand and patrol
   * - 0x001C
     - CORRECTED_COUNT
     - RO, write clears
     - 0
     - lines with status 2, demand and patrol
   * - 0x0020
     - ERASED_COUNT
     - RO, write clears
     - 0
     - lines with status 1, demand and patrol
   * - 0x0024
     - PATROL_LOG
     - RO
     - 0
     - address of the first uncorrectable patrol line since a core reset or the last clear
       of STATUS.patrol_uncorrectable (release 1.2: of the last uncorrectable patrol line)
   * - 0x1000 to 0x13FC
     - MARK0
     - RW
     - 0
     - mark table of subchannel 0, word i at 0x1000 + 4i
   * - 0x1400 to 0x17FC
     - MARK1
     - RW
     - 0
     - mark table of subchannel 1
   * - 0x2000 to 0x23FC
     - COUNT0
     - RW
     - 0
     - counters of subchannel 0, word w bits 31:0 at 0x2000 + 8w and bits 63:32 at
       0x2004 + 8w
   * - 0x2400 to 0x27FC
     - COUNT1
     - RW
     - 0
     - counters of subchannel 1

The four line counters are 32 bits wide and saturate. A write of any value clears one, and
events in the cycle of the clear are kept. A demand line counts when it
leaves on ``cl_*``. A patrol line counts when it gets its class, in RETRY_COUNT for class 4 and
in the counter of its status for classes 1 to 3. Class 0 counts nowhere.

A sticky STATUS bit is cleared by writing 1 to it. An event in the same cycle wins over the
clear. init_done reads 1 once the init sweep after a core reset has ended.

From release 1.3 PATROL_LOG keeps the first uncorrectable patrol line. A line writes the log
only when STATUS.patrol_uncorrectable is 0 at that edge, or when a write of 1 clears the bit at
the same edge. Later lines are still counted in UNCORRECTABLE_COUNT and keep the bit set, but
leave the log as it is. A clear of the bit re-arms the log, which keeps its address and valid
bit until the next line is logged. Release 1.2 writes the log with every uncorrectable patrol
line, so it holds the last one. Read ID to tell the two rules apart.

To collect the logged addresses, read STATUS, and when patrol_uncorrectable is 1, read
PATROL_LOG and then write 1 to that bit. While the bit is 1 the log does not change. A line
that arrives after your PATROL_LOG read and before the clear is counted but not logged.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - PATROL_LOG bits
     - Field
   * - 31
     - valid, set by the first uncorrectable patrol line after a core reset
   * - 30
     - subchannel
   * - 29:28
     - rank
   * - 27:23
     - bank
   * - 22:5
     - row
   * - 4:0
     - column bits 6:2

A mark word has index i = {rank[1:0], bank[4:0], region[2]}. Its byte region[1:0] holds the
valid bit in bit 7, zero in bits 6:4 and the device in bits 3:0. A register write stores the
whole word as written. A lookup reads only bit 7 and bits 3:0. A valid mark whose device is 10
to 15 is treated as no mark.

A counter word has index w = {rank[1:0], bank[4:0]}, and device d counts in bits 6d+5 to 6d.
A write to either half is a read-merge-write that keeps the other half. Bits 63:60 are unused
and read 0 after the init sweep. Write them as 0, because after another value their content is
not defined and the testbench does not check it.

While the init sweep runs, accesses to MARK0, MARK1, COUNT0 and COUNT1 wait and are
performed after it.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - hint lookup and learned mark write on one mark table
     - The hint goes first and sees the word as it was. A read-merge-write that has already
       started keeps the port and the hint waits one cycle.
   * - hint lookup and register access on one mark table
     - The hint goes first. The register access waits for a free cycle.
   * - hints at every edge on one subchannel, and a learned mark or table register access
       there
     - The hints keep the port as long as they come at every edge. The mark write or the
       register access starts at the first edge at which the subchannel's hint queue is
       empty.
   * - learned mark and register write on one mark word
     - They never interleave. Requested in the same cycle, the mark goes first and the
       register's word remains.
   * - learned mark and lines already looked up
     - Those lines decode with the context they have. Only hints looked up after the write
       see the mark.
   * - learning counter update and COUNT register write
     - They never interleave. Requested in the same cycle, learning goes first. The
       register's 32 bits remain and the other half keeps the update.
   * - line counter event and its clear
     - The counter holds the events of that cycle after the clear.
   * - sticky STATUS event and its W1C
     - The bit stays set.
   * - uncorrectable patrol line and a W1C of STATUS.patrol_uncorrectable in one cycle
     - The event wins the bit, which stays set, and the line is written to PATROL_LOG.
   * - W1C of STATUS.patrol_uncorrectable from ``reg_clk`` and uncorrectable patrol lines
     - The clear takes effect at the core_clk edge at which the synchronized write is
       performed, before ``rg_ack`` rises. With the bit set, a line at an earlier edge is
       counted but not logged. The first line at that edge or later is logged.
   * - init sweep and hints or table registers
     - Hints resolve to no mark and table registers wait until their table's sweep ends.
       Learning counts nothing until both sweeps have ended, 256 cycles after the reset.
   * - several devices reach THRESHOLD in one update
     - Only the lowest is marked and has its counter written 0.
   * - scrub data write and drain read
     - The write goes first and the drain waits a cycle. They never address the same slot.
   * - allocation, request and drain on the address macros
     - Allocation first, then the read for ``pr_*``, then the read for ``sw_*``.
   * - slot freed by a return and allocation
     - A slot freed at edge n can be allocated from edge n+1.
   * - patrol return and a slot that is not waiting
     - The return is dropped.
   * - line and zero credits
     - The line waits in the FIFO. If the FIFO is full, the pending map takes the tag.
   * - finished result and full-rate demand lines at every edge
     - The result takes R4 after 256 cycles of waiting, and the demand line of that cycle
       leaves later as a retry.
   * - pending tags and lines at every edge
     - A pending tag leaves within 16 cycles with a credit after the last one, ahead of the
       line in R4, which joins the FIFO.
   * - two hints for one tag
     - The later one holds the context.
   * - return and its hint less than 8 edges apart
     - Free. Either context may be used.
   * - reuse of a demand tag
     - The scheduler sends the next hint for a tag only after the tag's line has left on
       ``cl_*``, at the earliest at the edge after the mesh stop sampled it.

Resets
------

Each reset is synchronized to its own clock. A change of ``core_rst_n`` takes effect at the
fourth core_clk edge after the pin changes, and a change of ``reg_rst_n`` at the third reg_clk
edge. Edge 1 is the first edge of the domain's clock at which the pin is sampled at its new
level. Hold each reset low for at least four cycles of its clock.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Ports
     - First edge that accepts a transfer after the reset ends
   * - ``rr_*``, ``mh_*``, ``cl_credit``, ``pr_ready``, ``sw_ready``
     - the fourth core_clk edge after ``core_rst_n`` rises
   * - ``rg_req``
     - the third reg_clk edge after ``reg_rst_n`` rises

A core reset alone takes effect at the fourth core_clk edge after ``core_rst_n`` falls.
``cl_valid``, ``pr_valid`` and ``sw_valid`` are 0 at every edge from the fifth until new
traffic. Lines in flight, contexts, slow-path entries, the FIFO, the pending map, the
scrub slots and the patrol address are dropped. The credit counter returns to MESH_CREDITS,
and the registers, line counters and PATROL_LOG return to their reset values, so the first
uncorrectable patrol line after the reset is logged. The init sweep
then clears the mark tables and counters. A stale patrol return after the reset is dropped,
and a stale credit sets STATUS.extra_credit. The register port keeps running. A register
access that overlaps a core reset is performed once, before the reset or after the core leaves
it, and acknowledged once. A write performed before the reset is then overwritten by the reset
values. ``rg_ack`` is 0 at every reg_clk edge from the fifth after ``core_rst_n`` falls to the
third after it rises. A core reset shorter than two reg_clk cycles may not reach the register
port, which then keeps its handshake as it was.

A register reset alone affects only the register port. From the third reg_clk edge after
``reg_rst_n`` falls, ``rg_req`` is ignored, and ``rg_ack`` is 0 at every edge from the fourth.
An access that the core has not yet performed is cancelled without an acknowledge, and one
already performed stays done. A write in flight may or may not take effect. Register contents
live on core_clk and are kept, and core traffic goes on. An access whose request is sampled at
the first accepting edge is performed once and acknowledged once.

What the block assumes
----------------------

The scheduler:

- sends one hint for every read, demand or patrol, with the tag of its return (64 + ``pr_tag``
  for a patrol read), sampled at least 8 edges before the return,
- keeps hints of one subchannel at least two edges apart, so that learned mark writes and
  table register accesses on that subchannel get the mark table's port (see `Mark hints`_),
- maps each row to its 3-bit region,
- reuses a demand tag only after its line has left on ``cl_*``, which it learns from the mesh
  stop,
- sends each patrol read it takes from ``pr_*`` to memory and returns it with tag 64 + slot,
- takes each scrub write from ``sw_*``, and drops one whose line had a demand write after the
  patrol read was sent, matched by ``sw_tag``,
- returns reads in any order, at most one per cycle,
- is reset by the same ``core_rst_n`` and has no read outstanding when the reset ends.

The mesh stop:

- has MESH_CREDITS line buffers and takes every line on ``cl_*``,
- returns one ``cl_credit`` pulse for each line it has passed on and never more, within 6 edges
  of the line to sustain one line per cycle,
- forwards every line with its status, status 4 included, and releases its tag to the
  scheduler when it sees ``cl_tag``,
- is reset by the same ``core_rst_n`` and is empty when the reset ends.

When a line arrives with status 4, the requester ignores its data and sends the read again
through the scheduler, which gives it a new hint.
