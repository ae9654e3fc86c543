# Isernia-ECC ECO 1 sign-off configuration

include = ["signoff/isernia_ecc.limits.toml", "flow/isernia_ecc.power.toml", "signoff/isernia_ecc_common.toml"]
design = "eco/design.json"

# About 127,000 cells after the tree and repair, so every tool gets twice its time
patience = 2

# ECO results; release 1.2's final database is the start
[vars]
results = "build/eco1/flow/results/asap7/isernia_ecc/base"
start = "build/flow/results/asap7/isernia_ecc/base/6_final.odb"
odb = "6_final.odb"
views = "build/eco1/flow/views"

# The patched RTL's netlist, synthesized with the frozen settings
[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$odb"
gds = "$results/6_final.gds"

[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "registers._1317_",
  "registers._1318_",
  "registers._1319_",
  "registers._1320_",
  "registers._1321_",
  "registers._1322_",
  "registers._1323_",
  "registers._1324_",
  "registers._1325_",
  "registers._1326_",
  "registers._1968_",
]
reason = "the ECO removes the 11 gates that the old cones of the PATROL_LOG clock gate's enable and of ID bit 0 leave without loads (flow/eco1_edit.tcl, build/eco1 7_1_eco1_cells.txt)"

# ECO size
[[goal]]
figure = "cells_added"
max = 50

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 200

# Hand-off views of the ECO, committed in a folder of their own
[[rebuilt]]
committed = "eco/views/*.lef"
built = "$views/*.lef"

[[rebuilt]]
committed = "eco/views/*.lib"
built = "$views/*.lib"

[[rebuilt]]
committed = "eco/views/*.sdc"
built = "$views/*.sdc"

[[rebuilt]]
committed = "eco/views/*.csv"
built = "$views/*.csv"

# The abstract, the pin order and the scan chains stay those of release 1.2
[[rebuilt]]
committed = "views/isernia_ecc.lef"
built = "$views/isernia_ecc.lef"

[[rebuilt]]
committed = "views/isernia_ecc_pins.csv"
built = "$views/isernia_ecc_pins.csv"

[[rebuilt]]
committed = "views/isernia_ecc_scan_chains.csv"
built = "$views/isernia_ecc_scan_chains.csv"
