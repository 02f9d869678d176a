# CLOCK ARRIVALS
# Insertion delay, skew and slew over every register and SRAM clock pin, at
# one corner. The database is placed (wires estimated) or routed (a SPEF).
source flow/spc_setup.tcl
source flow/lib.tcl
set corner $::env(CLOCK_CORNER)
set_thread_count $threads
read_libraries [list $corner]
read_db $::env(CLOCK_DATABASE)
set ::clock_tree_built 1
read_sdc $sdc_func
set_parasitics
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

proc summary {values} {
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

set block [ord::get_db_block]
foreach clock {clk ring_clk} {
  set registers {}
  set srams {}
  set gates {}
  set slews {register {} sram {} gate {}}
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_register_clock"] {
    set arrival [get_property $pin arrival_max_rise]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set slew [get_property $pin slew_max]
    switch -glob $cell {
      fakeram* {
        lappend srams $arrival
        dict lappend slews sram $slew
      }
      ICG* {
        lappend gates $arrival
        dict lappend slews gate $slew
      }
      default {
        lappend registers $arrival
        dict lappend slews register $slew
      }
    }
  }
  lassign [summary $registers] low mean high
  puts [format "%s %s registers %d: insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps, clock pin slew up to %.1f ps" \
    $corner $clock [llength $registers] $low $high $mean [expr {$high - $low}] [lindex [summary [dict get $slews register]] 2]]
  if {[llength $srams]} {
    lassign [summary $srams] sram_low sram_mean sram_high
    puts [format "%s %s SRAM clock pins %d: %.1f to %.1f ps, %.1f to %.1f ps ahead of the register mean, slew up to %.1f ps" \
      $corner $clock [llength $srams] $sram_low $sram_high [expr {$mean - $sram_high}] [expr {$mean - $sram_low}] [lindex [summary [dict get $slews sram]] 2]]
  }
  if {[llength $gates]} {
    lassign [summary $gates] gate_low gate_mean gate_high
    puts [format "%s %s clock gates %d: %.1f to %.1f ps, slew up to %.1f ps" $corner $clock [llength $gates] $gate_low $gate_high [lindex [summary [dict get $slews gate]] 2]]
  }
}
