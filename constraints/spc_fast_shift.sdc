# BOUNDS
# The clk and ring_clk handshakes are bounded by one core period.
set crossing_bound 1000

# In this mode the reset inputs pass the test-mode bypass, which reaches the
# SRAM address pins, and need only settle within the 10 ns shift period less
# the 40% port budget. The release's 1,111 ps is kept.
set reset_bound 1111

source [file dirname [info script]]/spc_shift.sdc
