# IR drop of a placed database

# Load the database
# A kit Liberty file whose cells the block does not use gives the units, so that the solver adds no
# timer power to the powers set below.
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib
read_db $::env(IR_ODB)
set block [ord::get_db_block]

# Connect the supply pins of the cells added since the grid
# The tree and repair buffers join VDD and VSS only in the final stage.
global_connect

# Apply the instance powers of a routed build
# The table is the own power check's, so the placed database is judged at the workload's power
# wherever its instances carry the same names. An instance that the table does not name draws the
# mean power of the named instances of its cell.
set powers [dict create]
set stream [open $::env(IR_POWERS)]
foreach line [split [read -nonewline $stream] "\n"] {
  lassign [split $line "\t"] name power
  dict set powers $name $power
}
close $stream
set applied 0
set missing {}
set sums [dict create]
foreach inst [$block getInsts] {
  set key [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[dict exists $powers $key]} {
    set power [dict get $powers $key]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    dict unset powers $key
    dict lappend sums $master $power
    incr applied
  } elseif {![string match TAPCELL* $master]} {
    lappend missing $inst
  }
}
set estimated 0
foreach inst $missing {
  set master [[$inst getMaster] getName]
  if {[dict exists $sums $master]} {
    set values [dict get $sums $master]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    incr estimated
  }
}
puts "Powers applied to $applied instances by name and to $estimated by cell, [expr {[llength $missing] - $estimated}] instances without power, [dict size $powers] table entries not in the database"

# Solve each rail at the bump feed points
# M8 and M9 take the extraction rules' sheet figures, as in the own power and IR check.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.44656e-3
set_layer_rc -layer M9 -resistance 8.89465e-3
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -vsrc $::env(IR_OUT)/$net_name.vsrc \
    -voltage_file $::env(IR_OUT)/$net_name.voltage.csv
}
