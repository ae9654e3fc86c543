# Isernia-ECC final database

source [file dirname [info script]]/load.tcl

# Load the slow and fast corners
source $::env(PLATFORM_TCL)
define_corners slow fast
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/5_5_eco_clock.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Fill the rows
# Fillers only, because decap cells placed after routing can break spacing to the wires. Each
# threshold voltage needs its own filler to continue its implant.
filler_placement [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
check_placement -verbose
global_connect

# Write the database, DEF and netlist
# The notch's routing obstructions are removed from the DEF only, as they are not layout.
save_stage 6_final.odb
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $::env(RESULTS_DIR)/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(RESULTS_DIR)/6_final.v

# Extract the routed wires
# ASAP7 has one set of extraction rules, so both corners read the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef

# Time the routed block with port budgets from the tree
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $::env(SDC_FILE)
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
puts "Timing after routing"
foreach scene {slow fast} {
  puts "$scene setup"
  report_checks -path_delay max -scenes $scene -format slack_only
  puts "$scene hold"
  report_checks -path_delay min -scenes $scene -format slack_only
}
report_tns
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -fields {fanout cap slew} -digits 1
report_design_area
