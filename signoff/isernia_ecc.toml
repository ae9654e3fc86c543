# Isernia-ECC sign-off configuration

include = ["signoff/isernia_ecc.limits.toml", "flow/isernia_ecc.power.toml", "signoff/isernia_ecc_common.toml"]
design = "design.json"

# About 127,000 cells after the tree and repair, so every tool gets twice its time
patience = 2

# Flow results; -D results=... -D odb=... judges another run or stage
[vars]
results = "build/flow/results/asap7/isernia_ecc/base"
odb = "6_final.odb"
views = "build/flow/views"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$odb"
gds = "$results/6_final.gds"

# Committed hand-off views, equal to the ones that make views builds
[[rebuilt]]
committed = "views/*.lef"
built = "$views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "$views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "$views/*.sdc"

[[rebuilt]]
committed = "views/*.csv"
built = "$views/*.csv"
