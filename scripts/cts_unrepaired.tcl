# CLOCK STAGE WITHOUT TIMING REPAIR
# flow/cts.tcl as it stands, in UNREPAIRED_DIR (which holds a copy of the
# stage's 3_place.odb), with its setup and hold repair and its stage check
# left out. The class table of a grade's trial is read on the result.
rename source tcl_source
proc source {file} {
  uplevel 1 [list tcl_source $file]
  if {$file eq "flow/spc_setup.tcl"} {
    set ::build_dir $::env(UNREPAIRED_DIR)
  }
  if {$file eq "flow/modes.tcl"} {
    proc ::check_modes {args} {
      puts "unrepaired: stage check left out"
    }
  }
}

rename repair_timing flow_repair_timing
proc repair_timing {args} {
  puts "unrepaired: repair_timing $args left out"
}

source flow/cts.tcl
