source flow/spc_setup.tcl
source flow/lib.tcl
source flow/eco_query.tcl
if {[info exists ::env(ECO_THREADS)]} {
  set threads $::env(ECO_THREADS)
}
set mode $::env(ECO_MODE)

set_thread_count $threads
read_libraries
read_db $::env(ECO_DATABASE)
set ::clock_tree_built 1
read_sdc constraints/spc_$mode.sdc
set_parasitics

# Placement estimates, or the extracted wires of a sign-off run.
if {[info exists ::env(ECO_SPEF_DIR)]} {
  foreach corner {SS FF} {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
  }
} else {
  estimate_parasitics -placement
}
report_grant $::env(ECO_LABEL) $mode
