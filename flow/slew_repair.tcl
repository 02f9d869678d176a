source flow/spc_setup.tcl
source flow/lib.tcl
source flow/route_edit.tcl
set_thread_count $threads

# The corner that has pins over the limit is loaded alone, as it was checked.
set corner [lindex [lmap corner {SS FF} {expr {[file exists $build_dir/slew_nets_$corner.txt] ? $corner : [continue]}}] 0]
if {$corner eq ""} {
  error "no corner has pins over the slew limit"
}
read_libraries [list $corner]
read_db $build_dir/6_final.odb
set_parasitics
set_routing
set_dont_use $repair_dont_use
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1
read_sdc $sdc_func
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# REPAIR ON EXTRACTED WIRES
# Only pins over the library's limits are repaired, on the wires that
# extraction gave, and the new buffers are placed into the gaps of the
# removed fill while every other cell stays locked.
remove_fillers
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25
global_route -start_incremental
# The far loads of a resistive wire get a buffer of their own at their
# centre, since resizing repair leaves a driver that is already the largest.
set loads {}
set channel [open $build_dir/slew_nets_$corner.txt]
foreach line [split [read $channel] \n] {
  if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name]} {
    set pin [get_pins $name]
    dict set loads [get_full_name [get_nets -of_objects $pin]] $name 1
  }
}
close $channel
set index 0
dict for {net pins} $loads {
  set xs {}
  set ys {}
  foreach name [dict keys $pins] {
    set inst [[ord::get_db_block] findInst [file dirname $name]]
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {([tcl::mathop::+ {*}$xs] / double([llength $xs])) / $dbu}]
  set y [expr {([tcl::mathop::+ {*}$ys] / double([llength $ys])) / $dbu}]
  set master [expr {[dict size $pins] > 16 ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
  insert_buffer -buffer_cell $master -net $net -load_pins [dict keys $pins] -location [list $x $y] \
    -buffer_name slew_split_$index -net_name slew_split_net_$index
  puts [format "slew repair: %s drives %d far loads of %s at (%.1f, %.1f)" $master [dict size $pins] $net $x $y]
  incr index
}

set added {}
set statuses {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  } else {
    lappend added $inst
  }
}
detailed_placement
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement -verbose
puts "slew repair: [llength $added] buffers added at $corner"
if {![llength $added]} {
  error "slew repair added nothing"
}

# ROUTING
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched $net 1
    }
  }
}
foreach net [dict keys $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "slew repair: [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $reports/6_slew_repair_congestion.rpt

# ROUTE, FILL AND SAVE
route_edit $reports/6_slew_repair_drc.rpt 6_final
