# spmm_tile: the compute tile's engine, four partitions around a shared top
kind = "block"
kit = "asap7"
cells = 30000                   # twice the estimate of 15,000 for the top's own logic

[limits]
ir_drop_pct = 1.5               # the top's share of the 2.5% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_2048x39 = 8.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# fabric ports, toward the adjacent router
[[timing.port]]
name = ["fab_in_*", "fab_out_*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

# register port, on cfg_clk
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 2.75]
output_ns = [0.0, 2.75]

# scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# sustained rate: four blocks of 16 MACs per cycle at 16 lanes
[[goal]]
figure = "bench_macs_per_cycle"
min = 64.0

# outline at RTL freeze: 328.32 um square around four 131.76 um partitions
[[goal]]
figure = "die_area_um2"
max = 107795.0
