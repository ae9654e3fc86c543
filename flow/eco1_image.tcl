# ECO 1 picture of the changed area

read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Keep only the rerouted wires
# The session's copy loses every other net's wires, so that the picture shows the ECO's own.
set touched {}
set list [open $::env(IMAGE_NETS)]
foreach name [split [string trim [read $list]] \n] {
  dict set touched $name 1
}
close $list
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![string match *eco1_net_* [$net getName]]
      && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Find the new cells
set left {}
set right {}
set bottom {}
set top {}
foreach inst [$block getInsts] {
  if {[string match $::env(IMAGE_CELLS) [$inst getName]]} {
    set box [$inst getBBox]
    lappend left [$box xMin]
    lappend right [$box xMax]
    lappend bottom [$box yMin]
    lappend top [$box yMax]
  }
}

# Save the area around the new cells, 10 um wider on each side
set margin [expr {10 * $dbu}]
set area [list [expr {([tcl::mathfunc::min {*}$left] - $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::min {*}$bottom] - $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::max {*}$right] + $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::max {*}$top] + $margin) / double($dbu)}]]
save_image -area $area -resolution 0.05 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_PNG)
puts "Saved $::env(IMAGE_PNG) of the area $area um"
