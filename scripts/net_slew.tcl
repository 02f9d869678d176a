source flow/spc_setup.tcl
source flow/lib.tcl
set corner $::env(SLEW_CORNER)
set database $::env(SLEW_DATABASE)
set_thread_count 4
read_libraries [list $corner]
read_db $database
set_parasitics
set_routing

# PARASITICS
# A routed database reads SLEW_SPEF. Any other reads the global route's
# estimate when the database holds guides, else the placement's.
if {[info exists ::env(SLEW_SPEF)]} {
  read_spef $::env(SLEW_SPEF)
  set source extracted
} elseif {[string match *5_global_route* $database]} {
  estimate_parasitics -global_routing
  set source global_route
} else {
  estimate_parasitics -placement
  set source placement
}
set ::clock_tree_built 1
read_sdc $sdc_func

# WORST LOAD SLEW OF EACH SIGNAL NET
# One line a net: name, loads, half perimeter in um, driver master, driver
# slew and the worst load slew in ps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel [open $::env(SLEW_TABLE) w]
puts $channel "# $database $source $corner"
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} {
    continue
  }
  set driver ""
  set worst 0.0
  set loads 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set driver "[[$inst getMaster] getName] $slew"
    } else {
      incr loads
      set worst [expr {max($worst, $slew)}]
    }
  }
  if {$driver eq ""} {
    continue
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  puts $channel [format "%s %d %.1f %s %.1f" [$net getName] $loads $span $driver $worst]
  incr nets
}
close $channel
if {!$nets} {
  error "no net slew read from $database"
}
puts "net slew: $nets nets at $corner ($source) in $::env(SLEW_TABLE)"
