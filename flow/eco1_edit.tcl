# Isernia-ECC ECO 1 cone copy and placement

source [file dirname [info script]]/load.tcl

set start_dir $::env(ECO1_START_DIR)
set results $::env(RESULTS_DIR)

# Load release 1.2's final database
source $::env(PLATFORM_TCL)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $start_dir/6_final.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# Dump the changed module's instances and every net name for the cone script
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
set dump [open $results/7_1_eco1_database.json w]
puts $dump "\{\"instances\": \{"
set separator ""
foreach inst [$block getInsts] {
  if {![string match registers/* [$inst getName]]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins "[json_string [[$iterm getMTerm] getName]]: [json_string [$net getName]]"
    }
  }
  puts $dump "$separator[json_string [$inst getName]]: \{\"master\": [json_string [[$inst getMaster] getName]], \"pins\": \{[join $pins {, }]\}\}"
  set separator ","
}
puts $dump "\}, \"nets\": \["
set names {}
foreach net [$block getNets] {
  lappend names [json_string [$net getName]]
}
puts $dump [join $names ",\n"]
puts $dump "\]\}"
close $dump

# Find the changed cones
exec python3 [file dirname [info script]]/eco1_cones.py \
  --old $start_dir/1_2_yosys.v --new $results/1_2_yosys.v --top isernia_ecc --instance registers \
  --database $results/7_1_eco1_database.json --liberty {*}$::env(LIB_FILES) \
  --tcl $results/7_1_eco1_cones.tcl --report $results/7_1_eco1_cones.json >@ stdout 2>@ stderr

# Remove the fillers, and keep their places to put back those that no new cell covers
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^FILLER} [$master getName]]} {
    lappend fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}
puts "[llength $fillers] fillers removed"

# Edit procedures of the generated script
set new_cells {}
set touched {}
set lost_loads {}
proc find_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}
# Take the SLVT twin of each new cell, since the new logic lengthens paths that were met without it
proc eco_cell {name master} {
  set faster [$::db findMaster [regsub {_ASAP7_75t_(R|L)$} $master _ASAP7_75t_SL]]
  if {$faster ne "NULL"} {
    set master [$faster getName]
  }
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "cannot create $name of $master"
  }
  lappend ::new_cells $cell
}
proc eco_net {name} {
  odb::dbNet_create $::block $name
  dict set ::touched $name 1
}
proc eco_connect {inst pin net} {
  [[find_instance $inst] findITerm $pin] connect [find_net $net]
  dict set ::touched $net 1
}

# Move one load to the new cone
proc eco_move_load {inst pin net} {
  set iterm [[find_instance $inst] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [find_net $net]
  dict set ::touched [$old getName] 1
  dict set ::lost_loads [$old getName] 1
  puts "$inst/$pin moved from [$old getName] to $net"
}

# Give an existing net the new cone's output as its driver
proc eco_move_driver {target root} {
  set target_net [find_net $target]
  foreach iterm [$target_net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      lappend ::old_drivers [[$iterm getInst] getName]
      puts "[[$iterm getInst] getName] no longer drives $target"
    }
  }
  set root_net [find_net $root]
  foreach iterm [$root_net getITerms] {
    $iterm disconnect
    $iterm connect $target_net
  }
  odb::dbNet_destroy $root_net
  dict unset ::touched $root
  dict set ::touched $target 1
}
set old_drivers {}
source $results/7_1_eco1_cones.tcl

# Sweep the gates left without loads
proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}
proc drivers {net} {
  set names {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend names [[$iterm getInst] getName]
    }
  }
  return $names
}
proc is_dead {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
      return 0
    }
  }
  return 1
}
set removed {}
set queue $old_drivers
foreach name [dict keys $lost_loads] {
  set net [find_net $name]
  if {![has_loads $net]} {
    lappend queue {*}[drivers $net]
  }
}
while {[llength $queue]} {
  set queue [lassign $queue name]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![is_dead $inst]} {
    continue
  }
  if {[regexp {^(SDF|DFF|ICG|fakeram|TAP)} [[$inst getMaster] getName]]} {
    error "$name would be left without loads"
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend nets [$iterm getNet]
    }
  }
  lappend removed [list $name [[$inst getMaster] getName]]
  puts "Removing $name ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst
  foreach net $nets {
    set net_name [$net getName]
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      dict unset touched $net_name
      odb::dbNet_destroy $net
    } else {
      dict set touched $net_name 1
      if {![has_loads $net]} {
        lappend queue {*}[drivers $net]
      }
    }
  }
}
puts "[llength $new_cells] cells added, [llength $removed] cells removed"

# Place each new cell at the centre of the drivers of its inputs and the loads of its output
# Only the driver of an input counts, so that the other loads of a wide net (an address bit) do
# not pull the cell away. A new cell that drives another new cell follows it, so three passes
# settle a chain.
proc cell_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach cell $new_cells {
    set points {}
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        set counts [expr {[$iterm isInputSignal] ? [$other isOutputSignal] : [$other isInputSignal]}]
        if {$inst ne $cell && $counts && [$inst isPlaced]} {
          lappend points [cell_center $inst]
        }
      }
      foreach bterm [$net getBTerms] {
        set pins [$bterm getBBox]
        lappend points [list [expr {([$pins xMin] + [$pins xMax]) / 2}] [expr {([$pins yMin] + [$pins yMax]) / 2}]]
      }
    }
    if {[llength $points]} {
      set sum_x 0
      set sum_y 0
      foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
      }
      $cell setLocation [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
      $cell setPlacementStatus PLACED
    }
  }
}

# Legalize the new cells with every start cell locked
set statuses {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    if {[$inst isPlaced] && ![$inst isFixed]} {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} {
    $inst setPlacementStatus [dict get $statuses [$inst getName]]
  }
}
foreach cell $new_cells {
  lassign [$cell getLocation] x y
  puts "[$cell getName] ([[$cell getMaster] getName]) placed at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
}

# Put back the fillers that no new cell covers
# The placer's filler command does not see fillers created after it has read the rows, so the
# gaps beside each new cell are filled here, with fillers of the threshold voltage of the filler
# that was there before.
set covered {}
foreach cell $new_cells {
  lappend covered [$cell getBBox]
}
set restored 0
set under {}
foreach filler $fillers {
  lassign $filler name master x y orient status
  set width [[$db findMaster $master] getWidth]
  set height [[$db findMaster $master] getHeight]
  set free 1
  foreach box $covered {
    if {$x < [$box xMax] && $x + $width > [$box xMin] && $y < [$box yMax] && $y + $height > [$box yMin]} {
      set free 0
      break
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr restored
  } else {
    lappend under $filler
  }
}
puts "[llength $under] fillers under new cells"

# Fill what each covered filler leaves free beside the new cells
set filled 0
foreach filler $under {
  lassign $filler name master x y orient status
  regexp {_ASAP7_75t_(\w+)$} $master match vt
  set full [$db findMaster FILLER_ASAP7_75t_$vt]
  set half [$db findMaster FILLERxp5_ASAP7_75t_$vt]
  set gaps [list [list $x [expr {$x + [[$db findMaster $master] getWidth]}]]]
  foreach box $covered {
    if {[$box yMin] != $y} {
      continue
    }
    set remaining {}
    foreach gap $gaps {
      lassign $gap left right
      if {[$box xMax] <= $left || [$box xMin] >= $right} {
        lappend remaining $gap
        continue
      }
      if {[$box xMin] > $left} {
        lappend remaining [list $left [$box xMin]]
      }
      if {[$box xMax] < $right} {
        lappend remaining [list [$box xMax] $right]
      }
    }
    set gaps $remaining
  }
  foreach gap $gaps {
    lassign $gap left right
    while {$left < $right} {
      set master_here [expr {$right - $left >= [$full getWidth] ? $full : $half}]
      if {$right - $left < [$master_here getWidth]} {
        error "a gap of [expr {$right - $left}] at $left $y is narrower than any filler"
      }
      set inst [odb::dbInst_create $block $master_here ECO1_FILL_[incr filled]]
      $inst setOrient $orient
      $inst setLocation $left $y
      $inst setPlacementStatus $status
      incr left [$master_here getWidth]
    }
  }
}
puts "$filled fillers added beside the new cells"
check_placement -verbose
global_connect

# Add the nets whose wires cross a new cell on M1 and M2
# With those wires held, the router could only reach the new cells' pins through them, and the
# first route of this ECO ended with 6 shorts on M2 beside the new cells.
set margin [expr {[$block getDbUnitsPerMicron] / 10}]
set lower_layers {M1 M2 V1 V2}
set window_left [expr {[tcl::mathfunc::min {*}[lmap box $covered {$box xMin}]] - $margin}]
set window_right [expr {[tcl::mathfunc::max {*}[lmap box $covered {$box xMax}]] + $margin}]
set window_bottom [expr {[tcl::mathfunc::min {*}[lmap box $covered {$box yMin}]] - $margin}]
set window_top [expr {[tcl::mathfunc::max {*}[lmap box $covered {$box yMax}]] + $margin}]
set crossing 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $touched [$net getName]]} {
    continue
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  set hit 0
  while {!$hit && [$paths getNextPath $path]} {
    while {!$hit && [$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {[lsearch -exact $lower_layers $layer] < 0} {
        continue
      }
      if {[$shape xMin] > $window_right || [$shape xMax] < $window_left
          || [$shape yMin] > $window_top || [$shape yMax] < $window_bottom} {
        continue
      }
      foreach box $covered {
        if {[$shape xMin] < [$box xMax] + $margin && [$shape xMax] > [$box xMin] - $margin
            && [$shape yMin] < [$box yMax] + $margin && [$shape yMax] > [$box yMin] - $margin} {
          set hit 1
          break
        }
      }
    }
  }
  if {$hit} {
    dict set touched [$net getName] 1
    incr crossing
    puts "[$net getName] crosses a new cell on M1 or M2"
  }
}
puts "$crossing nets cross the new cells"

# Remove the wires of every touched net
set routed_nets {}
foreach name [lsort [dict keys $touched]] {
  set net [find_net $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend routed_nets $name
}
puts "[llength $routed_nets] nets to route: $routed_nets"

# Write the edited database, its DEF for the route stage and the lists of the change
set list [open $results/7_1_eco1_nets.txt w]
puts $list [join $routed_nets \n]
close $list
set list [open $results/7_1_eco1_cells.txt w]
foreach cell $new_cells {
  puts $list "added [$cell getName] [[$cell getMaster] getName]"
}
foreach entry $removed {
  puts $list "removed [join $entry { }]"
}
close $list
save_stage 7_1_eco1_edit.odb
write_def $results/7_1_eco1_edit.def
