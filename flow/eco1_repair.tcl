# Isernia-ECC ECO 1 splice and timing repair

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
read_db $results/7_1_eco1_edit.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]

# Splice in the wires that the route stage wrote
# Each shape's index in the routed wire is mapped to the index that the encoder gives it, so that
# a junction starts from the same shape.
proc eco_wire {name commands} {
  set net [$::block findNet $name]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    error "net $name is missing or already has wires"
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set shapes {}
  foreach command $commands {
    set arguments [lassign $command kind]
    switch $kind {
      path {
        lassign $arguments layer type
        $encoder newPath [$::tech findLayer $layer] $type
      }
      junction {
        lassign $arguments index type
        $encoder newPath [dict get $shapes $index] $type
      }
      point {
        lassign $arguments index x y
        dict set shapes $index [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $arguments index x y extension
        dict set shapes $index [$encoder addPoint $x $y $extension]
      }
      via {
        lassign $arguments index via
        dict set shapes $index [$encoder addVia [$::block findVia $via]]
      }
      tech_via {
        lassign $arguments index via
        dict set shapes $index [$encoder addTechVia [$::tech findVia $via]]
      }
      rect {
        $encoder addRect {*}$arguments
      }
      iterm {
        lassign $arguments inst pin
        $encoder addITerm [[$::block findInst $inst] findITerm $pin]
      }
      bterm {
        $encoder addBTerm [$::block findBTerm [lindex $arguments 0]]
      }
      default {
        error "unknown wire entry $kind"
      }
    }
  }
  $encoder end
  incr ::spliced
}
set spliced 0
source $results/7_2_eco1_route.tcl
puts "Wires of $spliced nets spliced in"

# Stop on a net of two or more pins without wires
set open {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open [$net getName]
  }
}
if {[llength $open]} {
  error "[llength $open] nets have no wires: [lrange $open 0 9]"
}
check_antennas -report_file $::env(REPORTS_DIR)/7_3_eco1_antennas.log

# Write the spliced database before extraction
# Extraction orders every wire again and drops the router's patches from the database it leaves.
save_stage 7_3_eco1_routed.odb

# Extract the routed wires
# ASAP7 has one set of extraction rules, so both corners read the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/7_3_eco1_routed.spef
read_spef -corner slow $results/7_3_eco1_routed.spef
read_spef -corner fast $results/7_3_eco1_routed.spef

# Time the block with port budgets from the tree
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $::env(SDC_FILE)
proc report_corners {title} {
  puts "Timing after $title"
  foreach scene {slow fast} {
    puts "$scene setup"
    report_checks -path_delay max -scenes $scene -format slack_only
    puts "$scene hold"
    report_checks -path_delay min -scenes $scene -format slack_only
  }
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_corners "the ECO route"
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1

# Swap the logic cells of failing setup paths to SLVT
# A cell of another threshold voltage has the same footprint and pins, so every wire is kept.
proc failing_path_cells {} {
  utl::teeStringBegin
  report_checks -path_delay max -slack_max 0 -group_path_count 20 -endpoint_path_count 1 -format full
  set report [utl::teeStringEnd]
  set cells {}
  foreach {match name cell} [regexp -all -inline -line {\s(\S+)/\w+ \((\w+)\)$} $report] {
    if {![regexp {^(SDF|DFF|ICG|fakeram)} $cell]} {
      dict set cells $name 1
    }
  }
  return [dict keys $cells]
}
set swaps {}
for {set round 1} {$round <= 5 && [sta::worst_slack -max] < 0} {incr round} {
  set swapped 0
  foreach name [failing_path_cells] {
    set plain [string map {\\ {}} $name]
    set inst NULL
    foreach candidate [list $plain [string map {[ \\[ ] \\]} $plain] $name] {
      if {$inst eq "NULL"} {
        set inst [$block findInst $candidate]
      }
    }
    if {$inst eq "NULL"} {
      error "no instance $name in the database"
    }
    set master [[$inst getMaster] getName]
    set faster [$db findMaster [regsub {_ASAP7_75t_(R|L)$} $master _ASAP7_75t_SL]]
    if {$faster ne "NULL" && [$faster getName] ne $master} {
      $inst swapMaster $faster
      lappend swaps [list [$inst getName] [$faster getName]]
      puts "$name: $master swapped to [$faster getName] for setup"
      incr swapped
    }
  }
  puts "Setup round $round: $swapped cells swapped"
  if {!$swapped} {
    break
  }
}
report_corners "the footprint repair"
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -fields {fanout cap slew} -digits 1
report_design_area

# Write the swaps for the final stage
set script [open $results/7_3_eco1_swaps.tcl w]
puts $script "# Generated by flow/eco1_repair.tcl: threshold-voltage swaps on the spliced database"
foreach swap $swaps {
  puts $script [list eco_swap {*}$swap]
}
close $script
