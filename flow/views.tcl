source flow/spc_setup.tcl
source flow/lib.tcl

# HAND-OFF VIEWS
# One corner and one mode a session (VIEW_CORNER, VIEW_MODE): with several
# corners loaded, the fast timing model takes the slow clock-to-output and
# hides hold at the top. The SS session of func extracts the parasitics and
# writes the abstract and the netlists.
set design $::env(VIEW_DESIGN)
set base $::env(VIEW_BASE)
set views $::env(VIEW_OUT)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set_thread_count $::env(VIEW_THREADS)
file mkdir $views
read_libraries [list $corner]
read_db $base/6_final.odb

# CONSTRAINTS
# The timing model must not count the driving cell of the clock port into
# every arc, so func is read without set_driving_cell. The held commands and
# the derates, which the model's corrections take off, are replayed once the
# model is written, ahead of the SDC view.
set ::clock_tree_built 1
set held_driving_cells {}
set derates {}
if {$mode eq "func"} {
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {
    lappend ::held_driving_cells $args
  }
  rename set_timing_derate sdc_set_timing_derate
  proc set_timing_derate {args} {
    lappend ::derates $args
    sdc_set_timing_derate {*}$args
  }
}
read_sdc [set sdc_$mode]
if {$mode eq "func"} {
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell
  rename set_timing_derate {}
  rename sdc_set_timing_derate set_timing_derate
}

# PARASITICS
# The kit's rules hold one process model (DensityModel 0), so a single
# extraction serves SS, TT and FF.
set spef $views/$design.spef
if {$corner eq "SS" && $mode eq "func"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef.tmp
  file rename -force $spef.tmp $spef
}
read_spef $spef

# PORT TIMING WITH AND WITHOUT DERATES
# write_timing_model sets the SDC's derates aside, so its setup and hold
# values are nominal and were 20 to 30 ps optimistic at SS against the flat
# block. Each input's values are moved by what the derates change in its
# required times here. The writer also gives the supplies as signal inputs,
# and they become pg_pin groups.
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc port_required {} {
  set required {}
  foreach port [all_inputs -no_clocks] {
    set pin [sta::get_port_pin $port]
    set figures {}
    foreach side {max min} {
      foreach edge {rise fall} {
        set slack [get_property $port slack_${side}_$edge]
        set arrival [get_property $pin arrival_${side}_$edge]
        if {![finite $slack] || ![finite $arrival]} {
          lappend figures INF
        } elseif {$side eq "max"} {
          lappend figures [expr {$arrival + $slack}]
        } else {
          lappend figures [expr {$arrival - $slack}]
        }
      }
    }
    dict set required [get_full_name $port] $figures
  }
  return $required
}

proc supply_ports {} {
  set supplies {}
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction in {power ground}} {
      dict set supplies [get_full_name $port] [expr {$direction eq "power" ? "primary_power" : "primary_ground"}]
    }
  }
  return $supplies
}

# The reset inputs are bounded by set_max_delay -ignore_clock_latency, which
# the model's setup arc cannot carry: it counts from the clock pin, less the
# clock latency. Their arcs are set to the delay to the synchronizer plus its
# setup, so that the same bound at the top holds them to the same time.
proc bounded_inputs {} {
  set inputs {}
  foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    if {[$end is_path_delay]} {
      lappend inputs [get_full_name [get_property $end startpoint]]
    }
  }
  set bounds {}
  foreach name [lsort -unique $inputs] {
    set port [get_ports $name]
    set figures {}
    foreach edge {rise fall} {
      set arrival [get_property [sta::get_port_pin $port] arrival_max_$edge]
      set end [lindex [find_timing_paths -${edge}_from $port -path_delay max] 0]
      lappend figures [expr {[sta::time_sta_ui [$end data_arrival_time]] - $arrival + [sta::time_sta_ui [$end margin]]}]
    }
    dict set bounds $name $figures
  }
  return $bounds
}

# The model is written before any other timing: written after a report in
# the same session, its clock-to-output came out 11 ps over the nominal
# arrival at the port.
if {$mode eq "func"} {
  set model $views/${design}_$corner.lib
  write_timing_model -library_name ${design}_$corner $model.tmp
  set derated [port_required]
  set bounds [bounded_inputs]
  unset_timing_derate
  set nominal [port_required]
  set supplies [supply_ports]
}

# MODEL CORRECTIONS
# These follow the writer's layout: each pin and timing group opens on a line
# of its own, and each table has one values line.
proc shift_values {line offset} {
  regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail
  set shifted {}
  foreach value [split $values ,] {
    lappend shifted [format %.5f [expr {[string trim $value] + $offset}]]
  }
  return "$head[join $shifted ,]$tail"
}

proc correct_model {file} {
  global derated nominal bounds supplies
  set channel [open $file]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  set out {}
  set group {}
  set pin ""
  set supply ""
  foreach line $lines {
    if {[regexp {^(\s*)nom_voltage\s*:\s*([0-9.]+);} $line -> indent voltage]} {
      lappend out $line
      dict for {name role} $supplies {
        lappend out "${indent}voltage_map ($name, [expr {$role eq "primary_power" ? $voltage : 0.0}]);"
      }
      continue
    }
    if {[regexp {^(\s*)pin\("([^"]+)"\)} $line -> indent pin]} {
      if {[dict exists $supplies $pin]} {
        set supply $pin
        lappend out "${indent}pg_pin(\"$pin\") \{" "$indent  voltage_name : $pin;" "$indent  pg_type : [dict get $supplies $pin];"
        continue
      }
      set supply ""
      lappend out $line
      continue
    }
    if {$supply ne "" && [regexp {^\s*(direction|capacitance)\s*:} $line]} {
      continue
    }
    if {[regexp {^\s*timing\(\)} $line]} {
      set group [list $line]
      continue
    }
    if {![llength $group]} {
      lappend out $line
      continue
    }
    lappend group $line
    if {![regexp {^      \}$} $line]} {
      continue
    }

    # One timing group of $pin is complete
    regexp {timing_type : (\w+);} [join $group \n] -> type
    set table ""
    set corrected {}
    foreach entry $group {
      regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)} $entry -> table
      if {[string match *values(* $entry]} {
        set edge [expr {[string match rise* $table] || $table eq "cell_rise" ? 0 : 1}]
        switch -glob $type {
          setup_* {
            if {[dict exists $bounds $pin]} {
              regexp {values\("([^"]*)"} $entry -> value
              set entry [shift_values $entry [expr {[lindex [dict get $bounds $pin] $edge] - $value}]]
            } else {
              set entry [shift_values $entry [expr {[lindex [dict get $nominal $pin] $edge] - [lindex [dict get $derated $pin] $edge]}]]
            }
          }
          hold_* {
            set entry [shift_values $entry [expr {[lindex [dict get $derated $pin] [expr {2 + $edge}]] - [lindex [dict get $nominal $pin] [expr {2 + $edge}]]}]]
          }
        }
      }
      lappend corrected $entry
    }
    lappend out {*}$corrected
    set group {}
    set type ""
  }
  set channel [open $file w]
  puts $channel [join $out \n]
  close $channel
}

# VIEWS
if {$mode eq "func"} {
  correct_model $model.tmp
  file rename -force $model.tmp $model
  foreach command $derates {
    set_timing_derate {*}$command
  }
  foreach command $held_driving_cells {
    set_driving_cell {*}$command
  }
}
if {$corner eq "SS"} {
  write_sdc -no_timestamp $views/${design}_$mode.sdc
}
if {$corner eq "SS" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog $views/$design.v
  write_verilog -include_pwr_gnd $views/${design}_pg.v
}
puts "views: $design $corner $mode written to $views"
