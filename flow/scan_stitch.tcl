# Isernia-ECC scan stitching

source [file dirname [info script]]/load.tcl
load_stage 3_1_global_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find the driver of a net, looking through buffers and inverters
proc net_driver {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list inst $inst]
    }
  }
  return {}
}

# Trace a clock pin to its port through buffers, inverters and clock gates
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while 1 {
    set driver [net_driver $net]
    lassign $driver kind object
    if {$kind eq "port"} {
      return $object
    }
    if {$kind ne "inst" || ![string match ICG* [[$object getMaster] getName]]} {
      return ""
    }
    set net [[$object findITerm CLK] getNet]
  }
}

# Sort flops by clock
set domains [dict create core_clk {} reg_clk {}]
set clock [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set domain [clock_of $inst]
    if {![dict exists $domains $domain]} {
      error "[$inst getName] is clocked by '$domain'"
    }
    dict lappend domains $domain $inst
    dict set clock $inst $domain
  }
}
puts "Flops on core_clk: [llength [dict get $domains core_clk]], on reg_clk: [llength [dict get $domains reg_clk]]"

# Find synchronizer first stages and the stage each one feeds
# A chain must never end on a first stage, so each one is followed in its chain by its second stage.
set follower [dict create]
set foreign_flops [dict create]
foreach inst [dict keys $clock] {
  lassign [net_driver [[$inst findITerm D] getNet]] kind source
  set foreign [expr {($kind eq "port" && $source in {core_rst_n reg_rst_n})
                     || ($kind eq "inst" && [dict exists $clock $source]
                         && [dict get $clock $source] ne [dict get $clock $inst])}]
  if {!$foreign} {
    continue
  }
  dict set foreign_flops $inst 1
  set next {}
  set frontier [list [[$inst findITerm QN] getNet]]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set load_master [[$load getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $load_master]} {
        lappend frontier [[$load findITerm Y] getNet]
      } elseif {[dict exists $clock $load] && [[$iterm getMTerm] getName] eq "D"} {
        lappend next $load
      }
    }
  }
  # Held register port data also comes from the other clock, but it feeds logic rather than one flop.
  if {[llength $next] != 1} {
    continue
  }
  dict set follower $inst [lindex $next 0]
}
puts "Synchronizer first stages: [dict size $follower]"

# Order a group of flops as a loop that starts and ends at the west edge
proc loop_order {flops} {
  set placed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend placed [list $inst $x $y]
  }
  set placed [lsort -integer -index 2 $placed]
  set half [expr {[llength $placed] / 2}]
  set lower [lsort -integer -index 1 [lrange $placed 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 1 [lrange $placed $half end]]
  set order {}
  foreach entry [concat $lower $upper] {
    lappend order [lindex $entry 0]
  }
  return $order
}

# Cut the core_clk flops into 15 bands by height and chain each band as a loop
set core_flops {}
foreach inst [dict get $domains core_clk] {
  lappend core_flops [list $inst [lindex [$inst getLocation] 1]]
}
set core_flops [lsort -integer -index 1 $core_flops]
set band_size [expr {int(ceil([llength $core_flops] / 15.0))}]
set chains {}
for {set chain 0} {$chain < 15} {incr chain} {
  set band {}
  foreach entry [lrange $core_flops [expr {$chain * $band_size}] [expr {($chain + 1) * $band_size - 1}]] {
    lappend band [lindex $entry 0]
  }
  lappend chains [loop_order $band]
}
lappend chains [loop_order [dict get $domains reg_clk]]

# Move each second stage right behind its first stage
dict for {first second} $follower {
  set chains [lmap chain $chains {lsearch -all -inline -not -exact $chain $second}]
  set chains [lmap chain $chains {
    set position [lsearch -exact $chain $first]
    expr {$position < 0 ? $chain : [linsert $chain [expr {$position + 1}] $second]}
  }]
}

# End each chain on a flop whose data comes from its own clock
# A flop that captures the other clock's data cannot be the last of a chain, so the last flop
# that is neither such a flop nor a synchronizer stage moves to the end.
set seconds [dict values $follower]
set chains [lmap chain $chains {
  if {[dict exists $foreign_flops [lindex $chain end]]} {
    for {set position [expr {[llength $chain] - 1}]} {$position >= 0} {incr position -1} {
      set inst [lindex $chain $position]
      if {![dict exists $foreign_flops $inst] && [lsearch -exact $seconds $inst] < 0} {
        break
      }
    }
    set chain [concat [lreplace $chain $position $position] [list $inst]]
  }
  set chain
}]

# Connect a new buffer between two nets, placed at a point
proc add_buffer {name input output x y} {
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Remove a tied net that no longer drives anything, with the ties and buffers behind it
proc remove_dead_net {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    set input "NULL"
    if {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
      set input [[$driver findITerm A] getNet]
    } elseif {$driver ne "" && ![regexp {^TIE} [[$driver getMaster] getName]]} {
      return
    }
    if {$driver ne ""} {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $input
  }
}

# Stitch every chain from scan_in to scan_out
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < 16} {incr chain} {
  set flops [lindex $chains $chain]
  if {[dict exists $follower [lindex $flops end]]} {
    error "chain $chain ends on a synchronizer's first stage"
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $in_net
  }
  set head_net [odb::dbNet_create $block "scan_chain_${chain}_head"]
  set pin_box [[lindex [$scan_in getBPins] 0] getBBox]
  add_buffer "scan_in_buffer_$chain" $in_net $head_net [expr {[$pin_box xMax] + 2 * $dbu}] [$pin_box yMin]

  set previous $head_net
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  remove_dead_net $old_net
  set out_net [odb::dbNet_create $block "scan_chain_${chain}_tail"]
  $scan_out connect $out_net
  set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
  add_buffer "scan_out_buffer_$chain" $previous $out_net [expr {[$pin_box xMax] + 2 * $dbu}] [$pin_box yMin]

  puts $report "chain $chain [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
}
close $report
puts "Stitched 16 chains"

report_stage "scan stitching"
save_stage 3_2_scan_stitch.odb

# Stop on an unconstrained endpoint
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set messages [utl::teeStringEnd]
if {[string match "*nconstrained*" $messages]} {
  error "unconstrained endpoints after scan stitching"
}
