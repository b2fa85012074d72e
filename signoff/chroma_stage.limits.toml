# chroma_stage: top level with six chroma_lane partitions
kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk_core"
modes = ["func", "mbist"]
period_ns = 0.84175
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_reg"
modes = ["func", "mbist"]
period_ns = 6.734
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "luma_*"
modes = ["func", "mbist"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "wb_*"
modes = ["func", "mbist"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "fetch_*"
modes = ["func", "mbist"]
input_pct = [0, 65]
output_pct = [0, 65]

[[timing.port]]
name = "reg_*"
modes = ["func", "mbist"]
input_pct = [0, 45]
output_pct = [0, 45]

[[goal]]
figure = "bench_ctu_luma_cycles"
max = 599

[[goal]]
figure = "bench_fetch_cycles_per_response"
max = 1.0

[[goal]]
figure = "bench_fetch_latency_cycles"
max = 9

[[goal]]
figure = "bench_mbist_cycles"
max = 25000

# Outline at RTL freeze, from 54% starting utilization in the partitions: a die of 249.3 x 779.8 um
[[goal]]
figure = "die_area_um2"
max = 194405
