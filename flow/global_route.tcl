# Isernia-ECC global route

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
read_db $::env(RESULTS_DIR)/4_1_cts.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Report slack, hold and area at both corners
proc report_corners {title} {
  puts "Timing after $title"
  foreach scene {slow fast} {
    puts "$scene setup"
    report_checks -path_delay max -scenes $scene -format slack_only
    puts "$scene hold"
    report_checks -path_delay min -scenes $scene -format slack_only
  }
  report_tns
  report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1
  report_design_area
}

# Route signals on M2 to M7 and clocks on M4 to M7
# M1 carries the cell pins only, and M8 and M9 carry the supply straps.
# With a flat 0.25, global routing used M2 to 49% and M3 to 48% of their capacity but M5 to M7 to
# 21% and less, and detailed routing met 37,189 violations in its first pass, 63% of them on M2
# (runs/route_first.rst). Reserving more of M2 and M3 for pin access moves wires to the upper layers.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
set congestion_report $::env(REPORTS_DIR)/congestion.rpt
global_route -congestion_iterations 100 -congestion_report_file $congestion_report -verbose

# Time on the routed wires, with port budgets from the tree
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set ::clock_tree_built 1
source $::env(SDC_FILE)
estimate_parasitics -global_routing
report_clock_skew -setup
report_corners "global route"

# Repair slew and capacitance, then setup and hold at both corners
# Routed wires come out longer than the global route's. With margins of 20% for slew and 10% for
# capacitance, four pins at SS still reached 352 ps of the 320 ps limit after detailed routing
# (runs/, third route), 37% above what this repair allowed, and the routed ECO stage cannot add a
# buffer. Margins of 30% and 20% leave room for that.
repair_design -slew_margin 30 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 5

# Repair hold on the placement estimate
# On routed parasitics every hold buffer reroutes its nets at once, which took over ten minutes
# without finishing. Hold paths are short, so the estimate serves, with the clock wires on M5 as in
# the tree stage. The cap is raised because the tree stage came close to its 15% and left the scan
# inputs 26 ps short.
global_route -start_incremental
set_wire_rc -clock -layer M5
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 15 -max_buffer_percent 25
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
check_placement -verbose

# Repair the hold buffers' nets on the routed estimate
# Hold repair works on the placement estimate, so its buffers' nets get the same margins here.
estimate_parasitics -global_routing
repair_design -slew_margin 30 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
check_placement -verbose

# Repair setup and hold again on the routed estimate
# The hold repair above sees the clock wires of the placement estimate. On the global route's own
# wires the fourth build's clock arrivals came out differently: its report read -7.0 ps of hold
# at FF after that repair had reached +15 ps, on a scan shift path between neighbours whose leaves
# lie 47 ps apart and on a scrub SRAM's write data, and setup fell from +10.3 to -7.4 ps at SS
# after the hold buffers and legalization. Only a few endpoints are left, so this repair is short.
# Setup comes first, since hold repair keeps setup slack and setup repair does not keep hold.
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 5
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_buffer_percent 2
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
check_placement -verbose

# Repair antennas
# The ASAP7 technology LEF has no antenna rules, so both commands are expected to find nothing.
repair_antennas
check_antennas

estimate_parasitics -global_routing
report_corners "global route repair"
save_stage 5_1_global_route.odb
