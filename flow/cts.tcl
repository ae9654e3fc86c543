# Isernia-ECC clock tree

source [file dirname [info script]]/load.tcl

# Load the slow and fast corners
# The macros have a typical view only, so it serves both corners.
source $::env(PLATFORM_TCL)
define_corners slow fast
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/3_3_detail_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, while M5 has 19.
set_wire_rc -clock -layer M5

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
  report_design_area
}

source [file dirname [info script]]/port_registers.tcl

# Report clock arrival at the port registers against each clock's mean
proc report_port_registers {} {
  set port_insts [port_registers]
  foreach clock {core_clk reg_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {corner mean} $means {
      set count 0
      set early 0.0
      set late 0.0
      set outside 0
      dict for {pin corners} $pins {
        if {![dict exists $port_insts [string map {\\ {}} [get_full_name [$pin instance]]]]} {
          continue
        }
        set offset [expr {[dict get $corners $corner] - $mean}]
        set early [expr {min($early, $offset)}]
        set late [expr {max($late, $offset)}]
        if {abs($offset) > 30e-12} {
          incr outside
        }
        incr count
      }
      puts [format "Port registers %s %s: mean %.1f ps, %d registers from %+.1f to %+.1f ps, %d beyond 30 ps" \
        $clock $corner [expr {$mean * 1e12}] $count [expr {$early * 1e12}] [expr {$late * 1e12}] $outside]
    }
  }
}

# Take the SRAM clock pins off the tree
# Left on core_clk, the SRAMs join the clock gates' tree and are clocked about 250 ps before the
# registers, so they are hung on the register tree afterwards.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[string match fakeram7_* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks $iterm [[$iterm getNet] getName]
    $iterm disconnect
  }
}

# Build the trees from SLVT buffers
# Against LVT, they cut the free registers' median arrival at SS from 452 to 430 ps, and the
# port registers then lie within 23 ps of the mean once the gates are balanced (runs/, clock tree).
clock_tree_synthesis -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} -root_buf BUFx16f_ASAP7_75t_SL \
  -sink_clustering_enable -repair_clock_nets

# Mend the built trees where the tree builder leaves long wires at clock pins
# The tree builder clusters sinks without regard to the notch. On the sixth build it hung the
# cl_credit register at (135.1, 176.3) um on a leaf whose buffer the notch had pushed to
# (176.7, 102.3) um, 117 um away, and that clock pin reached 84.3 ps of slew at TT against 60.
# On the ninth build it hung two registers on branch nets, which also drive the leaf buffers over
# 35 um (108.9 and 82.1 ps at TT), and it left the only leaf buffer of the learning buffer's gate
# about 40 um from its eleven registers (72 to 79 ps).
# A net's sinks are tree buffers (a buffer or inverter whose output is connected), dummy loads
# (whose output is open) and clock pins. A leaf net has clock pins and no tree buffer; a branch
# net has tree buffers. A tree is named by its root net, which the walk up through buffers and
# inverters reaches.
proc tree_cell {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}
proc tree_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![tree_cell [$driver getInst]]} {
      return $net
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return $net
    }
    set net $input
  }
  return $net
}
# {net {tree buffers} {dummy loads} {clock pins}}
proc clock_net_sinks {net} {
  set buffers {}
  set dummies {}
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[tree_cell $inst]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend buffers $iterm
      } else {
        lappend dummies $iterm
      }
    } else {
      lappend pins $iterm
    }
  }
  return [list $buffers $dummies $pins]
}
proc clock_tree_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {([string match clknet_* [$net getName]] || [$net getSigType] eq "CLOCK") && [$net getFirstOutput] ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}
proc driver_xy {net} {
  lassign [[$net getFirstOutput] getAvgXY] found x y
  return [list $x $y]
}

set micron [$block getDbUnitsPerMicron]

# Leaf nets of each tree, {root name {{net x y} ...}}, and the branch nets that hold clock pins
proc tree_leaves {} {
  set leaves [dict create]
  set branches {}
  foreach net [clock_tree_nets] {
    lassign [clock_net_sinks $net] buffers dummies pins
    if {[llength $buffers]} {
      if {[llength $pins]} {
        lappend branches $net
      }
    } elseif {[llength $pins]} {
      dict lappend leaves [[tree_root $net] getName] [concat $net [driver_xy $net]]
    }
  }
  return [list $leaves $branches]
}

# Only register clock pins move. Clock gates stay where the tree builder put them, on its delay
# nets among others, since the gated branches are balanced after this.
proc register_pin {iterm} {
  return [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]
}

# Move a register's clock pin to the nearest leaf of its tree: one on a branch net (distance
# empty) whatever its distance, if that leaf is within 50 um, and one on a leaf only to a nearer
# leaf
proc move_to_leaf {iterm from candidates distance reason} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set best 1e18
  foreach candidate $candidates {
    lassign $candidate other other_x other_y
    set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
    if {$other ne $from && $other_distance < $best} {
      set nearest $other
      set best $other_distance
    }
  }
  if {$nearest eq "" || ($distance ne "" && $best >= $distance)} {
    return 0
  }
  if {$distance eq "" && $best > 50 * $micron} {
    puts [format "Warning: %s stays on branch net %s, its nearest leaf %s is %.1f um away" \
      [[$iterm getInst] getName] [$from getName] [$nearest getName] [expr {$best / double($micron)}]]
    return 0
  }
  $iterm disconnect
  $iterm connect $nearest
  puts [format "%s moved from %s (%s) to %s (%.1f um)" [[$iterm getInst] getName] [$from getName] \
    $reason [$nearest getName] [expr {$best / double($micron)}]]
  return 1
}

# A leaf buffer more than 20 um from its clock pins' centre moves there, with its dummy loads
# The detailed placement after the repairs legalizes it.
proc centre_leaf_buffers {} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set moved 0
  foreach net [clock_tree_nets] {
    lassign [clock_net_sinks $net] buffers dummies pins
    if {[llength $buffers] || ![llength $pins]} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {![tree_cell $driver]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {round($sum_x / [llength $pins])}]
    set centre_y [expr {round($sum_y / [llength $pins])}]
    lassign [driver_xy $net] driver_x driver_y
    set distance [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
    if {$distance <= 20 * $micron} {
      continue
    }
    set shift_x [expr {$centre_x - $driver_x}]
    set shift_y [expr {$centre_y - $driver_y}]
    foreach inst [concat $driver [lmap iterm $dummies {$iterm getInst}]] {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $shift_x}] [expr {$y + $shift_y}]
      $inst setPlacementStatus PLACED
    }
    incr moved
    puts [format "%s of %s (%d clock pins) moved %.1f um to their centre (%.1f, %.1f)" [$driver getName] \
      [$net getName] [llength $pins] [expr {$distance / double($micron)}] \
      [expr {$centre_x / double($micron)}] [expr {$centre_y / double($micron)}]]
  }
  puts "$moved leaf buffers moved to their clock pins"
}

# Registers on a branch net go to the nearest leaf of the same tree
lassign [tree_leaves] leaves branches
set moved 0
foreach net $branches {
  set root [[tree_root $net] getName]
  lassign [clock_net_sinks $net] buffers dummies pins
  foreach iterm $pins {
    if {![register_pin $iterm]} {
      continue
    }
    if {![dict exists $leaves $root]} {
      puts "Warning: [[$iterm getInst] getName] stays on branch net [$net getName], its tree $root has no leaf"
      continue
    }
    incr moved [move_to_leaf $iterm $net [dict get $leaves $root] "" "branch net"]
  }
}
puts "$moved registers moved off branch nets"

# Leaf buffers go to their clock pins, then a register more than 50 um from its leaf's driver
# goes to the nearest leaf of the same tree, and the leaf buffers are centred again
centre_leaf_buffers
lassign [tree_leaves] leaves branches
set moved 0
dict for {root entries} $leaves {
  foreach entry $entries {
    lassign $entry net driver_x driver_y
    lassign [clock_net_sinks $net] buffers dummies pins
    foreach iterm $pins {
      if {![register_pin $iterm]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance > 50 * $micron} {
        incr moved [move_to_leaf $iterm $net $entries $distance \
          [format "%.1f um" [expr {$distance / double($micron)}]]]
      }
    }
  }
}
puts "$moved registers moved to a nearer leaf"
centre_leaf_buffers

# Report the clock pins furthest from their drivers
set far {}
foreach net [clock_tree_nets] {
  lassign [clock_net_sinks $net] buffers dummies pins
  lassign [driver_xy $net] driver_x driver_y
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    lappend far [list [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($micron)}] \
      [[$iterm getInst] getName] [$net getName] [llength $buffers]]
  }
}
set far [lsort -real -decreasing -index 0 $far]
set over 0
foreach entry $far {
  if {[lindex $entry 0] > 30} {
    incr over
  }
}
puts "Clock pins over 30 um from their driver: $over of [llength $far]"
foreach entry [lrange $far 0 9] {
  lassign $entry distance name net buffers
  puts [format "  %.1f um %s on %s (%d tree buffers on the net)" $distance $name $net $buffers]
}

# Hang each SRAM on the nearest leaf of its register tree
foreach {iterm clock_net} $sram_clocks {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set best 1e12
  foreach net [$block getNets] {
    if {![string match clknet_leaf_*_${clock_net}_regs [$net getName]]} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} {
          set best $distance
          set nearest $net
        }
      }
    }
  }
  $iterm connect $nearest
  puts [format "%s/clk on %s, %.1f um away" [[$iterm getInst] getName] [$nearest getName] \
    [expr {$best / double([$block getDbUnitsPerMicron])}]]
}

# Restitch the scan chains by clock leaf
source [file dirname [info script]]/scan_reorder.tcl

save_stage 4_1_cts_tree.odb

# Propagate the clocks and take port budgets from the built tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(SDC_FILE)
estimate_parasitics -placement

# Delay each gated branch to the free registers' arrival
# The tree builder puts the clock gates on a tree of their own, and at SS the registers behind most
# gates were clocked 20 to 70 ps before the free registers, while each gate's own registers spread
# by 10 to 30 ps (runs/clock_tree_balance.rst). A chain of buffers in front of a gate's clock pin
# delays its whole branch. Each round adds one buffer to every gate whose registers' median arrival
# is still more than half a buffer's delay early.
proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# {gate instance name {register clock pin names}}
proc gate_groups {} {
  set block [ord::get_db_block]
  set groups {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set frontier [list [[$inst findITerm GCLK] getNet]]
    set sinks {}
    while {[llength $frontier]} {
      set next {}
      foreach net $frontier {
        if {$net eq "NULL"} {
          continue
        }
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            continue
          }
          set sink [$iterm getInst]
          set master [[$sink getMaster] getName]
          if {[regexp {^BUF} $master]} {
            lappend next [[$sink getFirstOutput] getNet]
          } elseif {[regexp {^(DFF|SDF|ASYNC_DFF)} $master]} {
            lappend sinks [string map {\\ {}} [$sink getName]]/[[$iterm getMTerm] getName]
          }
        }
      }
      set frontier $next
    }
    dict set groups [$inst getName] $sinks
  }
  return $groups
}

# {register clock pin name seconds} of one clock at one corner
proc pin_arrivals {clock corner} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set times {}
  dict for {pin corners} [dict get $all $clock] {
    dict set times [string map {\\ {}} [get_full_name $pin]] [dict get $corners $corner]
  }
  return $times
}

# Put a buffer between a clock pin and its net
proc delay_pin {pin buffer name} {
  set block [ord::get_db_block]
  set net [$pin getNet]
  lassign [$pin getAvgXY] found x y
  set cell [odb::dbInst_create $block $buffer $name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block ${name}_net]
  $new_net setSigType CLOCK
  $pin disconnect
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $new_net
  $pin connect $new_net
}

proc balance_gates {clock corner buffer_name step} {
  set block [ord::get_db_block]
  set buffer [[ord::get_db] findMaster $buffer_name]
  set groups [gate_groups]
  set count 0
  for {set round 1} {$round <= 8} {incr round} {
    set times [pin_arrivals $clock $corner]
    set gated {}
    dict for {gate pins} $groups {
      foreach pin $pins {
        dict set gated $pin 1
      }
    }
    set free {}
    dict for {pin time} $times {
      if {![dict exists $gated $pin]} {
        lappend free $time
      }
    }
    set target [median $free]
    set added 0
    set worst 0.0
    dict for {gate pins} $groups {
      set arrivals {}
      foreach pin $pins {
        if {[dict exists $times $pin]} {
          lappend arrivals [dict get $times $pin]
        }
      }
      if {![llength $arrivals]} {
        continue
      }
      set early [expr {$target - [median $arrivals]}]
      set worst [expr {max($worst, $early)}]
      if {$early < $step / 2.0} {
        continue
      }
      delay_pin [[$block findInst $gate] findITerm CLK] $buffer clkbal_[incr count]
      incr added
    }
    puts [format "Balance round %d: %s free registers' median %.1f ps at %s, latest gate %.1f ps early, %d buffers added" \
      $round $clock [expr {$target * 1e12}] $corner [expr {$worst * 1e12}] $added]
    if {!$added} {
      break
    }
    estimate_parasitics -placement
  }
}

# Delay each early leaf to the registers' median arrival
# Within a branch, the leaves still spread the registers by 10 to 30 ps, and the port registers
# on early leaves set the port skew. A buffer in front of a leaf buffer delays only its own
# registers, so each round adds one to every leaf whose registers' median arrival is still more
# than half a buffer's delay before the median of all registers.
proc balance_leaves {clock corner buffer_name step} {
  set block [ord::get_db_block]
  set buffer [[ord::get_db] findMaster $buffer_name]

  # Group the register clock pins by the buffer that drives them
  set groups {}
  foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        dict lappend groups [[$iterm getInst] getName] "[string map {\\ {}} [$inst getName]]/CLK"
      }
    }
  }

  # Hold the first round's median as the target, since each added buffer raises it
  set count 0
  set target ""
  for {set round 1} {$round <= 4} {incr round} {
    set times [pin_arrivals $clock $corner]
    if {$target eq ""} {
      set target [median [dict values $times]]
    }
    set added 0
    set worst 0.0
    dict for {leaf pins} $groups {
      set arrivals {}
      foreach pin $pins {
        if {[dict exists $times $pin]} {
          lappend arrivals [dict get $times $pin]
        }
      }
      if {![llength $arrivals]} {
        continue
      }
      set early [expr {$target - [median $arrivals]}]
      set worst [expr {max($worst, $early)}]
      if {$early < $step / 2.0} {
        continue
      }

      delay_pin [[$block findInst $leaf] findITerm A] $buffer clkleaf_[incr count]
      incr added
    }
    puts [format "Leaf round %d: %s registers' median %.1f ps at %s, earliest leaf %.1f ps early, %d buffers added" \
      $round $clock [expr {$target * 1e12}] $corner [expr {$worst * 1e12}] $added]
    if {!$added} {
      break
    }
    estimate_parasitics -placement
  }
}

balance_gates core_clk slow BUFx2_ASAP7_75t_R 20e-12
estimate_parasitics -placement
balance_leaves core_clk slow BUFx2_ASAP7_75t_R 20e-12
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
report_port_registers
report_corners "clock tree"

# Repair setup, then hold at both corners
# scan_en is free during hold repair so that the shift paths between chain neighbours are repaired too.
repair_timing -setup -repair_tns 100 -max_passes 5
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_buffer_percent 15
set_case_analysis 0 [get_ports scan_en]

# Legalize
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -setup
report_port_registers
report_corners "clock tree repair"
save_stage 4_1_cts.odb
