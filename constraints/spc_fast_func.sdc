# PERIOD AND PORT BUDGETS
# The port budgets keep the release's share of the period, rounded up to the
# ps: 400, 445 and 555 ps of 1,111.
set core_period 1000
set west_budget 361
set east_budget 401
set north_budget 500

# BOUNDS
# The clk and ring_clk handshakes are bounded by one core period.
set crossing_bound 1000

# In this mode the reset inputs reach only the first stage of each reset
# synchronizer, which samples them, and are bounded like the handshakes.
set reset_bound 1000

source [file dirname [info script]]/spc_func.sdc
