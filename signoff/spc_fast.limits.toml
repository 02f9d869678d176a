kind = "block"
kit = "asap7"
cells = 96000                        # ceiling: twice the specification's estimate of 48,000 instances

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x34 = 2.0       # 2.0 pJ per access, one access per cycle at 1.0 GHz

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# PORT BUDGETS, FUNCTIONAL MODE
# The release's share of the period, rounded up: 400, 445 and 555 ps of 1,111
[[timing.port]]
name = ["lookup*"]
modes = ["func"]
input_ns = [0.0, 0.361]

[[timing.port]]
name = ["result*", "replay_*", "commit_*", "drain_*"]
modes = ["func"]
input_ns = [0.0, 0.401]
output_ns = [0.0, 0.401]

[[timing.port]]
name = ["walker_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["ring_*", "scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# PORT BUDGETS, SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# DRIVERS AND LOADS
[[timing.port]]
name = ["walker_*"]
load_ff = 10                         # route across the core to the walker

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_lookups_per_cycle"
min = 3.0

[[goal]]
figure = "bench_walker_writes_per_cycle"
min = 1.0

[[goal]]
figure = "bench_lookup_latency_cycles"
max = 5

# OUTLINE
# The release's outline: die 198.288 x 116.64 um, 1.7 to 1
[[goal]]
figure = "die_area_um2"
min = 23128.0
max = 23128.7
