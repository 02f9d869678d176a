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
set_parasitics

# Placement estimates, or the extracted wires of a sign-off run.
if {[info exists ::env(ECO_SPEF_DIR)]} {
  foreach corner {SS FF} {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
  }
} else {
  estimate_parasitics -placement
}

# CONSTRAINTS
# Read after the parasitics, since the port budgets count from the mean
# clock arrival. In shift mode scan_en is held on the scan flops' SE pins, as
# in flow/mode_check.tcl, so the clock gates pass the clock.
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
report_grant $::env(ECO_LABEL) $mode
