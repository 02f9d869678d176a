source flow/spc_setup.tcl
source flow/lib.tcl
set corner $::env(SLEW_CORNER)
set_thread_count 4
read_libraries [list $corner]

# SLEW AT ONE CORNER
# With the slow and fast corners loaded together, the fast corner's slew on
# a resistive wire read 294 ps where the fast corner alone reads 327 ps, so
# each corner is checked in a session of its own.
#
# By default the routed database is read with its extracted wires and held to
# the library's 320 ps limit; pins over it are written to slew_nets_CORNER.txt
# for flow/slew_repair.tcl. SLEW_STAGE=5_global_route reads the global route
# with its estimated wires instead, against SLEW_LIMIT, and only reports.
set stage 6_final
if {[info exists ::env(SLEW_STAGE)]} {
  set stage $::env(SLEW_STAGE)
}
set limit 320
if {[info exists ::env(SLEW_LIMIT)]} {
  set limit $::env(SLEW_LIMIT)
}
read_db $build_dir/$stage.odb
set_parasitics
set_routing
if {$stage eq "6_final"} {
  read_spef $build_dir/6_final.spef
} else {
  estimate_parasitics -global_routing
}
set ::clock_tree_built 1
read_sdc $sdc_func

set_max_transition $limit [current_design]
with_output_to_variable report {
  report_check_types -max_slew -violators
}
set over [llength [lsort -unique [regexp -all -line -inline {^\S+(?=\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\))} $report]]]

# The worst slew of any pin, whether over the limit or not.
set worst 0.0
foreach pin [get_pins -hierarchical *] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
if {$worst == 0.0} {
  error "slew check read no slew at $corner"
}
set wires [expr {$stage eq "6_final" ? "the extracted wires" : "the global route's estimated wires"}]
puts [format "slew: %d pins over %s ps at %s on %s, worst %.1f ps at %s" $over $limit $corner $wires $worst $worst_pin]
if {$over && $stage eq "6_final"} {
  set channel [open $build_dir/slew_nets_$corner.txt w]
  puts $channel $report
  close $channel
}
