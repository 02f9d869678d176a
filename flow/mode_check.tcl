source flow/spc_setup.tcl
source flow/lib.tcl
set stage $::env(CHECK_STAGE)
set mode $::env(CHECK_MODE)
set stage_dir $build_dir
if {[info exists ::env(CHECK_DIR)]} {
  set stage_dir $::env(CHECK_DIR)
}
set sdc [set sdc_$mode]
if {[info exists ::env(CHECK_SDC_$mode)]} {
  set sdc $::env(CHECK_SDC_$mode)
}
set_thread_count 4
read_libraries
read_db $stage_dir/$stage.odb
set_parasitics
set_routing

# PARASITICS
switch $stage {
  4_cts {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  5_global_route {
    estimate_parasitics -global_routing
  }
  6_final {
    read_spef $stage_dir/6_final.spef
  }
  default {
    error "no parasitics for stage $stage"
  }
}

# CONSTRAINTS
# The port budgets count from the registers' mean clock arrival when the SDC
# is read, so it is read once the clock nets have their parasitics.
#
# OpenSTA passes no clock edge through an ICG whose test enable is held at 1,
# which in shift mode would leave every gated register and SRAM untimed and
# out of that mean. The shift SDC's scan enable is therefore held on the scan
# flops' SE pins instead, and the clock gates see it free, so their clocks
# propagate as they do on silicon.
if {$mode eq "shift"} {
  rename set_case_analysis sdc_set_case_analysis
  proc set_case_analysis {value objects} {
    if {[llength $objects] == 1 && [get_full_name $objects] eq "scan_en"} {
      set scan_flops [get_cells -filter "ref_name =~ SDFH*"]
      set objects [get_pins -of_objects $scan_flops -filter "name == SE"]
      puts "mode check: scan_en held at $value on [llength $objects] scan flop SE pins"
    }
    sdc_set_case_analysis $value $objects
  }
}
set ::clock_tree_built 1
read_sdc $sdc
if {$mode eq "shift"} {
  rename set_case_analysis {}
  rename sdc_set_case_analysis set_case_analysis
}

# SLACK
set figures [list stage=$stage mode=$mode]
set negative {}
foreach corner {SS FF} {
  foreach {check kind} {max setup min hold} {
    set slack [worst_slack -$check -corner $corner]
    if {![string is double -strict $slack]} {
      puts "FAIL $stage $mode: no $kind slack at $corner ($slack)"
      exit 1
    }
    lappend figures [format "%s_%s_ps=%.1f" $kind $corner $slack]
    if {$slack < 0} {
      lappend negative "$kind at $corner"
    }
    report_checks -path_delay $check -corner $corner -group_path_count 3 -digits 1 \
      > $stage_dir/reports/$stage.$mode.$kind.$corner.rpt
  }
}
puts "modes: [join $figures]"
if {[llength $negative]} {
  puts "FAIL $stage $mode: negative slack ([join $negative {, }])"
  exit 1
}
puts "PASS $stage $mode"
