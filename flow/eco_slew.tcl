# Isernia-ECC routed slew ECO
# A pin over the slew limit on the routed wires needs a buffer and new wires. This stage reads the
# detailed route's database, places one buffer halfway along each net with an input pin over the
# limit, in free space, with every other cell held where it is, and routes the block again along
# the kept guides. The footprint ECO stage (flow/eco.tcl) then repairs setup and slew on its wires
# by threshold-voltage swaps, which keep every wire. On the fourth build two D pins of
# data_codeword[0].r2_half reached 368 and 363 ps at SS after detailed routing, each at the end of
# a 132 um wire from a BUFx2 that repair placed at global route (runs/, fourth route).
#
# Why the whole block is routed again: with the routed wires kept, the router passes over the
# whole block at the time and memory of a full detailed route even with four nets to route. On the
# fourth build its first iteration took 25 minutes on 12 threads at up to 46.3 GB and found 955
# violations; clearing the guides of every untouched net changed neither, and in its third
# iteration, after 69 minutes, it stopped with DRT-1231 on a pin of a net that no change had
# touched (a scan input with no access point beside the kept wires). Routing along the kept
# guides with no wires is the detailed route's own run, which converges.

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
read_db $::env(RESULTS_DIR)/5_2_detail_route.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Read the routed wires' parasitics at both corners
# Extraction re-encodes every wire of the database that it reads (5.7 million wire entries became
# 1.1 million on the second route), so the routed database is extracted in a session of its own
# and the database that is saved here is never extracted before it is written. ASAP7 has one set
# of extraction rules, so both corners read the same parasitics.
proc read_corners {spef} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
set routed_spef $::env(RESULTS_DIR)/5_2_detail_route.spef
set extract_script $::env(OBJECTS_DIR)/eco_slew_extract.tcl
set script [open $extract_script w]
puts $script "read_db $::env(RESULTS_DIR)/5_2_detail_route.odb"
puts $script "define_process_corner -ext_model_index 0 X"
puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $script "write_spef $routed_spef"
close $script
exec [info nameofexecutable] -no_init -no_splash -exit -threads $::env(NUM_CORES) $extract_script >@ stdout 2>@ stderr
read_corners $routed_spef
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $::env(SDC_FILE)

# Count the lines of a check report that end in VIOLATED
proc count_violations {args} {
  utl::teeStringBegin
  report_check_types {*}$args -violators
  set report [utl::teeStringEnd]
  return [regexp -all -line {\(VIOLATED\)$} $report]
}

proc report_corners {title} {
  puts "Timing after $title"
  foreach scene {slow fast} {
    puts "$scene setup"
    report_checks -path_delay max -scenes $scene -format slack_only
    puts "$scene hold"
    report_checks -path_delay min -scenes $scene -format slack_only
    puts [format "%s %s: %d slew, %d capacitance, %d fanout violations" $scene $title \
      [count_violations -max_slew -scenes $scene] \
      [count_violations -max_capacitance -scenes $scene] \
      [count_violations -max_fanout -scenes $scene]]
  }
  report_tns
  report_design_area
}

# List the nets of two or more pins that have no wires
proc open_nets {block} {
  set names {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend names [$net getName]
    }
  }
  return $names
}

report_corners "detailed route"

# Collect the input pins over the slew limit at either corner, by net
proc slew_loads {} {
  set loads {}
  foreach scene {slow fast} {
    utl::teeStringBegin
    report_check_types -max_slew -violators -scenes $scene
    set report [utl::teeStringEnd]
    foreach {match pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $report] {
      set iterm [sta::sta_to_db_pin [get_pins $pin]]
      if {$iterm eq "NULL" || [$iterm isOutputSignal]} {
        error "slew violation at $pin, which is not an input pin of a cell"
      }
      dict set loads [$iterm getNet] $iterm 1
    }
  }
  return $loads
}
set loads [slew_loads]
puts "[dict size $loads] nets have input pins over the slew limit"

if {[dict size $loads]} {
  set routed_open {}
  foreach net [open_nets $block] {
    dict set routed_open $net 1
  }

  # Hold every cell where it is, so that legalization moves only the new buffers
  set statuses {}
  foreach inst [$block getInsts] {
    dict set statuses $inst [$inst getPlacementStatus]
    if {![$inst isFixed]} {
      $inst setPlacementStatus LOCKED
    }
  }

  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2 0.55
  set_global_routing_layer_adjustment M3 0.40
  set_global_routing_layer_adjustment M4 0.25
  set_global_routing_layer_adjustment M5-M7 0.15
  global_route -start_incremental

  # One buffer a net, halfway from the driver to the centre of the failing pins
  set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  set changed {}
  set index 0
  dict for {net pins} $loads {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "net [$net getName] has no driving cell"
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set sum_x 0
    set sum_y 0
    foreach iterm [dict keys $pins] {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [dict size $pins]
    set x [expr {($driver_x + $sum_x / $count) / 2}]
    set y [expr {($driver_y + $sum_y / $count) / 2}]
    set name [format "eco_slew_buffer%d" $index]
    set inst [odb::dbInst_create $block $buffer_master $name]
    set new_net [odb::dbNet_create $block [format "eco_slew_net%d" $index]]
    $new_net setSigType SIGNAL
    incr index
    foreach iterm [dict keys $pins] {
      $iterm disconnect
      $iterm connect $new_net
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $new_net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "%s (%s) on %s at (%.1f, %.1f) um, driving %d pins from [[$driver getInst] getName]" \
      $name [$buffer_master getName] [$net getName] [expr {double($x) / $micron}] \
      [expr {double($y) / $micron}] $count]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend changed $net $new_net
  }
  global_connect
  detailed_placement
  check_placement -verbose
  foreach inst [$block getInsts] {
    if {[dict exists $statuses $inst]} {
      $inst setPlacementStatus [dict get $statuses $inst]
    }
  }
  foreach net $changed {
    puts "[$net getName]: to be routed"
  }
  global_route -end_incremental

  # Route the block again along the guides, with every signal wire removed
  # The guides of the unchanged nets are the global route's, so this is the detailed route's own
  # run with four more nets (the header says why the kept wires are not reused).
  set removed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "Wires removed from $removed nets; the guides are kept"
  detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_slew_drc.rpt \
    -drc_report_iter_step 5 -droute_end_iter 25 -verbose 1

  # Stop on a net left without wires
  set open {}
  foreach net [open_nets $block] {
    if {![dict exists $routed_open $net]} {
      lappend open $net
    }
  }
  if {[llength $open]} {
    error "[llength $open] nets have no wires: [lrange $open 0 9]"
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/5_3_antennas.log
save_stage 5_3_eco_slew.odb

# Time the repaired block on its extracted wires
# With no net over the limit, the database is the detailed route's, so its parasitics are copied.
if {[dict size $loads]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_3_eco_slew.spef
} else {
  file copy -force $routed_spef $::env(RESULTS_DIR)/5_3_eco_slew.spef
}
read_corners $::env(RESULTS_DIR)/5_3_eco_slew.spef
set_propagated_clock [all_clocks]
source $::env(SDC_FILE)
report_corners "the slew ECO"
report_check_types -max_slew -violators
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -fields {fanout cap slew} -digits 1
