kind = "block"
kit = "asap7"

# about 50,000 instances planned; the ceiling is twice that
cells = 100000

[limits]
# 3% at 1.25 times the virus power, and static drop is linear in the load current
ir_drop_pct = 2.4

[power]
corner = "SS"

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ctl_clk"
modes = ["func", "bist"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# port budgets by interface
[[timing.port]]
name = "lan_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "wan_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "ctl_*"
modes = ["func", "bist"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# throughput and latency from the testbench
[[goal]]
figure = "bench_min_up_beats_per_cycle"
min = 1.0

[[goal]]
figure = "bench_min_down_beats_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_up_latency_cycles"
max = 12

[[goal]]
figure = "bench_max_down_latency_cycles"
max = 12

# outline fixed at RTL freeze: 355.320 x 88.830 um, a 4:1 strip at 53% starting utilization
[[goal]]
figure = "die_area_um2"
min = 31563.0
max = 31563.2
