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
modes = ["func"]
reason = "asynchronous pins, each through a two-flop synchronizer in its own domain"

# the released tile's routed database is the ECO's start
[frozen]
start = "build/spmm_tile/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# the released cone of access_rdata that the new read select replaces, swept as dead logic
except = [
  "rebuffer10751",
  "rebuffer10807",
  "rebuffer12715",
  "rebuffer13057",
  "rebuffer13942",
  "rebuffer14055",
  "rebuffer4280",
  "rebuffer4281",
  "rebuffer4282",
  "rebuffer4283",
  "rebuffer4285",
  "rebuffer4286",
  "rebuffer8075",
  "rebuffer8076",
  "rebuffer8077",
  "rebuffer8078",
  "rebuffer8080",
  "rebuffer9113",
  "rebuffer9140",
  "rebuffer9159",
  "rebuffer9160",
  "rebuffer9173",
  "remap23936",
  "u_drain_merge._1577_",
  "u_tile_regs._1060_",
  "u_tile_regs._1061_",
  "u_tile_regs._1063_",
  "u_tile_regs._1064_",
  "u_tile_regs._1065_",
  "u_tile_regs._1066_",
  "u_tile_regs._1068_",
  "u_tile_regs._1069_",
  "u_tile_regs._1070_",
  "u_tile_regs._1071_",
  "u_tile_regs._1074_",
  "u_tile_regs._1075_",
  "u_tile_regs._1076_",
  "u_tile_regs._1077_",
  "u_tile_regs._1078_",
  "u_tile_regs._1079_",
  "u_tile_regs._1080_",
  "u_tile_regs._1081_",
  "u_tile_regs._1082_",
  "u_tile_regs._1083_",
  "u_tile_regs._1084_",
  "u_tile_regs._1085_",
  "u_tile_regs._1086_",
  "u_tile_regs._1087_",
  "u_tile_regs._1088_",
  "u_tile_regs._1089_",
  "u_tile_regs._1090_",
  "u_tile_regs._1091_",
  "u_tile_regs._1092_",
  "u_tile_regs._1093_",
  "u_tile_regs._1094_",
  "u_tile_regs._1095_",
  "u_tile_regs._1097_",
  "u_tile_regs._1098_",
  "u_tile_regs._1099_",
  "u_tile_regs._1100_",
  "u_tile_regs._1101_",
  "u_tile_regs._1102_",
  "u_tile_regs._1103_",
  "u_tile_regs._1104_",
  "u_tile_regs._1105_",
  "u_tile_regs._1106_",
  "u_tile_regs._1107_",
  "u_tile_regs._1108_",
  "u_tile_regs._1109_",
  "u_tile_regs._1110_",
  "u_tile_regs._1111_",
  "u_tile_regs._1112_",
  "u_tile_regs._1113_",
  "u_tile_regs._1114_",
  "u_tile_regs._1115_",
  "u_tile_regs._1116_",
  "u_tile_regs._1117_",
  "u_tile_regs._1118_",
  "u_tile_regs._1119_",
  "u_tile_regs._1120_",
  "u_tile_regs._1121_",
  "u_tile_regs._1122_",
  "u_tile_regs._1123_",
  "u_tile_regs._1124_",
  "u_tile_regs._1125_",
  "u_tile_regs._1126_",
  "u_tile_regs._1127_",
  "u_tile_regs._1128_",
  "u_tile_regs._1129_",
  "u_tile_regs._1130_",
  "u_tile_regs._1131_",
  "u_tile_regs._1132_",
  "u_tile_regs._1133_",
  "u_tile_regs._1134_",
  "u_tile_regs._1135_",
  "u_tile_regs._1136_",
  "u_tile_regs._1137_",
  "u_tile_regs._1138_",
  "u_tile_regs._1139_",
  "u_tile_regs._1140_",
  "u_tile_regs._1141_",
  "u_tile_regs._1142_",
  "u_tile_regs._1143_",
  "u_tile_regs._1144_",
  "u_tile_regs._1145_",
  "u_tile_regs._1146_",
  "u_tile_regs._1147_",
  "u_tile_regs._1148_",
  "u_tile_regs._1149_",
  "u_tile_regs._1150_",
  "u_tile_regs._1151_",
  "u_tile_regs._1152_",
  "u_tile_regs._1153_",
  "u_tile_regs._1154_",
  "u_tile_regs._1155_",
  "u_tile_regs._1156_",
  "u_tile_regs._1157_",
  "u_tile_regs._1158_",
  "u_tile_regs._1159_",
  "u_tile_regs._1160_",
  "u_tile_regs._1161_",
  "u_tile_regs._1162_",
  "u_tile_regs._1163_",
  "u_tile_regs._1164_",
  "u_tile_regs._1165_",
]
reason = "release 1.2 adds STALL_COUNT as an ECO on release 1.1's routed tile; the cells under except are the released cone of access_rdata, which drives nothing once the new read select takes its place, so the stage removes them"

# goals on the frozen figures, derived in the ECO note from the synthesized difference
[[goal]]
figure = "cells_added"
min = 362
max = 612

[[goal]]
figure = "cells_removed"
max = 175

[[goal]]
figure = "cells_moved"
max = 34

[[goal]]
figure = "nets_rerouted"
max = 1400
