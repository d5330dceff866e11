include = "signoff/spmm_tile.limits.toml"
design = "designs/spmm_tile_eco.json"

[files]
synth = "build/spmm_tile_eco/synth/spmm_tile.v"
def = "build/spmm_tile_eco/final.def"
gds = "build/spmm_tile_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/spmm_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spmm_tile.sdc"]

# hardened partition
[[macro]]
name = "spmm_part"
lef = "build/spmm_part/abstract/spmm_part.lef"
gds = "build/spmm_part/final.gds"
lib = { slow = "build/spmm_part/abstract/spmm_part_SS.lib", typical = "build/spmm_part/abstract/spmm_part_TT.lib", fast = "build/spmm_part/abstract/spmm_part_FF.lib" }

# memories of the top and of the partition
[[macro]]
name = "fakeram7_2048x39"
model = ["sim/macros/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

# unread wavelet bits
[[allow]]
what = "unread_input"
names = ["fab_in_data[20]", "fab_in_data[21]", "fab_in_data[22]", "fab_in_data[23]", "fab_in_data[24]", "fab_in_data[25]", "fab_in_data[26]", "fab_in_data[27]", "fab_in_data[28]", "fab_in_data[29]", "fab_in_data[30]", "fab_in_data[31]"]
reason = "an activation wavelet carries its value and row in bits 19:0, and the interface ignores bits 31:20"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# scan ports in func, with the budget of their clock's other ports
[[timing.port]]
name = ["scan_in[4]", "scan_out[4]"]
modes = ["func"]
input_ns = [0.0, 2.75]
output_ns = [0.0, 2.75]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

# register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_cfg.request", "u_bridge_core.core_ack", "u_bridge_core.core_busy"]
reason = "request, acknowledge and busy levels of the register port, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_cfg.held_we", "u_bridge_cfg.held_addr", "u_bridge_cfg.held_wdata", "u_bridge_core.core_rdata"]
reason = "held while the synchronized request or acknowledge that qualifies them is high"

# reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func", "shift"]
reason = "asynchronous pins, each through a two-flop synchronizer in its own domain; shift leaves scan_en free, so the path into each synchronizer is live there too"

# the released tile's routed database is the ECO's start
[frozen]
start = "build/spmm_tile/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# the released cone of the replay flag's data input that the new cone replaces, swept as dead logic
except = ["u_bridge_core._0664_"]
reason = "release 1.4 mends the replay flag of the register port's core half as an ECO on release 1.3's routed tile; the cell under except is the released cone of that flag's data input, which drives nothing once the new cone takes its place, so the stage removes it"

# goals on the frozen figures, derived in the ECO note from the synthesized difference
[[goal]]
figure = "cells_added"
min = 7
max = 12

[[goal]]
figure = "cells_removed"
max = 2

[[goal]]
figure = "cells_moved"
max = 1

[[goal]]
figure = "nets_rerouted"
max = 32
