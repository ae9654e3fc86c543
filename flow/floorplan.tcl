# Isernia-ECC floorplan

source [file dirname [info script]]/load.tcl
load_stage 2_1_scan_swap.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Measure the cells against the frozen outline
# The outline was sized at RTL freeze to put the cells at 48% of the core left free by macros and
# 3 um halos. It stays fixed after the freeze, so a netlist that outgrows it stops here rather than
# moving the pins and bumps. The top-right quarter is the scheduler's notch.
set margin 1.08
set halo 3.0
set die_width 276.48
set die_height 205.20
set cell_area 0.0
set macro_area 0.0
set halo_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
    set halo_area [expr {$halo_area + ($width + 2 * $halo) * ($height + 2 * $halo) - $width * $height}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
set core_area [expr {($die_width - 2 * $margin) * ($die_height / 2 - 2 * $margin) + ($die_width / 2 - 2 * $margin) * $die_height / 2}]
set free_area [expr {$core_area - $macro_area - $halo_area}]
puts [format "Outline %.2f x %.2f um, core %.0f um2, macros %.0f um2, halos %.0f um2, free %.0f um2" \
  $die_width $die_height $core_area $macro_area $halo_area $free_area]
puts [format "Cells %.0f um2, %.1f%% of the free area" $cell_area [expr {100.0 * $cell_area / $free_area}]]
if {$cell_area > 0.48 * $free_area} {
  error [format "cells need %.0f um2 more to fit 48%% of the frozen outline" [expr {$cell_area - 0.48 * $free_area}]]
}

set corner_x [expr {$die_width / 2}]
set corner_y [expr {$die_height / 2}]
set core_right [expr {$die_width - $margin}]
set core_top [expr {$die_height - $margin}]
set notch_left [expr {$corner_x - $margin}]
set notch_bottom [expr {$corner_y - $margin}]

# Create the L-shaped core
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width 0 $die_width $die_height 0 $die_height] \
  -core_area [list $margin $margin $core_right $margin $core_right $notch_bottom \
                $notch_left $notch_bottom $notch_left $core_top $margin $core_top]
source $::env(MAKE_TRACKS)

# Block the notch on every layer
# pdngen also stops its straps at these obstructions, so the notch stays empty of supply metal.
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer [expr {round($corner_x * $dbu)}] [expr {round($corner_y * $dbu)}] \
      [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
  }
}
odb::dbBlockage_create $block [expr {round($corner_x * $dbu)}] [expr {round($corner_y * $dbu)}] \
  [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]

# Find macros by master
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 2} {
    error "expected two $master_name, found [llength $found]"
  }
  return [lsort -dictionary $found]
}
proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# Place scrub address and data macros on the west edge
# MY turns their pins, which the LEF puts on the left edge, to face the logic in the east.
set column_x [snap [expr {$margin + $halo}] 0.054]
set stack_y [expr {$margin + 0.15 * $die_height}]
foreach master {fakeram7_64x28 fakeram7_64x256} height {6.0 46.8} {
  foreach name [macros_of $master] {
    place_macro -macro_name $name -location [list $column_x [snap $stack_y 0.048]] -orientation MY
    set stack_y [expr {$stack_y + $height + 2 * $halo}]
  }
}

# Place counters west of the inner corner, pins facing west
set counter_x [snap [expr {$notch_left - $halo - 16.72}] 0.054]
set counter_y [expr {$notch_bottom + $halo}]
foreach name [macros_of fakeram7_128x64] {
  place_macro -macro_name $name -location [list $counter_x [snap $counter_y 0.048]] -orientation R0
  set counter_y [expr {$counter_y + 21.6 + 2 * $halo}]
}

# Place mark tables under the notch edge, pins facing their own logic
# The first table faces west towards the inner corner and the second east, so their halos abut
# and no channel is left between them. With both facing west, the channel between them held the
# second table's hold buffers and the gated clocks' root buffers, and gave the block's worst drop.
lassign [macros_of fakeram7_256x32] west_table east_table
set mark_x [snap [expr {$corner_x + 4.0}] 0.054]
set mark_y [snap [expr {$notch_bottom - $halo - 42.0}] 0.048]
place_macro -macro_name $west_table -location [list $mark_x $mark_y] -orientation R0
set mark_x [expr {$mark_x + 0.054 * ceil((8.36 + 2 * $halo) / 0.054)}]
place_macro -macro_name $east_table -location [list $mark_x $mark_y] -orientation MY
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Remove rows under macros and halos, then add taps
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME)

# Name ports in bit order
proc bus_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {![llength $names]} {
    error "no port matches $pattern"
  }
  return [lsort -dictionary $names]
}
proc port_list {args} {
  set names {}
  foreach pattern $args {
    lappend names {*}[bus_names $pattern]
  }
  return $names
}

# Spread pins evenly along one edge between two coordinates, centred on the layer's tracks and
# drawn 0.192 um deep inside the outline.
proc place_pin_line {names layer edge from to} {
  set tracks [dict create M4 {0.012 0.048 0.024} M5 {0.012 0.048 0.024} M6 {0.016 0.064 0.032} M7 {0.016 0.064 0.032}]
  lassign [dict get $tracks $layer] offset pitch width
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  if {$step > 0 && $step < 2 * $pitch} {
    error "[lindex $names 0]: $count pins do not fit between $from and $to on $layer"
  }
  set index 0
  foreach name $names {
    set along [expr {$offset + round(($from + $index * $step - $offset) / $pitch) * $pitch}]
    switch $edge {
      south { set location [list $along 0.096]; set size [list $width 0.192] }
      north { set location [list $along [expr {$::die_height - 0.096}]]; set size [list $width 0.192] }
      notch { set location [list $along [expr {$::corner_y - 0.096}]]; set size [list $width 0.192] }
      west { set location [list 0.096 $along]; set size [list 0.192 $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
    incr index
  }
}

# Read return in bit order on M5, codeword 0 west and codeword 1 east
set read_return [concat [lrange [bus_names rr_data*] 0 319] [port_list rr_valid rr_tag*] [lrange [bus_names rr_data*] 320 639]]
place_pin_line $read_return M5 south [expr {$margin + 0.5}] [expr {$core_right - 0.5}]

# Patrol and scrub requests on M7 in the middle of the south edge
set requests [port_list pr_valid pr_tag* pr_sub pr_rank* pr_bank* pr_row* pr_col* pr_ready \
                sw_valid sw_tag* sw_sub sw_rank* sw_bank* sw_row* sw_col* sw_ready sw_data*]
place_pin_line $requests M7 south [expr {0.2 * $die_width}] [expr {0.8 * $die_width}]

# Corrected line in bit order along the north edge of the west half
set line_out [port_list cl_data* cl_valid cl_tag* cl_status* cl_credit]
place_pin_line $line_out M5 north [expr {$margin + 1.0}] [expr {$notch_left - 1.0}]

# Mark lookup hint on the notch edge next to the inner corner
set hint [port_list mh_valid mh_tag* mh_sub mh_rank* mh_bank* mh_row_region*]
place_pin_line $hint M5 notch [expr {$corner_x + 1.0}] [expr {$corner_x + 1.0 + 0.384 * [llength $hint]}]

# Find the spans of the west edge that no macro shadows
# A macro whose halo comes within 5 um of the core's west edge leaves no row between the edge and
# the macro, so a pin there gets its buffer beyond the macro. Output pins then carry that wire in
# their timing view as well as in the block's own timing, and the views disagree with the block.
proc west_clear_spans {reach} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set shadows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] / double($dbu) - $::halo - $::margin < $reach} {
      lappend shadows [list [expr {[$box yMin] / double($dbu) - $::halo}] [expr {[$box yMax] / double($dbu) + $::halo}]]
    }
  }
  set spans {}
  set from $::margin
  foreach shadow [lsort -real -index 0 $shadows] {
    lassign $shadow low high
    if {$low > $from} {
      lappend spans [list $from $low]
    }
    set from [expr {max($from, $high)}]
  }
  if {$from < $::core_top} {
    lappend spans [list $from $::core_top]
  }
  return $spans
}
set west_spans [west_clear_spans 5.0]
if {[llength $west_spans] != 2} {
  error "expected two clear spans on the west edge, found $west_spans"
}
lassign $west_spans lower_span upper_span
puts "West edge clear of macros: [format {%.2f to %.2f and %.2f to %.2f um} {*}$lower_span {*}$upper_span]"

# Place scan chains 0 to 7 below the scrub macros
set lower_chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend lower_chains scan_in\[$chain\] scan_out\[$chain\]
}
lassign $lower_span low high
place_pin_line $lower_chains M6 west [expr {$low + 1.0}] [expr {$high - 1.0}]

# Keep the core clock group at mid height
# These are inputs, so the wire from the pin to the first cell is part of the block's own timing
# and of its view alike, and core_clk enters at mid height as the plan places it.
place_pin_line {scan_en core_rst_n} M6 west [expr {$corner_y - 3.0}] [expr {$corner_y - 1.5}]
place_pin_line {core_clk} M6 west $corner_y $corner_y

# Place the register port, its clock and chains 8 to 15 above the scrub macros
set register_port [port_list reg_rst_n reg_clk rg_req rg_write rg_addr* rg_wdata* rg_ack rg_rdata*]
set upper_chains {}
for {set chain 8} {$chain < 16} {incr chain} {
  lappend upper_chains scan_in\[$chain\] scan_out\[$chain\]
}
lassign $upper_span low high
set split [expr {$low + 1.0 + 0.4 * ([llength $register_port] - 1)}]
place_pin_line $register_port M6 west [expr {$low + 1.0}] $split
place_pin_line $upper_chains M6 west [expr {$split + 1.0}] [expr {$high - 1.0}]

save_stage 2_2_floorplan.odb
