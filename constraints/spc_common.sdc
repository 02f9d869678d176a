# UNCERTAINTY
set_clock_uncertainty -setup 33 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {walker_req_ready walker_ack_valid walker_ack_count[*]}]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it takes 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x34]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x34]

# CROSSINGS BETWEEN clk AND ring_clk
# Both directions use a request and acknowledge handshake with 2-flop
# synchronizers, and the data is held stable while the request is up. The
# request and the data are bounded to one core period so that the data settles
# before the request is seen across the crossing. Hold does not apply.
# crossing_bound is set by the mode's SDC: one core period of the grade.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# Handshake crossing from the core to the ring, hold not applicable.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Handshake crossing from the ring to the core, bounded to one core period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# Handshake crossing from the ring to the core, hold not applicable.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# RESET INPUTS
# rst_n and ring_rst_n are asynchronous. Each enters a 2-flop reset
# synchronizer, and in test mode it bypasses the synchronizer. The wire and the
# bypass are bounded by reset_bound, set by the mode's SDC: one core period
# of the release (doc/specification.rst gives each grade's bound).
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]

# Asynchronous reset inputs have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
