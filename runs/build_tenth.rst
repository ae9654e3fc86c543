Tenth build: release 1.4 with the clock tree mends
===================================================

The tenth build lays out release 1.4's RTL (commit d637eef, unchanged) from an empty build folder
with the flow of commit 61cf560, whose tree stage mends the clock pins that failed sign-off's
clocks check on the ninth build (runs/build_ninth.rst). Every stage ran at the thread counts
pinned in flow/flow.mk. Synthesis, the floorplan and placement gave the ninth build's results
again (global placement -44.34 ps, detailed placement -0.45 ps, 20,735 um2 after detailed
placement).

Cause
-----

On the ninth build, sign-off's clocks check failed at TT on 13 register clock pins over 60 ps:

- ``slow_return_data[275]`` (108.9 ps) and ``r3_half[64]`` (82.1 ps): the tree builder hung each
  on a branch net, which also drives leaf buffers, at that net's far end.
- ``learning/buffer[10]`` to ``[20]`` (72.2 to 78.6 ps): the tree of the learning buffer's clock
  gate has two leaves, and the tree builder left the buffer of the leaf that drives these eleven
  registers about 40 um from them.

The tree stage moved a register only when it lay more than 50 um from its leaf's driver, and it
found a register's tree by the leaf nets' names, which covers neither case.

Fix
---

flow/cts.tcl, right after ``clock_tree_synthesis``:

1. Each net of the trees is sorted by its sinks: tree buffers (a buffer or inverter whose output
   is connected), dummy loads (output open) and clock pins. A leaf net has clock pins and no tree
   buffer; a branch net has tree buffers. A tree is named by its root net, reached by the walk up
   through buffers and inverters.
2. A register on a branch net moves to the nearest leaf of its tree, if that leaf lies within
   50 um. Clock gates stay, since the tree builder hangs them on its delay nets on purpose and the
   gated branches are balanced afterwards.
3. A leaf buffer more than 20 um from its clock pins' centre moves there, with its dummy loads.
   The detailed placement after the repairs legalizes it.
4. A register more than 50 um from its leaf's driver moves to the nearest leaf of its tree, as
   before, and the leaf buffers are centred again.

On this build the stage printed::

    datapath/data_codeword\[0\].r3_half\[64\]$_DFF_P_ moved from clknet_2_2__leaf_datapath\/data_codeword\[0\].r3_gate.gated_clock (branch net) to clknet_leaf_0_datapath\/data_codeword\[0\].r3_gate.gated_clock (9.4 um)
    slow_path/slow_return_data\[275\]$_DFF_P_ moved from clknet_2_0_0_slow_path\/patrol_clock (branch net) to clknet_leaf_1_slow_path\/patrol_clock (4.8 um)
    2 registers moved off branch nets
    clkbuf_1_1__f_learning\/buffer_clock of clknet_1_1__leaf_learning\/buffer_clock (11 clock pins) moved 47.2 um to their centre (173.3, 71.3)
    clkbuf_1_0__f_learning\/buffer_clock of clknet_1_0__leaf_learning\/buffer_clock (10 clock pins) moved 52.9 um to their centre (93.2, 134.4)
    ...
    9 leaf buffers moved to their clock pins
    15 registers moved to a nearer leaf
    2 leaf buffers moved to their clock pins
    Clock pins over 30 um from their driver: 48 of 17539

The other leaf buffers that moved drive the small trees of ``learning/working_clock``,
``reg_port.copy_clock`` and three slow-path entry gates. The 48 pins still over 30 um are clock
gates and registers of wide leaves; the farthest register lies 47.7 um from its driver.

A first version also moved clock gates off branch nets (26 of them, most off the tree builder's
delay nets). It was stopped at the tree stage and not routed, so that the gated branches keep the
tree builder's balance.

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
     - 4 min 34 s
   * - scan swap, floorplan, grid
     - 2.0 GB
     - 2 min 6 s
   * - global placement, scan stitch, detailed placement
     - 1.9 GB
     - 7 min 56 s
   * - clock tree
     - 3.0 GB
     - 9 min 56 s
   * - global route
     - 5.8 GB
     - 30 min 54 s
   * - detailed route
     - 46.8 GB
     - 1 h 26 min 56 s
   * - slew ECO (found no net, copied its input)
     - 4.6 GB
     - 5 min 36 s
   * - footprint ECO
     - 5.5 GB
     - 46 min 8 s
   * - clock ECO (below)
     - 3.5 GB
     - 5 min 19 s
   * - final, GDS
     - 4.2 GB
     - 4 min 33 s

Global route had no overflow. The detailed router reached 0 violations in 7 iterations (27,932
after the first, then 3,373, 1,995, 66, 12, 6, 0). The footprint ECO took four times as long as
on the ninth build (12 minutes). Each of its trials times the block at both settings of scan_en,
and it tried more swaps here (13 hold-buffer candidates, 3 of them on the shared bar), but where
the time went was not traced.

.. list-table::
   :header-rows: 1

   * - At the stage
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - tree, after repair
     - -2.08 ps
     - +12.85 ps
     - -4.99 ps
   * - global route, after repair
     - +10.06 ps
     - +38.69 ps
     - +16.71 ps
   * - detailed route
     - -11.51 ps
     - +24.99 ps
     - -11.38 ps
   * - footprint ECO (22 setup swaps, 2 hold swaps, 3 hold buffers slowed)
     - +4.96 ps
     - +34.36 ps
     - +5.13 ps
   * - final, after the clock ECO
     - +4.96 ps
     - +34.36 ps
     - +5.13 ps

Hold in this table is the functional mode's, with scan_en at 0. With scan_en free, as the ECO
stages judge it, hold at FF after the footprint ECO was -2.56 ps, on scan_en to the SE pins of
``data_codeword[0].r2_half`` registers, a path that sign-off holds constant in both modes.

Port registers and the clock ECO
--------------------------------

``signoff run signoff/isernia_ecc.toml --only clocks`` on the footprint ECO's database
(commit 5732e55, before the clock ECO) passed the slew at TT, 54.7 ps at most
(``tag_context/merge_index[5]``), against 60. It failed one item::

    fail port_skew/func/SS/core_clk: 0.05061 ns (at most 0.04445), datapath/data_codeword[0].r2_half[14]$_DFF_P_/CLK at 0.4652, mean 0.4146; 1 of 1808 port registers over

``r2_half[14]`` is the first register of a scan chain, so ``scan_in[8]`` makes it a port register.
Its leaf is the one of the ``r2_gate`` tree whose buffer the tree stage delayed by ``clkleaf_98``
(a BUFx2 of the slowest voltage), because on the placement's wire estimate that leaf was early.
After routing, the branch net ahead of it carries 52 fF to 12 loads and reaches ``clkleaf_98``
with 81 ps of slew at SS, and the leaf arrived 50.6 ps after the mean. The own target report read
the same 50.6 ps.

The clock ECO stage (flow/eco_clock.tcl) tries the balance buffers on such a register's clock path
at the next faster voltage, same footprint and wires, and keeps a swap only if the latest port
register gets earlier and slack stays met::

    Before: latest port register datapath/data_codeword[0].r2_half[14]$_DFF_P_ +50.6 ps, earliest hint_tag[3]$_DFF_P_ -26.2 ps, setup at SS 4.96 ps, hold at FF -2.56 ps
    clkleaf_98: BUFx2_ASAP7_75t_R swapped to BUFx2_ASAP7_75t_L, latest port register +35.7 ps
    clkleaf_98: BUFx2_ASAP7_75t_L swapped to BUFx2_ASAP7_75t_SL, latest port register +27.3 ps
    After 2 swaps: latest port register datapath/data_codeword[0].r2_half[14]$_DFF_P_ +27.3 ps, earliest hint_tag[3]$_DFF_P_ -26.2 ps, setup at SS 4.96 ps, hold at FF 5.03 ps

Hold at FF with scan_en free rose from -2.56 to +5.03 ps, since the registers behind
``clkleaf_98`` are now clocked earlier. A first version went on to swap ``clkbal_2``, ahead of
the whole ``r2_gate`` branch, once the register was already within 30 ps. It was stopped before
the final stage, and the stage now stops at 30 ps.

.. image:: route_tenth.png

Sign-off
--------

``signoff run signoff/isernia_ecc.toml --release -j 10`` at commit c9d9d5c, on this build with
its views committed, ended SIGNOFF PASS: 30 passed; not applicable: frozen, antenna, levels,
faults. It took 2,623 s. The record check passed against runs/signoff.csv (the ninth build's
figures), which was not renewed; ``--release`` and ``--record`` cannot run together.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup at SS
     - +4.96 ps (shift +333.1 ps)
   * - hold
     - SS +34.4 ps, TT +20.7 ps, FF +5.13 ps, both modes
   * - clock slew at TT
     - 54.7 ps at most (ninth build: 108.9 ps)
   * - port registers
     - within 30.6 ps of the mean (``port_skew_ns``)
   * - core_clk mean insertion
     - 414.6 ps at SS, 321.9 ps at TT, 274.4 ps at FF
   * - power at TT on the workload
     - 70.1 mW
   * - IR drop
     - 1.15% (8.04 mV)
   * - wire
     - 1,015,865 um, 0 router violations
   * - synthesized cells
     - 112,613; 123,195 placed
   * - outline
     - 56,734 um2 (the frozen box)

Own checks
----------

Run one by one on this build: scan shift on the final database (16 chains, PASS), four-state on
the final netlist (PASS), the own power and IR check (83.47 mW at TT with the SRAMs at 3 mW each;
at 1.25 times that VDD drops 8.98 mV, 1.28%, and VSS 11.50 mV, 1.64%, PASS), and the target
report, which fails: SLVT 27.1% of 123,195 cells and utilization 50.9% pass, and the core_clk
port registers lie within +27.3 ps of the mean at SS but reach +30.6 ps at FF, against the flow's
own aim of 30 ps (sign-off allows 44.5). tests/views fails on 2 of 82 arcs at SS, both on
``sw_data[264]`` (fall +3.22 ps, rise +3.84 ps against 3.0), and passes at FF. The own gate bench
on the final netlist was not run on this build; sign-off's gatesim passed 24 of 24.
