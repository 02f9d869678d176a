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
set_max_transition 320 [current_design]
repair_design -slew_margin 0 -cap_margin 0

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
route_edit $reports/6_slew_repair_drc.rpt

# FILL
filler_placement [concat {*}[lmap flavor $vt_flavors {list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor}]]
check_placement -verbose
global_connect

save_stage 6_final
write_def $build_dir/6_final.def
