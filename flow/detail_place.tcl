# Isernia-ECC detailed placement

source [file dirname [info script]]/load.tcl
load_stage 3_2_scan_stitch.odb
estimate_parasitics -placement

# Repair slew, capacitance and fanout
# scan_en is constant in the functional SDC, so its case analysis is lifted while its 15,800 loads
# get a buffer tree.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Repair setup at the slow corner
repair_timing -setup -repair_tns 100 -max_passes 5

# Count cells by threshold voltage
proc vt_counts {} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
      dict incr counts $vt
    }
  }
  return $counts
}

# Hold SLVT under 28% of the cells
# Synthesis maps freely among the three flavours, so SLVT cells with the most slack go back to LVT.
set counts [vt_counts]
set total [tcl::mathop::+ {*}[dict values $counts]]
set excess [expr {[dict get $counts SL] - int(0.27 * $total)}]
if {$excess > 0} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $master_name]} {
      continue
    }
    set worst 1e9
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set slack [get_property [get_pins [$iterm getName]] slack_max]
        if {$slack ne "" && $slack ne "INF"} {
          set worst [expr {min($worst, $slack)}]
        }
      }
    }
    if {$worst > 100} {
      lappend candidates [list [$inst getName] $master_name $worst]
    }
  }
  set swapped 0
  foreach entry [lsort -real -decreasing -index 2 $candidates] {
    if {$swapped >= $excess} {
      break
    }
    lassign $entry name master_name
    replace_cell $name [regsub {_SL$} $master_name _L]
    incr swapped
  }
  puts "Swapped $swapped SLVT cells to LVT"
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100 -max_passes 5
}

# Move the output port buffers to their pins
# A buffer left beside its driver drives the whole wire to the pin, and the Liberty view then
# counts that wire in the output pin's capacitance as well as in the arc, so that its outputs ran
# up to 16.3 ps late at SS (runs/, third route). Buffers over 3 um from their pin move to the
# nearest core point, and legalization places them beside it. With 20 um, the sixth build left
# the buffers of cl_data[0] and sw_valid 17.1 and 10.3 um away, and their arcs 4.4 and 5.2 ps late.
set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    lassign [$inst getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) < 3 * $micron} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    incr moved
  }
}
puts "Moved $moved output port buffers to their pins"
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

set counts [vt_counts]
set total [tcl::mathop::+ {*}[dict values $counts]]
dict for {vt count} $counts {
  puts [format "Vt %s: %d cells, %.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
report_stage "detailed placement"
save_stage 3_3_detail_place.odb
