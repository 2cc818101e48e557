kind = "block"
kit = "asap7"
cells = 56000

[limits]
ir_drop_pct = 0.5

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[goal]]
figure = "bench_psum_interval_cycles"
max = 16

# outline at the starting utilization of 54%, cells and macros over the core
[[goal]]
figure = "die_area_um2"
max = 17400
