source flow/spc_setup.tcl
source flow/lib.tcl
source flow/modes.tcl
set build_dir build/spc_b
if {[info exists ::env(ECO_OUT)]} {
  set build_dir $::env(ECO_OUT)
}
if {[info exists ::env(ECO_THREADS)]} {
  set threads $::env(ECO_THREADS)
}

# EXTRACTION
# The patched database is extracted in a session of its own, as the base's
# is by flow/slew.tcl, and both modes are timed on it. A miss in either mode
# stops the ECO before its GDS is written.
set_thread_count $threads
read_libraries
read_db $build_dir/6_final.odb
set_parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_final.spef
check_modes 6_final $build_dir
