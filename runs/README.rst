Runs
====

Each run of the implementation flow that decided something is listed below, with its record beside
this file. Slack is the worst setup slack at SS (0.63 V, 100 C) in the functional mode, with 5% OCV,
ideal clocks and the placement estimate of the wires, until the clock tree and routing exist. Hold is
the worst hold slack at FF once the clock tree exists. Overflow and DRC figures come with routing. The global route probe uses the router's parasitics.

====================  ======================  ========  ========  =====  ========  ======  ==========  ================
Run                   Stage reached           WNS (ps)  TNS (ps)  Hold   Overflow  DRC     Area        Record
====================  ======================  ========  ========  =====  ========  ======  ==========  ================
first synthesis       synthesis               -50.8     -740      n/a    n/a       n/a     15,462 um2  synthesis_first
grid-only IR          power grid              n/a       n/a       n/a    n/a       n/a     n/a         grid_ir
first placement       global placement        -135.5    -17,643   n/a    n/a       n/a     21,245 um2  placement_first
first placement       detailed placement      +1.8      0         n/a    n/a       n/a     21,364 um2  placement_first
first placement       global route probe      -49.6     -11,365   n/a    0         n/a     21,364 um2  placement_first
current RTL           synthesis               n/m       n/m       n/a    n/a       n/a     15,131 um2  placement_second
current RTL           global placement        -105.8    -1,550    n/a    n/a       n/a     20,998 um2  placement_second
current RTL           detailed placement      +6.2      0         n/a    n/a       n/a     21,126 um2  placement_second
current RTL, 20 pos.  synthesis               n/m       n/m       n/a    n/a       n/a     n/m         chien_positions
current RTL           rank timing report      +6.2      0         n/a    n/a       n/a     21,126 um2  rank_timing
first route           clock tree              -18.1     -48       -26.5  n/a       n/a     22,969 um2  route_first
first route           global route            -1.1      -1        -7.8   0         n/a     23,056 um2  route_first
first route           detailed route, pass 1  n/a       n/a       n/a    n/a       37,189  23,056 um2  route_first
balanced tree         clock tree              -17.3     -67       -3.0   n/a       n/a     22,954 um2  clock_tree_balance
HB hold cells         clock tree              -95.8     -20,169   +3.0   n/a       n/a     22,761 um2  clock_tree_balance
balanced tree         global route            +0.5      0         -4.2   0         n/a     22,992 um2  clock_tree_balance
second route          detailed route          n/a       n/a       n/a    0         0       22,992 um2  route_second
second route          final, signoff run      -21.2     -361      -2.6   0         0       22,992 um2  route_second
third build           clock tree              -49.3     -94       +0.9   n/a       n/a     22,404 um2  clock_tree_third
third build           global route            -2.9      -3        +4.6   0         n/a     22,550 um2  route_third
third build           detailed route          -6.5      -8        +1.4   0         0       22,550 um2  route_third
third build           ECO, signoff run        +1.6      0         +1.3   0         0       22,550 um2  route_third
fourth build          synthesis               n/m       n/m       n/a    n/a       n/a     n/m         rtl_correspondence
fourth build          detailed placement      +4.4      0         n/a    n/a       n/a     21,114 um2  route_fourth
fourth build          clock tree              -5.8      -19       +2.4   n/a       n/a     22,423 um2  route_fourth
fourth, first GR      global route            -7.4      -7        -7.0   0         n/a     22,539 um2  route_fourth
fourth build          global route            +10.3     0         +10.1  0         n/a     22,543 um2  route_fourth
fourth build          detailed route          -16.9     -50       +2.3   0         0       22,543 um2  route_fourth
fourth build          ECO, flow's report      +3.6      0         +2.3   0         0       22,543 um2  route_fourth
fourth build          final, signoff run      +3.6      0         +2.3   0         0       22,543 um2  route_fourth
fifth route           slew ECO                -23.3     -57       -0.1   n/a       0       22,543 um2  route_fifth
fifth route           ECO, flow's report      +2.5      0         +0.1   n/a       0       22,543 um2  route_fifth
fifth route           final, signoff run      +2.5      0         +0.1   n/a       0       22,543 um2  route_fifth
fifth route           release run             +2.5      0         +0.1   n/a       0       22,543 um2  route_fifth
sixth build           detailed placement      -2.5      -3        n/a    n/a       n/a     21,118 um2  build_sixth
sixth build           clock tree              -5.1      -19       -0.2   n/a       n/a     22,464 um2  build_sixth
sixth build           global route            +10.2     0         +16.0  0         n/a     22,684 um2  build_sixth
sixth build           detailed route          -9.3      -9        +4.6   0         0       22,684 um2  build_sixth
sixth build           ECO, flow's report      +2.6      0         +4.6   0         0       22,684 um2  build_sixth
sixth build           final, signoff run      +2.6      0         +2.9   0         0       22,684 um2  build_sixth
seventh build         global route            +10.3     0         +19.4  0         n/a     n/m         build_seventh
seventh build         ECO, flow's report      +2.7      0         +10.7  0         0       n/m         build_seventh
seventh build         release run (1.2)       +2.7      0         +10.7  0         0       n/m         build_seventh
ECO 1, attempt 1      ECO route               n/a       n/a       n/a    n/a       6       n/m         eco_patrol_log
ECO 1, attempt 2      ECO route, extracted    -23.2     n/m       +10.6  n/a       0       n/m         eco_patrol_log
ECO 1, attempt 3      ECO route, extracted    -13.6     n/m       +10.5  n/a       0       n/m         eco_patrol_log
ECO 1, attempt 3      ECO repair, flow        +2.6      0         +10.5  n/a       0       n/m         eco_patrol_log
ECO 1, attempt 3      signoff run (86bda34)   +2.6      0         +10.5  n/a       133     n/m         eco_patrol_log
mends, comb. picks    scan stitching          -110.7    -1,292    n/a    n/a       n/a     n/m         port_defects
mends, reg. picks     global placement        -48.0     -1,008    n/a    n/a       n/a     n/m         port_defects
mends, drain yields   global placement        -31.6     -1,137    n/a    n/a       n/a     n/m         port_defects
eighth build          global placement        +10.9     0         n/a    n/a       n/a     n/m         port_defects
eighth build          detailed placement      +0.4      0         n/a    n/a       n/a     21,586 um2  port_defects
eighth build          clock tree              -6.4      n/m       -8.5   n/a       n/a     22,957 um2  build_eighth
eighth build          global route            +10.9     0         +17.2  0         n/a     n/m         build_eighth
eighth build          detailed route          -6.3      -26       +4.4   0         0       23,198 um2  build_eighth
eighth build          signoff run (57b43c8)   +2.2      0         +4.4   0         0       n/m         build_eighth
ninth build           synthesis, floorplan    n/m       n/m       n/a    n/a       n/a     15,970 um2  build_ninth
ninth build           global placement        -44.3     n/m       n/a    n/a       n/a     n/m         build_ninth
ninth build           detailed placement      -0.5      n/m       n/a    n/a       n/a     20,735 um2  build_ninth
ninth build           clock tree              -2.8      n/m       -5.0   n/a       n/a     21,974 um2  build_ninth
ninth build           global route            +10.2     0         +19.2  0         n/a     22,256 um2  build_ninth
ninth build           footprint ECO           +1.7      0         +8.1   0         0       22,256 um2  build_ninth
ninth build           signoff run (a7e1e0a)   +1.7      0         +8.1   0         0       n/m         build_ninth
tenth build           detailed placement      -0.5      n/m       n/a    n/a       n/a     20,735 um2  build_tenth
tenth build           clock tree              -2.1      n/m       -5.0   n/a       n/a     21,978 um2  build_tenth
tenth build           global route            +10.1     0         +16.7  0         n/a     22,262 um2  build_tenth
tenth build           footprint ECO           +5.0      0         +5.1   0         0       22,262 um2  build_tenth
tenth build           clock ECO, final        +5.0      0         +5.1   0         0       22,262 um2  build_tenth
====================  ======================  ========  ========  =====  ========  ======  ==========  ================

The second route's final figures are sign-off's, on the extracted layout. Its DRC figure is the
router's count, and signoff's drc passed on the GDS. Synthesis slack has no wires. Synthesis area counts standard cells only, the other areas count cells and
macros, and n/m marks a figure that was not measured. The grid-only IR run on the current outline
dropped 1.38% on VDD and 1.63% on VSS, against 2.4%. The second route's RTL is commit 6ddf0f9, the third build's a9c5e5e and the fourth build's 86455a5. The fifth route is the fourth build's detailed route through the slew ECO, which routes the
block again, and the footprint ECO; its slew ECO figures are that stage's own timing on its
extracted wires. The sixth build's detailed-route figures are the slew ECO stage's
own timing on the extracted wires, and its sign-off run failed on clock slew at TT only. The third build's
detailed-route figures are the ECO stage's own timing on the extracted wires, before its repair.
Its chains by clock leaf are compared in scan_reorder, its reset registers in
reset_distribution, and the gate simulation and RTL comparison in simulation_mismatch, with the
RTL change that settled the comparison in rtl_correspondence. The
reference model's buffer sizing is recorded in model_buffer_sizing.
