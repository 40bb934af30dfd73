include = ["signoff/nikau_rmc.limits.toml", "signoff/nikau_rmc.power.toml"]
design = "design.json"

# four slices and 24 RAMs
patience = 3

[files]
synth = "build/nikau_rmc/synth.v"
odb = "build/nikau_rmc/final.odb"
gds = "build/nikau_rmc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nikau_rmc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nikau_rmc.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/nikau_rmc.sdc"]

# hardened slice
[[macro]]
name = "rmc_slice"
lef = "build/rmc_slice/views/rmc_slice.lef"
gds = "build/rmc_slice/final.gds"
lib = { slow = "build/rmc_slice/views/rmc_slice_slow.lib", typical = "build/rmc_slice/views/rmc_slice_typical.lib", fast = "build/rmc_slice/views/rmc_slice_fast.lib" }

# inside the slices; the project's model, for the BIST run's fault hook
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

# reorder buffer; the kit's model has other ports
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# segment staging; the kit ships a stub
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement, and the RTL ties scan_out low"
