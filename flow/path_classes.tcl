source flow/spc_setup.tcl
source flow/lib.tcl
source flow/eco_query.tcl
package require json
set database $::env(CLASS_DATABASE)
set mode $::env(CLASS_MODE)
set stage [file rootname [file tail $database]]
set b_grant_cost 41.0
if {[info exists ::env(B_GRANT_COST_PS)]} {
  set b_grant_cost $::env(B_GRANT_COST_PS)
}
set_thread_count 4
read_libraries {SS}
read_db $database
set_parasitics
set_routing
set block [ord::get_db_block]

# PARASITICS
switch -glob $stage {
  4_cts* {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  5_global_route* {
    estimate_parasitics -global_routing
  }
  6_final* {
    read_spef [file rootname $database].spef
  }
  default {
    error "no parasitics for stage $stage"
  }
}

# CONSTRAINTS
if {$mode eq "shift"} {
  rename set_case_analysis sdc_set_case_analysis
  proc set_case_analysis {value objects} {
    if {[llength $objects] == 1 && [get_full_name $objects] eq "scan_en"} {
      set objects [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SE"]
    }
    sdc_set_case_analysis $value $objects
  }
}
set ::clock_tree_built 1
read_sdc [set sdc_$mode]
if {$mode eq "shift"} {
  rename set_case_analysis {}
  rename sdc_set_case_analysis set_case_analysis
}

# CLASSES
# Classes may overlap. The B grant does not exist on a base database, so its
# row is the base grant's slack less the cost of the release's ECO.
set srams [get_cells -filter "ref_name == $macro_master"]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input && name != clk"]
set walker_inputs [get_ports {walker_req_valid walker_req_op walker_req_slot[*] walker_req_vector[*]}]
set parity_data [get_pins -of_objects [get_cells u_write_queue.entry_parity*] -filter "name == D"]
set reconciler_data [get_pins -of_objects [get_cells u_reconciler.*] -filter "name == D"]
set grant_pins [get_pins [lmap inst [grant_copies] {string cat [$inst getName] / [lindex [output_pins $inst] 0]}]]

set classes [list \
  "west inputs" [list -from [get_ports lookup*]] \
  "east inputs" [list -from [get_ports {commit_* drain_*}]] \
  "east outputs" [list -to [get_ports {result* replay_*}]] \
  "walker inputs to the parity" [list -from $walker_inputs -to $parity_data] \
  "walker inputs, all" [list -from $walker_inputs] \
  "SRAM address and write" [list -to $sram_inputs] \
  "SRAM read" [list -from $srams] \
  "base write grant" [list -through $grant_pins] \
  "reconciler match and drain" [list -to $reconciler_data] \
  "ring crossing, clk to ring_clk" [list -from [get_clocks clk] -to [get_clocks ring_clk]] \
  "ring crossing, ring_clk to clk" [list -from [get_clocks ring_clk] -to [get_clocks clk]] \
  "reset inputs" [list -from [get_ports {rst_n ring_rst_n}]] \
  "all" {}]

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Cell and wire delay of the worst path of a class, from the JSON report.
# An entry with a capacitance is a driver pin, reached through its cell; any
# other is an input pin, reached through the wire.
proc path_split {selection} {
  close [file tempfile scratch path_classes.json]
  report_checks -path_delay max -corner SS {*}$selection -format json > $scratch
  set channel [open $scratch]
  set text [read $channel]
  close $channel
  file delete $scratch
  set check [lindex [dict get [json::json2dict $text] checks] 0]
  set entries [dict get $check source_path]
  set cell 0.0
  set wire 0.0
  set cells 0
  set previous [dict get [lindex $entries 0] arrival]
  foreach entry [lrange $entries 1 end] {
    set arrival [dict get $entry arrival]
    set delay [ps [expr {$arrival - $previous}]]
    set previous $arrival
    if {[dict exists $entry capacitance]} {
      set cell [expr {$cell + $delay}]
      incr cells
    } else {
      set wire [expr {$wire + $delay}]
    }
  }
  return [list $cell $wire $cells [dict get $check startpoint] [dict get $check endpoint]]
}

puts [format "classes: stage=%s mode=%s corner=SS" $stage $mode]
puts [format "%-32s %9s %9s %9s %9s %6s  %s" class worst_ps failing cell_ps wire_ps cells "worst path"]
set grant_slack ""
foreach {name selection} $classes {
  set worst [lindex [find_timing_paths -path_delay max -corner SS {*}$selection -group_path_count 1 -sort_by_slack] 0]
  if {$worst eq ""} {
    puts "FAIL class $name: no path"
    exit 1
  }
  set slack [ps [$worst slack]]
  if {![string is double -strict $slack]} {
    puts "FAIL class $name: slack $slack does not read"
    exit 1
  }
  set failing {}
  foreach end [find_timing_paths -path_delay max -corner SS {*}$selection -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1] {
    dict set failing [get_full_name [$end pin]] 1
  }
  set split_selection $selection
  if {![llength $selection]} {
    set split_selection [list -from [get_property $worst startpoint] -to [$worst pin]]
  }
  lassign [path_split $split_selection] cell wire cells start end
  puts [format "%-32s %9.1f %9d %9.1f %9.1f %6d  %s -> %s" $name $slack [dict size $failing] $cell $wire $cells $start $end]
  if {$name eq "base write grant"} {
    set grant_slack $slack
  }
}
puts [format "%-32s %9.1f %9s %9s %9s %6s  base write grant less %.0f ps" "B grant, estimated" \
  [expr {$grant_slack - $b_grant_cost}] - - - - $b_grant_cost]

# VT MIX
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  incr cells
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
puts [format "vt: %d of %d standard cells SLVT (%.2f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
