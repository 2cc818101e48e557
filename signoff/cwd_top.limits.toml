kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.5

[timing]
max_delay_ns = 1.0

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

# sample bus from the far die edge
[[timing.port]]
name = "sb_*"
modes = ["func", "shift", "bist"]
input_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"

# doppler output, with its ready held to the same budget
[[timing.port]]
name = "dop_*"
modes = ["func", "shift", "bist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# test ports
[[timing.port]]
name = "tst_*"
modes = ["func", "shift", "bist"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "clk"
modes = ["func", "shift", "bist"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
modes = ["func", "shift", "bist"]
driver = "BUFx4_ASAP7_75t_R"

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_output_interval_cycles"
max = 8192

[[goal]]
figure = "bench_bist_cycles"
max = 8000

# eight partition outlines, channels and spine of at most 12 um, and the edge regions
[[goal]]
figure = "die_area_um2"
max = 186000
