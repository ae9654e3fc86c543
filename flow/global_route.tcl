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
repair_timing -hold -hold_margin 15 -setup_margin 10 -max_buffer_percent 25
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
# This round asks 20 ps of hold, since detailed routing moved clock arrivals by up to 19 ps: on the
# fifth route, r1_half[235] to r2_half[235] left the tree stage with 31 ps and met hold at FF by
# 0.08 ps only after its capture register was swapped to SLVT.
# Both hold rounds keep the setup repair's 10 ps margin. Without it, the first build with the
# pins out of the macros' shadow left a hold buffer on a scrub SRAM's enable path, and setup fell
# to -6.3 ps at SS after this round.
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 5
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 20 -setup_margin 10 -max_buffer_percent 5
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
check_placement -verbose

# Buffer long straight runs
# The estimate misses the slew of a net that runs 100 um or more on one layer in one straight
# guide. Extraction models such a run as one resistor and puts the coupling of the whole run at one
# of its ends, so on the fourth build net13357 read 221 ps here and 368 ps after detailed routing,
# 1.66 times as much. Every such net whose worst input pin reads 183 ps or more (320 ps / 1.75)
# gets a BUFx4f at the middle of its longest guide, and the halves are then repaired as usual.

# List the nets with a long straight guide and a slow input pin
proc long_run_nets {block run_limit slew_limit} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set longest 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set run [expr {max([$box dx], [$box dy])}]
      if {$run > $longest} {
        set longest $run
        set middle [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {$longest < $run_limit} {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] slew_max])}]
      }
    }
    if {$worst >= $slew_limit} {
      lappend nets [list $net $longest $middle $worst]
    }
  }
  return $nets
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set run_limit [expr {100 * $micron}]
set long_run_slew 183.0
estimate_parasitics -global_routing
set long_runs [long_run_nets $block $run_limit $long_run_slew]
puts "[llength $long_runs] nets with a straight run of 100 um or more read $long_run_slew ps or more"

# Place one buffer at the middle of each net's longest guide
# insert_buffer legalizes the buffer with the detailed placer, which stops with SIGFPE in
# pointOffMacro when detailed_placement has not yet run in the session. Here it has, above.
global_route -start_incremental
set index 0
foreach entry $long_runs {
  lassign $entry net longest middle worst
  lassign $middle x y
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets [$net getName]] \
    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
    -buffer_name [format "long_run_buffer%d" $index] -net_name [format "long_run_net%d" $index]
  incr index
  puts [format "Buffered %s, %.1f um run, %.1f ps, at (%.1f, %.1f) um" [$net getName] \
    [expr {double($longest) / $micron}] $worst [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
}
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
check_placement -verbose

# Repair the halves on the routed estimate
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 20
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
check_placement -verbose

# Stop on a long run still over its limit
estimate_parasitics -global_routing
set long_runs [long_run_nets $block $run_limit $long_run_slew]
if {[llength $long_runs]} {
  error "[llength $long_runs] nets with a straight run of 100 um or more still read $long_run_slew ps or more"
}

# Repair antennas
# The ASAP7 technology LEF has no antenna rules, so both commands are expected to find nothing.
repair_antennas
check_antennas

estimate_parasitics -global_routing
report_corners "global route repair"
save_stage 5_1_global_route.odb
