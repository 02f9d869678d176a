source flow/spc_setup.tcl
source flow/lib.tcl
set corner $::env(CHECK_CORNER)
set table $::env(CHECK_TABLE)
if {[info commands set_thread_count] ne ""} {
  set_thread_count 1
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
set failures 0

# Slack of each port: setup and hold through the port, or its role if it
# carries none (a clock, or a constant under case analysis).
proc port_figures {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set figures {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction in {power ground}} {
      continue
    }
    if {$name in $clock_ports} {
      dict set figures $name [list $direction clock]
    } elseif {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
      dict set figures $name [list $direction constant]
    } else {
      dict set figures $name [list $direction [get_property $port slack_max] [get_property $port slack_min]]
    }
  }
  return $figures
}

if {$::env(CHECK_PART) eq "flat"} {
  # FLAT BLOCK
  read_libraries [list $corner]
  read_db $::env(CHECK_DATABASE)
  set ::clock_tree_built 1
  read_sdc $sdc_func
  read_spef $::env(CHECK_SPEF)

  set channel [open $table.tmp w]
  foreach {key pin} [array get ::clock_arrival::chosen] {
    lassign [split $key ,] clock label
    set pin [get_pins $label]
    puts $channel [list reference $clock $label [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  dict for {name figures} [port_figures] {
    puts $channel [list port $name {*}$figures]
  }

  # The model has one clock-to-output arc, the latest, so at each output its
  # hold slack gains the nominal spread between earliest and latest arrival.
  unset_timing_derate
  foreach port [all_outputs] {
    set pin [sta::get_port_pin $port]
    set spread 0.0
    foreach edge {rise fall} {
      set late [get_property $pin arrival_max_$edge]
      set early [get_property $pin arrival_min_$edge]
      if {[finite $late] && [finite $early]} {
        set spread [expr {max($spread, $late - $early)}]
      }
    }
    puts $channel [list spread [get_full_name $port] $spread]
  }
  close $channel
  file rename -force $table.tmp $table
  puts "flat block: [llength [get_ports *]] ports written to $table"
  exit 0
}

# MODEL IN A ONE-INSTANCE WRAPPER
set flat_ports {}
set references {}
set spreads {}
set channel [open $table]
while {[gets $channel line] >= 0} {
  switch [lindex $line 0] {
    reference { dict set references [lindex $line 1] [lrange $line 3 4] }
    port { dict set flat_ports [lindex $line 1] [lrange $line 2 end] }
    spread { dict set spreads [lindex $line 1] [lindex $line 2] }
  }
}
close $channel
if {![dict size $flat_ports] || ![dict size $references]} {
  puts "FAIL $table holds no ports or no reference registers"
  exit 1
}

foreach flavor $vt_flavors {
  foreach lib [cell_libs $flavor $corner] {
    read_liberty $lib
  }
}
read_liberty $macro_lib
read_liberty $::env(CHECK_LIB)
set channel [open $::env(CHECK_LIB)]
regexp {library\s*\(\s*"?([^\s")]+)} [read $channel 200] -> library
close $channel
set cell [lindex [get_lib_cells $library/*] 0]
set cell_name [get_name $cell]

# Ports of the model, bit by bit, and the buses for the wrapper
set model_ports {}
set buses {}
foreach port [get_lib_pins -of_objects $cell] {
  if {[$port is_bus]} {
    continue
  }
  set name [get_name $port]
  set direction [get_property $port direction]
  if {$direction in {power ground}} {
    continue
  }
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
    dict lappend buses $bus $bit
  } else {
    dict set buses $name {}
  }
  dict set model_ports $name $direction
}
foreach name [dict keys $flat_ports] {
  if {![dict exists $model_ports $name]} {
    fail "port $name is in the flat block and not in the model"
  }
}
foreach name [dict keys $model_ports] {
  if {![dict exists $flat_ports $name]} {
    fail "port $name is in the model and not in the flat block"
  }
}

# The wrapper takes every port of the model under its own name.
set wrapper $table.wrapper.v
set channel [open $wrapper w]
puts $channel "module spc_wrapper ([join [dict keys $buses] {, }]);"
dict for {bus bits} $buses {
  set name [expr {[llength $bits] ? "$bus\[[lindex $bits 0]\]" : $bus}]
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  puts $channel "  [dict get $model_ports $name] $range$bus;"
}
set connections {}
foreach bus [dict keys $buses] {
  lappend connections ".$bus\($bus\)"
}
puts $channel "  $cell_name u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design spc_wrapper

# PORT BUDGETS
# The SDC gives the port delays against a reference register, which is
# inside the model. Each delay is given against the clock instead, with the
# register's arrival in the flat block added: late for -max, early for -min.
proc move_port_delay {command sign arguments} {
  set positional {}
  set flags {}
  set sides {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -clock {
        set clock [lindex $arguments [incr index]]
        lappend flags -clock $clock
      }
      -reference_pin {
        set reference [lindex $arguments [incr index]]
      }
      -max - -min {
        lappend sides $word
      }
      default {
        if {[string match -* $word] && ![string is double $word]} {
          lappend flags $word
        } else {
          lappend positional $word
        }
      }
    }
  }
  if {![info exists reference]} {
    return [$command {*}$arguments]
  }
  lassign $positional delay ports
  if {![llength $sides]} {
    set sides {-max -min}
  }
  foreach side $sides {
    lassign [dict get $::references $clock] late early
    set arrival [expr {$side eq "-max" ? $late : $early}]
    $command {*}$flags $side [expr {$delay + $sign * $arrival}] $ports
  }
}
rename set_input_delay sdc_set_input_delay
rename set_output_delay sdc_set_output_delay
proc set_input_delay {args} {
  move_port_delay sdc_set_input_delay 1 $args
}
proc set_output_delay {args} {
  move_port_delay sdc_set_output_delay -1 $args
}

set ::clock_tree_built 1
read_sdc $sdc_func
# COMPARISON
# Every port's setup and hold slack, model less flat block, in ps.
set tolerance $::env(CHECK_TOLERANCE)
set model_figures [port_figures]
set worst {setup 0.0 hold 0.0}
set worst_port {setup - hold -}
set compared 0
dict for {name flat} $flat_ports {
  if {![dict exists $model_figures $name]} {
    continue
  }
  set model [dict get $model_figures $name]
  if {[lindex $flat 0] ne [lindex $model 0]} {
    fail "port $name is an [lindex $flat 0] of the flat block and an [lindex $model 0] of the model"
    continue
  }
  if {[llength $flat] != 3 || [llength $model] != 3} {
    if {[lrange $flat 1 end] ne [lrange $model 1 end]} {
      fail "port $name: flat block [lrange $flat 1 end], model [lrange $model 1 end]"
    }
    continue
  }
  foreach check {setup hold} flat_slack [lrange $flat 1 2] model_slack [lrange $model 1 2] {
    if {$flat_slack eq "INF" && $model_slack eq "INF"} {
      continue
    }
    if {![finite $flat_slack] || ![finite $model_slack]} {
      fail "port $name $check: flat block $flat_slack, model $model_slack"
      continue
    }
    set difference [expr {$model_slack - $flat_slack}]
    set allowed $tolerance
    if {$check eq "hold" && [dict exists $spreads $name]} {
      set allowed [expr {$tolerance + [dict get $spreads $name]}]
    }
    incr compared
    puts [format "port %s %s flat %.1f model %.1f difference %+.1f allowed %.1f" $name $check $flat_slack $model_slack $difference $allowed]
    if {abs($difference) > abs([dict get $worst $check])} {
      dict set worst $check $difference
      dict set worst_port $check $name
    }
    if {abs($difference) > $allowed} {
      fail [format "port %s %s slack: flat block %.1f ps, model %.1f ps, %+.1f ps beyond %.1f" $name $check $flat_slack $model_slack $difference $allowed]
    }
  }
}
foreach check {setup hold} {
  puts [format "worst %s difference %+.1f ps at %s" $check [dict get $worst $check] [dict get $worst_port $check]]
}
if {!$compared} {
  fail "no port slack compared"
}
if {$failures} {
  puts "FAIL $cell_name at $corner: $failures ports or figures out of line"
  exit 1
}
puts "PASS $cell_name at $corner: $compared slacks of [dict size $flat_ports] ports within $tolerance ps of the flat block"
