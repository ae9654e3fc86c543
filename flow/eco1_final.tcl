# Isernia-ECC ECO 1 final database

source [file dirname [info script]]/load.tcl

set results $::env(RESULTS_DIR)

# Load the slow and fast corners
source $::env(PLATFORM_TCL)
define_corners slow fast
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner fast $lib
}
read_db $results/7_3_eco1_routed.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]

# Apply the repair stage's swaps
proc eco_swap {name master} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  $inst swapMaster [$::db findMaster $master]
  incr ::swapped
}
set swapped 0
source $results/7_3_eco1_swaps.tcl
puts "$swapped cells swapped to SLVT"

# Write the database, DEF and netlist before extraction
# The notch's routing obstructions are removed from the DEF only, as they are not layout.
save_stage 6_final.odb
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $results/6_final.def
set physical_only {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $results/6_final.v

# Extract and time the final database
# ASAP7 has one set of extraction rules, so both corners read the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
read_spef -corner slow $results/6_final.spef
read_spef -corner fast $results/6_final.spef
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $::env(SDC_FILE)
puts "Timing of the final database"
foreach scene {slow fast} {
  puts "$scene setup"
  report_checks -path_delay max -scenes $scene -format slack_only
  puts "$scene hold"
  report_checks -path_delay min -scenes $scene -format slack_only
}
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -fields {fanout cap slew} -digits 1
report_design_area
