# Isernia-ECC

Isernia-ECC is the chipkill correction and patrol-scrub block of one DDR5 channel. It decodes every
640-bit read return as two RS(40,32) codewords over GF(2^8), corrects an unmarked failed x4 device, or a
marked device plus two more bad symbols, learns which device has failed from per-device error counters,
and scrubs memory in the background through a 64-line scrub queue. The block is one flat level in ASAP7
at a 1.125 GHz core clock, with eight fakeram7 SRAM macros, full scan in 16 chains, and an L-shaped
outline whose top-right quarter holds the channel's command scheduler.

![routed layout](runs/route_tenth.png)

Release 1.4 is signed off: `signoff run signoff/isernia_ecc.toml --release` at commit c9d9d5c
(tag v1.4 on the commit that records it) ended SIGNOFF PASS, with 30 checks passing; the only rows left on
signoff/pending belong to ECO 1's own configuration. Its database is the tenth build
(runs/build_tenth.rst) of RTL d637eef with the flow of c9d9d5c, and its views are the ones in
views/. The RTL holds release 1.3's PATROL_LOG rule, which keeps the first uncorrectable patrol
line (ID 0x1EC0_0101), and mends four defects found at the ports: learning now waits for both
init sweeps, the scrub queue requests and drains its slots round robin, a finished result waits
at most 256 cycles for R4, and a pending tag at most 16 cycles with a credit
(runs/port_defects.rst, design review R5 to R9). R4 takes a finished result by OR, as in release
1.3, and synthesis may use XOR2xp5 and XNOR2xp5, so the cells take 46.6% of the frozen outline's
free core (design review R10). The ninth build of the same RTL failed sign-off's clock slew at TT
on 13 register clock pins (runs/build_ninth.rst). The tree stage now moves registers off branch
nets and centres lone leaf buffers on their registers, and a clock ECO stage gives a late port
register's balance buffer a faster voltage; the tenth build reads 54.7 ps of clock slew at TT and
its port registers lie within 30.6 ps of the mean (44.5 allowed).

Release 1.2 (commit d4d29fa, tag v1.2), the seventh build of RTL 86455a5 (runs/build_seventh.rst),
was signed off the same way. Release 1.3, the ECO of the PATROL_LOG rule on release 1.2's
database, was never signed off and is superseded by release 1.4's RTL.

## Targets

Rows that name the release run at c9d9d5c give release 1.4's figures (tenth build, runs/build_tenth.rst). The other rows are still release 1.2's: a run named "make signoff at 86bda34" built release 1.2's database again beside ECO 1, whose figures are given where they differed. On release 1.4 the bench, gatesim, rtl, equiv and size checks passed in the same release run.

| target | limit | measured | run, commit |
|---|---|---|---|
| peak-workload throughput (every sixteenth line with an extra symbol error) | at least 1000 lines per 1000 cycles | 1000 | signoff bench (+test=workload), both configurations' runs, make signoff at 86bda34 |
| clean-line latency | at most 6 cycles | 6 | signoff bench (+test=clean), both configurations' runs, make signoff at 86bda34 |
| iterative path rate | at most 12 cycles a line (8 + ceil(40 / CHIEN_POSITIONS) at 10 positions) | 12 | signoff bench (+test=failed_device), both configurations' runs, make signoff at 86bda34 |
| retries of a random one-in-sixteen stream | under 1% of its extra-error lines | 0.6% | signoff bench (+test=random16), both configurations' runs, make signoff at 86bda34 |
| solver iteration | one cycle | asserted in the solver, checked by tests/solver | 86455a5 |
| setup at SS with OCV, routed and extracted, both modes | no negative slack | release 1.4: +4.96 ps at SS in func (shift +333.1 ps) | signoff slack, release run at c9d9d5c |
| hold at SS, TT and FF, routed and extracted, both modes | no negative slack | release 1.4: SS +34.4 ps, TT +20.7 ps, FF +5.13 ps in both modes | signoff slack, release run at c9d9d5c |
| registers on port paths | within 5% of the period (44 ps) of the mean arrival; the tree aims at 30 ps | release 1.4: within 30.6 ps of the mean (sign-off's port_skew_ns); own report: core_clk +27.3 ps at SS, +30.6 ps at FF (a miss of the 30 ps aim), reg_clk within 5.7 ps | signoff clocks, release run at c9d9d5c; own flow-targets, tenth build |
| clock slew at the registers | at most 60 ps at TT | release 1.4: 54.7 ps at TT on the slowest clock pin (ninth build: 108.9 ps, failed) | signoff clocks, release run at c9d9d5c |
| clock insertion delay | reported | release 1.4: core_clk 414.6 ps at SS, 321.9 ps at TT, 274.4 ps at FF; reg_clk 140.7, 104.7 and 86.2 ps | signoff clocks, release run at c9d9d5c |
| transition | at most 320 ps | no pin over at SS, TT or FF (worst 282.1 ps at SS, 238.5 ps at TT, 244.4 ps at FF); the slew ECO stage found no net | signoff electrical, release run at d4d29fa |
| hold buffers | as few as the tree allows | 10,174 (741.8 um2) in release 1.2's final database; the ECO adds none | instances named hold* in 6_final.v, make signoff at 86bda34 |
| SLVT share | at most 28% of cells | release 1.4: 27.1% (33,412 of 123,195) | own flow-targets, tenth build |
| utilization | 48% of the free area at the start | release 1.4: 46.6% of the frozen box's free core at the floorplan, 50.9% after the tree, repair and routing | own floorplan stage and flow-targets, tenth build |
| outline | `die_area_um2` at most 56,734 (the frozen 276.48 x 205.20 um box) | 56,734 | signoff goals, release run at c9d9d5c |
| routing | no violation, signals on M2 to M7, M8 and M9 power only | release 1.4: 0 violations after 7 iterations, 1,015,865 um of wire; signoff routing passes | signoff routing, release run at c9d9d5c; runs/build_tenth.rst |
| DRC and LVS | no class of error beyond a stock block's | drc and lvs pass | signoff drc, lvs, release run at c9d9d5c |
| static IR drop per rail at 1.25 times the peak workload's power | at most 3% | release 1.4: sign-off 1.15% (8.04 mV); own check (tests/power): VDD 8.98 mV 1.28%, VSS 11.50 mV 1.64% at 1.25 x 83.47 mW | signoff ir, release run at c9d9d5c; own make test-power-ir, tenth build |
| power at the peak workload | reported | release 1.4: sign-off 70.1 mW at TT (SRAMs 25.3 mW, clock 14.0 mW); own check at TT: 83.47 mW with the SRAMs at 3 mW each | signoff power, release run at c9d9d5c; own make test-power-ir, tenth build |
| cells | the corrected planned size, 98,888 logic cells from the first synthesis at 10 Chien positions (the specification's limit is 98,000) | 98,980 cells in sign-off's count (buffers and ties aside, size passes against its 147,000); 121,352 standard cells placed; 110,419 after synthesis | signoff size, release 1.2's configuration, make signoff at 86bda34 |
| RTL against the netlist | every register, output and SRAM input equal | passes on both configurations (16,875 of 17,309 registers' next states and 1,148 of 1,148 outputs proved, the rest on random cycles); equiv of the ECO's final netlist against the patched RTL's netlist passes | signoff rtl and equiv, make signoff at 86bda34; runs/rtl_correspondence.rst |
| gate simulation of the final netlist | every bench run passes | 22 of 22 on release 1.2, 24 of 24 on the ECO (synthesized and final netlists); own gate bench 33 of 33 on release 1.2 and 36 of 36 on the ECO | signoff gatesim and tests/gatesim, make signoff at 86bda34 |
| four-state simulation | no control output unknown after reset | passes on the RTL and on both configurations' 6_final.v; the RTL's scan_out tied low, checked since the four-state test's tie check: passes on the RTL and on the synthesized netlist | tests/four_state, make signoff at 86bda34; tie check: make test-four-state and make test-four-state-netlist at b2ee032 |
| scan shift | every chain shifts | all 16 chains pass on both configurations' 6_final.odb | tests/scan, make signoff at 86bda34 |
| CI time | the specification aims at 20 minutes; a landing allows 180 | 21 min 14 s at 766ec35, `.ci/run` passing with an empty HOME on a quiet machine, over the 20-minute aim; 14 min 24 s at 63a5e9e on an earlier machine, with the checks that need no flow running beside synthesis to placement (18 min 24 s at 558486c, run one after the other) | .ci/run on a clean checkout |

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's unit tests, the solver's unit test, the sign-off command's lock, design,
bench, coverage and mutant checks, and the four-state reset simulation on the RTL, and beside them
the flow through synthesis, floorplan, power grid, global placement, scan stitching and detailed
placement, the floorplan and scan check, `signoff run --early` on the placed database, the scan
shift simulation through every chain, and the four-state simulation on the synthesized netlist.

| command | what it does |
|---|---|
| `make test` | model, solver and bench checks only |
| `make -f flow/flow.mk flow-place` | synthesis to detailed placement under build/flow |
| `make -f flow/flow.mk flow-ir-grid` | the grid-only IR run |
| `make -f flow/flow.mk flow-ir-placed` | the static drop of a placed or globally routed database (IR_ODB, by default the tree stage's) at a routed build's instance powers (IR_POWERS) |
| `make -f flow/flow.mk flow-final` | clock tree, routing, the slew ECO, footprint ECO and clock ECO stages, fill, the final database and the GDS |
| `make -f flow/flow.mk flow-eco-slew` | the detailed route and the slew ECO stage alone (flow/eco_slew.tcl) |
| `make -f flow/flow.mk flow-targets` | the project's own target report on the final database: utilization, SLVT share, and skew and insertion delay at the port registers, one corner a session |
| `make test-power-ir` | the own power and static IR check of the final database (tests/power) |
| `make views` | the hand-off views in build/flow/views: GDS, netlist, SPEF at both corners, both SDCs, abstract LEF, Liberty at SS and FF (one corner a session), timing reports, IR reports, pin order, bump map and scan chain list |
| `make -f flow/flow.mk flow-views-commit` | copies the built text views into views/ |
| `make signoff` | the whole build to GDS and its checks (scan shift, four-state and gate bench on the final netlist, target report, power and IR, views and their test, `signoff run signoff/isernia_ecc.toml`); it exits with success only when every one passes |

Each stage runs on a pinned number of threads (flow/flow.mk), those that built release 1.1: 8
from synthesis through global route, and 12 for detailed routing, the slew ECO, footprint ECO and clock ECO
stages, the final stage and the GDS. Routing results depend on the thread count, so make's
command line cannot change them.

`make signoff` takes about six hours on this machine: synthesis to placement 25 minutes, the
tree and global route 45 minutes, detailed routing 1 hour 40 minutes on 12 threads with up to
46.0 GB of memory (1 hour 2 minutes on the sixth build and 1 hour 13 minutes on the seventh, with nothing beside them), the slew ECO
stage 4 minutes when no pin is over the slew limit, or 1 hour 25 minutes with up to 47.8 GB when
it must route the block again (fifth route), the footprint ECO stage 7 to 46 minutes (46 on the tenth build), the clock ECO stage about 5 minutes, the final stage and GDS 10 minutes, the own checks
and views about 30 minutes, and the whole `signoff run` about 40 minutes. Each stage's peak
memory and time are added to build/flow/stage_memory.log. On a fresh machine with nothing beside it, the seventh build took 2 hours 6 minutes from synthesis to the GDS and 3 hours 55 minutes to the end of `make signoff` (runs/build_seventh.rst). These times are a best
case, on a machine with nothing else running. The router takes nearly all of the machine's 48 GB,
so another job beside it slows it through memory reclaim or stops it.

On release 1.2 `make signoff` exits with success. On release 1.4's ninth build it would exit with failure on sign-off's clocks check (runs/build_ninth.rst); its parts were run one by one there rather than through `make signoff`. Every own check passes, tests/views included
with 0 of 82 arcs failed at SS and at FF, and its `signoff run` ends SIGNOFF PASS
(runs/build_seventh.rst).

The design is one flat level, so flat timing across a hierarchy does not apply: `signoff` times the
whole block flat in every mode and corner.

The RTL was frozen at commit 86455a5 (doc/plan.rst, RTL freeze), and release 1.4's RTL is d637eef, with the outline of
276.48 x 205.20 um less the 138.24 x 102.60 um notch (`die_area_um2` 56,734). A later RTL change
needs a reason from a report, a review finding or a failing test.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS counts as
signed off), OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, Yosys with read_slang, Verilator,
Icarus Verilog and Python 3.11. No package is installed from a registry. ECO 1's scripts, which
are outside the build, also need z3 and GNU patch.

## Contents

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level testbench and the SRAM models |
| model/ | the Python reference model and its tests |
| constraints/ | the SDC of each mode (func, shift) |
| flow/ | synthesis settings and the flow's own stages |
| signoff/ | the sign-off configuration, the specification's limits and the pending list |
| views/ | the committed text views for chip integration, each generated by `make views` |
| eco/ | ECO 1 on release 1.2's database, outside the build and CI: the RTL and testbench patches, its design description and its views, with flow/eco1.mk, flow/eco1_*.tcl, flow/eco1_cones.py and signoff/isernia_ecc_eco1.toml; they run at commit d836ed5 |
| doc/ | the specification, interface, design review and integration notes |
| runs/ | the table of runs and a record of each run that decided something |
| tests/ | the solver unit test, the decode cases, and the own checks (scan, four-state, gate bench, power and IR, views) |

## Open items and known weaknesses

- tests/views compares the Liberty views with the routed block's own timing. It failed on 10 of
  82 arcs at each corner on release 1.1 (pins facing the scrub SRAMs) and on 4 arcs at SS on the
  sixth build (output buffers 17 and 10 um from their pins). On release 1.2 it passes at SS and
  FF, 0 of 82 arcs failed, with the pins out of the SRAMs' shadow and output buffers moved within
  3 um of their pins (runs/build_seventh.rst). The views of release 1.1 (tag v1.1) still carry
  its misses.
- Clock slew at TT failed on the sixth build (84.3 ps on 2 pins), on a register hung on a leaf
  117 um away. With registers moved to their nearest leaf at the tree stage, release 1.2 reads
  54.2 ps on the slowest clock pin against 60. The flow's own reports time the clock pins at SS
  and FF only.
- Clock slew at TT failed on release 1.4's ninth build on 13 register clock pins (108.9 ps at
  most, against 60): the tree builder hung two registers on branch nets, and the tree of
  `learning/buffer_clock` had one leaf buffer about 40 um from its eleven registers. The tree
  stage now moves registers off branch nets and puts a leaf buffer more than 20 um from its clock
  pins' centre at that centre. On the tenth build sign-off's clocks check read 54.7 ps at most at
  TT (`--only clocks` at 5732e55). Clock gates on branch nets are left where the tree builder put
  them; the farthest lies 60.6 um from its driver (runs/build_tenth.rst).
- The tree stage balances leaves on the placement's wire estimate. On the tenth build one leaf
  that it had delayed arrived 50.6 ps after the mean at SS once routed, on a scan chain's first
  register, and sign-off's port skew failed on it (44.5 ps allowed). The clock ECO stage mends
  such a leaf by faster voltages of the balance buffers, judged at SS only: it took that register
  to +27.3 ps at SS, and the own target report then reads +30.6 ps at FF against its 30 ps aim,
  inside sign-off's bound.
- The footprint ECO stage took 46 minutes on the tenth build, against 12 on the ninth; the cause
  was not traced.
- tests/views fails on release 1.4's builds on the delay of `sw_data[264]` at SS: on the ninth
  build 1 of 82 arcs (rise, 3.39 ps against the test's 3.0 ps bound), on the tenth 2 of 82 (fall
  616.8 ps in the view against 613.6 ps on the routed block, +3.22 ps; rise 630.7 against 626.8,
  +3.84 ps; a 1.38 fF pin). The other arcs pass, and all 82 at FF.
- The footprint ECO may give a failing hold path's BUFx2 the hold cell HB2xp67 of the same size,
  only where the buffer's routed output lands on the output bar that both cells share. The check
  reads the M1 vias of the output net only, and sign-off's routing and drc checks judge the result.
- XOR2xp5 and XNOR2xp5 are used although the platform leaves every xp cell out to ease
  congestion. The ninth build routed with 0 violations in 7 iterations and 1 h 14 min, against 8
  and 1 h 10 min on the eighth build.
- In a trial placement (RTL 6b52c7b) the tree builder left one clock gate's clock pin unconnected,
  without a warning, where it had moved two gates 1 dbu apart. The scan restitching stops on the
  unclocked registers, but the flow does not repair such a gate.
- The SLVT share is 27.4% of 119,686 cells on release 1.1 and 27.0% of 121,552 on the sixth build,
  against 28%, so little room is left for more swaps.
- Detailed routing needs up to 45.9 GB on 12 threads (fourth, sixth and seventh builds), of the
  machine's 48 GB, so no other large job can run beside it. On the seventh build the first
  iteration ran as four batches, one for each checkerboard colour, and the memory rose to 31.4 GB
  within the first batch and only to 40.0 GB over the other three: the router keeps a batch's
  finished workers until the batch ends, and detailed_route has no option for the batch's size
  (runs/build_seventh.rst, read from the router's source, not tested). Neither the thread count,
  MALLOC_ARENA_MAX nor a fixed mmap threshold lowered it (runs/build_sixth.rst). A setting that
  leaves 8 GB free was not found.
- The slew ECO stage still routes the whole block again when it finds a pin over the slew limit,
  because the router cannot route only the changed nets beside the kept wires: with them kept it
  stopped after 69 minutes with DRT-1231 on an untouched scan input (runs/route_fifth.rst). On
  the sixth build global route buffered the 11 long single-layer runs that its estimate can
  misjudge, no pin was over after routing, and the stage copied its input.
- Hold is tightest at FF. Release 1.2 holds there by +10.65 ps in its release run at d4d29fa
  (`syndrome_word[17]` to `r3_syndrome_half[17]`), without a register swapped to SLVT
  (runs/build_seventh.rst).
- The core clock's insertion delay grew from 411.2 to 448.0 ps at SS on the sixth build, likely
  because the tree no longer passes between the abutting mark tables (not traced).
- Setup lost 27 ps from global route to detailed route on the fourth route, 3.6 ps on the third
  and 19.5 ps on the sixth build, and routing again in the fifth route's slew ECO gave -23.3 ps.
  The footprint ECO stage's swaps brought it back each time (29 on the fifth route, 52 on the
  sixth build). The cause of the loss was not traced.
- flow/scan_stitch.tcl and flow/scan_reorder.tcl each hold a copy of the net-driver walk, and
  the corner loading is repeated in the tree, global route, ECO, slew ECO, clock ECO and final stages.
  Sharing them would change every stage's inputs and rebuild the block, so it was left for the
  next build. ECO 1's repair and final stages repeat the corner loading again, and the repair
  stage holds a copy of the footprint ECO's search for failing path cells.
- ECO 1 (release 1.3) was never signed off, and release 1.4 holds its change in the RTL instead.
  Its scripts stay in eco/ and flow/eco1_*, outside the build and CI, and run at commit d836ed5
  on release 1.2's database. There its route held every untouched net as special wires in a
  scratch session, and the router kept no corner-spacing or end-of-line rule against them:
  sign-off's routing check found 106 markers and drc 27 on M2 to M4, all between the ECO's new
  wires and held ones (make signoff at 86bda34, signoff/pending). Its route was not
  timing-driven, and it copied 15 gates where the logic change is two terms
  (runs/eco_patrol_log.rst).
- Under returns at every edge a stream never gets back the cycles it lost. Each forced result
  or forced pending departure leaves one more line in the output FIFO, so in the credits run's
  result_wait phase the data lines leave 7, 8 and then 9 cycles after their returns until the
  stream ends. After a credit hold under such a stream the FIFO stays full and one line in 16
  becomes a retry as long as the returns come at every edge (retry_wait: 112 zero-data retries,
  against 34 on release 1.3's RTL, with about 34 of the 64 tags pending until the returns pause).
  A DDR5 channel's returns leave gaps, which end both (runs/port_defects.rst).
- A finished result gives way to no line until it has waited 256 cycles, above the longest wait
  of the bench's random one-in-sixteen stream (156 cycles in 64,000 lines). A longer random
  stream can wait longer now and then, and a marked-device line then leaves as a retry.
- The credits run's retry_wait phase checks the pending bound with 8 cycles of FIFO lag, where
  the ports and registers give 4. Two uncorrectable slots waiting at once, repeated slots in the
  request order and more than three waiting results are not tested.
- Mutant 109 of sign-off's draw survives: ``rdata_load`` inverted in the enable of the
  ``rg_rdata`` clock gate of ``isernia_reg_port``. The register then loads at every reg_clk edge
  but the one that raises ``rg_ack``. Its source ``read_data`` is loaded at the access and held
  until the next one, at least two reg_clk edges before the acknowledge arrives, so ``rg_rdata``
  is the same while ``rg_ack`` is 1, the only time it is defined. No test at the ports can tell
  them apart (read from the RTL, not proved).
- The round-robin pick is written twice, in ``isernia_scrub`` and ``isernia_output``.
- The scan shift simulation prints the SRAM models' own errors about inputs that change between
  clock edges (4,128 lines on the ninth build's placed netlist, 4,373 on its final one), because
  shift mode toggles the macros' inputs, and it passes on the chains' outputs alone. It reads
  none of those lines, so an SRAM error in shift mode would go unnoticed there.
- The four-state simulation on the RTL does not notice a register-port reset that is never
  applied, because an `if` on an unknown value takes its `else` branch in RTL simulation. The same
  run on a netlist does notice it, and CI and `make signoff` run both.
- The top-level testbench, and so sign-off's bench, gate simulation and mutant runs, does not
  read `scan_out`, since gate simulation runs it on the stitched netlist. Before scan insertion
  only the four-state test checks that `scan_out` is tied low (on the RTL and the synthesized
  netlist); after it, the scan shift test checks what the chains carry.
- The rtl check leaves 443 of 53,903 compare points to 64 random runs of 20,000 cycles, mostly
  syndrome pair bits: no difference was found, but they are not proved (runs/rtl_correspondence.rst).
- 40 Chien positions were not synthesized with the current RTL, and the single search flag that
  drives every capture lane is untested there (design review finding R2).
- The hint queue holds two hints per subchannel and needs no overflow guard, whatever the hint
  rate. A learned mark write starts only when its subchannel's queue is empty, and its merge
  lasts one cycle, so the queue holds at most two hints and pops whenever it holds two. The
  scheduler's rule of at most one hint per subchannel every two edges protects something else.
  With a hint at every edge the queue never empties, and learned mark writes and MARK0 or MARK1
  register accesses on that subchannel wait until the hints pause. The block does not check
  the rule. `+test=learning` has a phase with a hint at every edge on one subchannel across a
  learned mark write.
- The learning unit keeps one event in a buffer beside the one whose mark write waits, and drops
  any further event. While hints of one subchannel stay two edges apart, a waiting mark write
  starts within a cycle, so events are dropped only with a hint at every edge, where the mark
  write waits for the whole burst: `+test=learning` sends three event lines in such a burst and
  checks that only the first is marked.
- pr_valid and sw_valid are offered at most every other cycle (the ready inputs are captured
  before use), so one request can leave every four cycles on each port.

## Releases

| release | commit | database | verdict of `signoff run --release` |
|---|---|---|---|
| 1.4 | c9d9d5c | tenth build of RTL d637eef (runs/build_tenth.rst): release 1.3's PATROL_LOG rule and the mends of the port defects, on the frozen outline | SIGNOFF PASS, 30 passed, about 44 minutes; the ninth build failed clocks (--record run at a7e1e0a) |
| 1.3 | not released | ECO 1 on release 1.2 (runs/eco_patrol_log.rst): PATROL_LOG keeps the first uncorrectable patrol line, ID 0x1EC0_0101 | SIGNOFF FAIL at 86bda34 (routing, drc, record), not signed off; superseded |
| 1.2 | d4d29fa | seventh build (runs/build_seventh.rst), a clean checkout's `make signoff` | SIGNOFF PASS, 30 passed, 37 min 50 s |
| 1.1 | b54c4dd | fifth route (runs/route_fifth.rst) | SIGNOFF PASS, 30 passed, 37 min 21 s |
| 1.0 | 9e9f4c2 | fourth route (runs/route_fourth.rst) | SIGNOFF FAIL on the electrical check (2 pins over the slew limit at SS, 1 at TT), not signed off |

## Closed in release 1.2

- `make signoff` exits with success. On release 1.1 it exited with failure on tests/views
  alone, which failed on 10 of its 82 arcs, the output arcs whose pins face the scrub SRAMs.
- Hold at FF holds by +10.65 ps without a register swap. Release 1.1 held by 0.08 ps after the
  capture register of `datapath/data_codeword[1].r1_half[235]` to `r2_half[235]` was swapped
  to SLVT.

## Closed in release 1.1

- The release run passes on the fifth route (runs/route_fifth.rst), and every stage's thread count
  is pinned in the flow at the counts that built it.

- Electrical: the slew ECO stage buffers the two D pins of `datapath/data_codeword[0].r2_half`
  that the fourth route left at 350.7 and 346.2 ps against the 320 ps transition, and the whole
  sign-off run passes with no pin over at SS, TT or FF (runs/route_fifth.rst). The footprint ECO
  stage gained a hold round of threshold-voltage swaps.

## Closed in release 1.0

- The RTL holds the registers that synthesis keeps, and sign-off's rtl check passes on the
  synthesized, scan-swap and final databases (runs/rtl_correspondence.rst, review finding R2).
- Output port buffers sit at their pins, so that the Liberty views' output arcs no longer count the
  wire to the pin twice (runs/route_fourth.rst).
- Global route repairs setup and hold once more on its own wires, which took the fourth route from
  -7.4 ps of setup and -7.0 ps of hold to +10.3 and +10.1 ps before detailed routing.
- The core reset has one register for each unit (runs/reset_distribution.rst, review finding R1).
  Every port accepts its first transfer at the fourth core_clk edge after `core_rst_n` rises.
- Sign-off's gate simulation, power and ir run and pass (runs/simulation_mismatch.rst).
- The clock tree uses SLVT buffers and balances its leaves (runs/clock_tree_third.rst), and the
  scan chains are restitched by clock leaf after the tree and end on reset registers
  (runs/scan_reorder.rst).
- The own power and IR check (tests/power) runs in `make signoff` and stands beside sign-off's.
- `make views` builds every hand-off view, and the small text views are committed in views/.
