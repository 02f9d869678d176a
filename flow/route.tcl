source flow/spc_setup.tcl
source flow/lib.tcl
source flow/repair.tcl
source flow/modes.tcl

set_thread_count $threads
read_libraries
read_db $build_dir/4_cts.odb
set_parasitics
set_routing
set_dont_use $repair_dont_use
set reports $build_dir/reports
file mkdir $reports

# GLOBAL ROUTE
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25
global_route -congestion_iterations 50 -congestion_report_file $reports/5_congestion.rpt -verbose
estimate_parasitics -global_routing

# CONSTRAINTS
# The SDC counts the port budgets from the registers' mean clock arrival when
# it is read, so it is read once the routed clock nets have their estimate.
# scan_en and test_mode stay free, as in the clock stage.
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports {scan_en test_mode}]
reserve_region
time_bypass

# The scan inputs' hold counts from the register mean arrival, which moved by
# up to 18 ps between the estimated and the extracted tree, and the first
# routed layouts kept under 2 ps of it. Repair sees those inputs 30 ps early.
set_input_delay {*}[at_mean_arrival clk] -min -30 [get_ports {scan_in[*]}]
report_stage 5_global_route_first

# REPAIR AFTER GLOBAL ROUTE
# A grade may set route_slew_margin for the repair on the global route's
# wires (flow/spc_fast.tcl).
set route_margin [expr {[info exists route_slew_margin] ? $route_slew_margin : $slew_margin}]
repair_design -slew_margin $route_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_congestion_repair_design.rpt
estimate_parasitics -global_routing

repair_timing -setup -repair_tns 100
repair_hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_congestion_repair_timing.rpt
estimate_parasitics -global_routing

# SLEW ON THE FINAL GLOBAL ROUTE
# With route_slew_margin the slew is repaired again on the last global route,
# in rounds until the repair changes nothing. The timing repair's buffer
# removal can merge loads onto one driver, and an incremental route can
# lengthen a net whose cells were legalized: on the third fast base a BUFx24
# with 123 loads read 287 ps at FF after the last route, where a fresh
# repair on that route buffers it to 138 ps.
proc cell_list {} {
  return [lmap inst [[ord::get_db_block] getInsts] {list [$inst getName] [[$inst getMaster] getName]}]
}
if {[info exists route_slew_margin]} {
  for {set round 1} {$round <= 3} {incr round} {
    set before [cell_list]
    repair_design -slew_margin $route_margin -cap_margin $cap_margin
    if {[cell_list] eq $before} {
      puts "slew rounds: round $round changed nothing"
      break
    }
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/5_congestion_slew_$round.rpt
    estimate_parasitics -global_routing
    puts "slew rounds: round $round repaired"
  }
  if {$round > 3} {
    puts "slew rounds: the third round still repaired"
  }
}
report_stage 5_global_route

save_stage 5_global_route
check_modes 5_global_route

# SLEW ON THE GLOBAL ROUTE
# Each corner in a session of its own, against the repair's target, so the
# log shows whether any pin comes within the margin before detailed routing.
if {[info exists route_slew_margin]} {
  set target [expr {320.0 * (1.0 - $route_slew_margin / 100.0)}]
  foreach corner {SS FF} {
    exec env SLEW_CORNER=$corner SLEW_STAGE=5_global_route SLEW_LIMIT=$target \
      openroad -no_init -exit flow/slew_check.tcl > $build_dir/logs/5_slew_check_$corner.log 2>@1
    set channel [open $build_dir/logs/5_slew_check_$corner.log]
    set line [regexp -inline -line {^slew: .*} [read $channel]]
    close $channel
    if {$line eq ""} {
      error "the slew check at global route for $corner printed no result"
    }
    puts [lindex $line 0]
  }
}

# FILL
# Every row is filled before detailed routing, so the router sees the fill.
# Each Vt flavor has its own filler, since the implant must match the
# neighbours. Decap cells are left out, since their M1 could meet the wires.
filler_placement [concat {*}[lmap flavor $vt_flavors {list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor}]]
check_placement -verbose
global_connect

# DETAILED ROUTE
detailed_route -output_drc $reports/6_route_drc.rpt -drc_report_iter_step 5 -verbose 1
check_placement -verbose
global_connect

# The database is written ahead of any extraction, which drops the router's
# patches. slew.tcl extracts in a session of its own.
save_stage 6_final
write_def $build_dir/6_final.def
