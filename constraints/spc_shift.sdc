# GRADE
# The release's bounds. A speed grade's own SDC sets these first and then
# sources this file (constraints/spc_fast_shift.sdc). Scan shift runs at
# 10 ns in every grade.
foreach {name value} {crossing_bound 1111 reset_bound 1111} {
  if {![info exists $name]} {
    set $name $value
  }
}

# CLOCKS
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]

# MODE
# Shift mode holds the scan enable high, so every scan flop takes its scan
# input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Shift mode bypasses the reset synchronizers, so the tester controls reset.
set_case_analysis 1 [get_ports test_mode]

source [file dirname [info script]]/spc_common.sdc

# PORT BUDGETS
# Every port takes 40% of the shift period, on the clock of its own domain.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set budget [expr {0.4 * $shift_period}]

# Core domain inputs
set core_inputs [get_ports {lookup* commit_* drain_* walker_req_valid walker_req_op walker_req_slot[*] walker_req_vector[*] scan_in[*]}]
set_input_delay {*}$core -max $budget $core_inputs
set_input_delay {*}$core -min 0 $core_inputs

# Core domain outputs
set core_outputs [get_ports {result* replay_* walker_req_ready walker_ack_valid walker_ack_count[*] scan_out[*]}]
set_output_delay {*}$core -max $budget $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Ring domain inputs
set ring_inputs [get_ports {ring_in_valid ring_in_flit[*] ring_node_id[*] scan_ring_in}]
set_input_delay {*}$ring -max $budget $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs

# Ring domain outputs
set ring_outputs [get_ports {ring_out_valid ring_out_flit[*] scan_ring_out}]
set_output_delay {*}$ring -max $budget $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Resets, bounded in the common part
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
