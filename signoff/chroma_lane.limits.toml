# chroma_lane: one lane partition, placed six times under chroma_stage
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x64 = 3.0
fakeram7_256x32 = 2.0
fakeregfile_32x46 = 0.8

[[timing.clock]]
name = "clk_core"
modes = ["func", "mbist"]
period_ns = 0.84175
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[goal]]
figure = "bench_ctu_luma_cycles"
max = 599

[[goal]]
figure = "bench_fetch_cycles_per_response"
max = 1.0

[[goal]]
figure = "bench_fetch_latency_cycles"
max = 9

# Outline at RTL freeze, from 54% starting utilization: a die of 237.2 x 118.8 um
[[goal]]
figure = "die_area_um2"
max = 28180
