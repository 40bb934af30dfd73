include = ["signoff/rmc_slice.limits.toml", "signoff/rmc_slice.tied.toml"]
design = "designs/rmc_slice.json"

[files]
synth = "build/rmc_slice/synth.v"
odb = "build/rmc_slice/final.odb"
gds = "build/rmc_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rmc_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rmc_slice.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rmc_slice.sdc"]

# tag and data RAMs; the project's model, for the BIST run's fault hook
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

# RAMs of the top, which the top's bench builds around the slice
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# one set for all four copies, derived in the plan's slice port budgets
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 0.45]
output_ns = [-0.03, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [-0.03, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement, and the RTL ties scan_out low"

