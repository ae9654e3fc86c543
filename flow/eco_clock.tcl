# Isernia-ECC clock ECO: faster balance buffers ahead of late port registers
#
# The tree stage puts BUFx2 buffers (clkbal_*, clkleaf_*) ahead of the leaves and gates that were
# early on the placement's wire estimate. On the tenth build one of them, clkleaf_98, delays the
# leaf of datapath/data_codeword[0].r2_half[14], a scan chain's first register, and after routing
# that register was clocked 50.6 ps after core_clk's mean at SS, against the 30 ps that the flow
# aims at and sign-off's 5% of the period (44 ps). A balance buffer of a faster threshold voltage
# has the same footprint and pins, so it needs no new wire.
#
# For each port register more than 30 ps after its clock's mean at SS, each balance buffer on its
# clock path, nearest the register first, is tried at the next faster voltage (R, then L, then
# SL) until the latest port register is within 30 ps. A swap is kept only if the
# latest port register gets earlier, no port register gets more than 30 ps early, and the worst
# setup slack at SS and the worst hold slack at FF each stay at or above zero, or at or above
# their value before the swap where that was below zero. Hold is judged with scan_en free, as the
# footprint ECO judges it.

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
read_db $::env(RESULTS_DIR)/5_4_eco.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# The footprint ECO wrote its parasitics beside its database. A voltage swap keeps every wire.
read_spef -corner slow $::env(RESULTS_DIR)/5_4_eco.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_4_eco.spef
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $::env(SDC_FILE)

source [file dirname [info script]]/port_registers.tcl
set port_insts [port_registers]
set limit 30e-12

# {register instance name offset} of the core_clk port registers at SS, latest first
proc port_offsets {} {
  global port_insts
  lassign [::clock_arrival::measure core_clk] name pins means
  set mean [dict get $means slow]
  set offsets {}
  dict for {pin corners} $pins {
    set inst [get_full_name [$pin instance]]
    if {[dict exists $port_insts [string map {\\ {}} $inst]]} {
      lappend offsets [list $inst [expr {[dict get $corners slow] - $mean}]]
    }
  }
  return [lsort -real -decreasing -index 1 $offsets]
}

# Worst setup slack with scan_en at 0 and worst hold slack with scan_en free, in ps
proc worst_slacks {} {
  unset_case_analysis [get_ports scan_en]
  set hold [sta::worst_slack -min]
  set_case_analysis 0 [get_ports scan_en]
  return [list [sta::worst_slack -max] $hold]
}

# The tree stage's balance buffers on a register's clock path, nearest the register first
proc balance_buffers {inst_name} {
  set block [ord::get_db_block]
  # The database keeps the brackets of a name escaped
  set inst [$block findInst [string map {[ \\[ ] \\]} [string map {\\ {}} $inst_name]]]
  if {$inst eq "NULL"} {
    error "register $inst_name not found in the database"
  }
  set net [[$inst findITerm CLK] getNet]
  set found {}
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {[regexp {^clk(bal|leaf)_[0-9]+$} [$cell getName]]} {
      lappend found $cell
    }
    set net "NULL"
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
        set net [$iterm getNet]
      }
    }
  }
  return $found
}

proc faster_master {master} {
  set name [$master getName]
  foreach {from to} {_R _L _L _SL} {
    if {[string match *_ASAP7_75t$from $name]} {
      return [[ord::get_db] findMaster [regsub "_ASAP7_75t$from\$" $name "_ASAP7_75t$to"]]
    }
  }
  return "NULL"
}

set offsets [port_offsets]
lassign [lindex $offsets 0] latest_name latest
lassign [lindex $offsets end] earliest_name earliest
lassign [worst_slacks] setup_now hold_now
puts [format "Before: latest port register %s %+.1f ps, earliest %s %+.1f ps, setup at SS %.2f ps, hold at FF %.2f ps" \
  $latest_name [expr {$latest * 1e12}] $earliest_name [expr {$earliest * 1e12}] \
  $setup_now $hold_now]

set swapped 0
foreach entry $offsets {
  lassign $entry name offset
  if {$offset <= $limit} {
    break
  }
  foreach cell [balance_buffers $name] {
    while {$latest > $limit} {
      set master [$cell getMaster]
      set faster [faster_master $master]
      if {$faster eq "NULL"} {
        break
      }
      $cell swapMaster $faster
      set trial [port_offsets]
      set trial_latest [lindex $trial 0 1]
      set trial_earliest [lindex $trial end 1]
      lassign [worst_slacks] setup_new hold_new
      if {$trial_latest < $latest && $trial_earliest >= -$limit \
          && $setup_new >= min(0.0, $setup_now) && $hold_new >= min(0.0, $hold_now)} {
        puts [format "%s: %s swapped to %s, latest port register %+.1f ps" [$cell getName] \
          [$master getName] [$faster getName] [expr {$trial_latest * 1e12}]]
        set latest $trial_latest
        set earliest $trial_earliest
        set setup_now $setup_new
        set hold_now $hold_new
        incr swapped
      } else {
        $cell swapMaster $master
        puts [format "%s: %s kept (latest %+.1f ps, earliest %+.1f ps, setup %.2f ps, hold %.2f ps with %s)" \
          [$cell getName] [$master getName] [expr {$trial_latest * 1e12}] [expr {$trial_earliest * 1e12}] \
          $setup_new $hold_new [$faster getName]]
        break
      }
    }
  }
}

set offsets [port_offsets]
puts [format "After %d swaps: latest port register %s %+.1f ps, earliest %s %+.1f ps, setup at SS %.2f ps, hold at FF %.2f ps" \
  $swapped [lindex $offsets 0 0] [expr {[lindex $offsets 0 1] * 1e12}] \
  [lindex $offsets end 0] [expr {[lindex $offsets end 1] * 1e12}] \
  $setup_now $hold_now]
if {[lindex $offsets 0 1] > $limit} {
  puts "Port registers still more than 30 ps after the mean at SS"
}

save_stage 5_5_eco_clock.odb
