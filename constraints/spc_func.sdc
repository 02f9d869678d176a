# GRADE
# The release's figures. A speed grade's own SDC sets these first and then
# sources this file (constraints/spc_fast_func.sdc), so every grade reads the
# same constraints with its own period, port budgets and bounds.
foreach {name value} {core_period 1111 west_budget 400 east_budget 445 north_budget 555 crossing_bound 1111 reset_bound 1111} {
  if {![info exists $name]} {
    set $name $value
  }
}

# CLOCKS
set ring_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# MODE
# Functional mode holds scan shift off, so the scan multiplexers pass the data
# inputs and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Functional mode uses the reset synchronizers, not the test bypass.
set_case_analysis 0 [get_ports test_mode]

source [file dirname [info script]]/spc_common.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# West lookups
set_input_delay {*}$core -max $west_budget [get_ports lookup*]
set_input_delay {*}$core -min 0 [get_ports lookup*]

# East commits, drains, results and replay flags
set_input_delay {*}$core -max $east_budget [get_ports {commit_* drain_*}]
set_input_delay {*}$core -min 0 [get_ports {commit_* drain_*}]
set_output_delay {*}$core -max $east_budget [get_ports {result* replay_*}]
set_output_delay {*}$core -min 0 [get_ports {result* replay_*}]

# North walker
set walker_inputs [get_ports {walker_req_valid walker_req_op walker_req_slot[*] walker_req_vector[*]}]
set walker_outputs [get_ports {walker_req_ready walker_ack_valid walker_ack_count[*]}]
set_input_delay {*}$core -max $north_budget $walker_inputs
set_input_delay {*}$core -min 0 $walker_inputs
set_output_delay {*}$core -max $north_budget $walker_outputs
set_output_delay {*}$core -min 0 $walker_outputs

# South ring, 40% of the ring period
set ring_inputs [get_ports {ring_in_valid ring_in_flit[*] ring_node_id[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_flit[*]}]
set_input_delay {*}$ring -max [expr {0.4 * $ring_period}] $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max [expr {0.4 * $ring_period}] $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# South scan, 40% of the period of the chain's clock
set_input_delay {*}$core -max [expr {0.4 * $core_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max [expr {0.4 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
set_input_delay {*}$ring -max [expr {0.4 * $ring_period}] [get_ports scan_ring_in]
set_input_delay {*}$ring -min 0 [get_ports scan_ring_in]
set_output_delay {*}$ring -max [expr {0.4 * $ring_period}] [get_ports scan_ring_out]
set_output_delay {*}$ring -min 0 [get_ports scan_ring_out]

# South resets, bounded in the common part
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
