source flow/spc_setup.tcl
source flow/lib.tcl
set corner $::env(SLEW_CORNER)
set_thread_count 4
read_libraries [list $corner]
read_db $build_dir/6_final.odb
set_parasitics
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1
read_sdc $sdc_func

# SLEW AT ONE CORNER
# With the slow and fast corners loaded together, the fast corner's slew on
# a resistive wire read 294 ps where the fast corner alone reads 327 ps, so
# each corner is checked in a session of its own, against the library limit.
set_max_transition 320 [current_design]
with_output_to_variable report {
  report_check_types -max_slew -violators
}
set over [llength [lsort -unique [regexp -all -line -inline {^\S+(?=\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\))} $report]]]
puts "slew: $over pins over 320 ps at $corner on the extracted wires"
if {$over} {
  set channel [open $build_dir/slew_nets_$corner.txt w]
  puts $channel $report
  close $channel
}
