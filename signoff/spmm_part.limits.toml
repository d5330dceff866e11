# spmm_part: the hardened partition, placed four times in the tile
kind = "block"
kit = "asap7"
cells = 52000                   # twice the estimate of 26,000

[limits]
ir_drop_pct = 1.0               # the partition's share of the 2.5% per rail

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeregfile_64x64 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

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

# outline at RTL freeze: 131.76 um square, 54% utilization on the final placement
[[goal]]
figure = "die_area_um2"
max = 17361.0
