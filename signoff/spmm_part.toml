include = "signoff/spmm_part.limits.toml"
design = "designs/spmm_part.json"

[files]
synth = "build/spmm_part/synth/spmm_part.v"
def = "build/spmm_part/final.def"
gds = "build/spmm_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/spmm_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spmm_part.sdc"]

# memories
[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# port budgets, the top's share of the period
[[timing.port]]
name = ["prod_ready", "drain_ready"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = "*"
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]

[[timing.port]]
name = ["prod_valid", "prod_cblk*", "prod_data*"]
output_pct = [0.0, 72.0]

[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 60.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
