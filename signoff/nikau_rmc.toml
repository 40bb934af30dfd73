include = ["signoff/nikau_rmc.limits.toml", "signoff/nikau_rmc.power.toml", "signoff/nikau_rmc.tied.toml"]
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
reason = "the chains are stitched by location after global placement; the RTL ties scan_out[22:16] low and registers the slices' scan outputs onto scan_out[15:0]"

# outputs that the design drives as constants: fixed burst shape, aligned addresses, responses that are OKAY or
# SLVERR, and the record's zero field
[[allow]]
what = "constant_output"
names = ["dma_data[14]", "dma_data[15]",
  "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]",
  "m_axi_arburst[0]", "m_axi_arburst[1]",
  "m_axi_arlen[0]", "m_axi_arlen[1]", "m_axi_arlen[2]", "m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]",
  "m_axi_arlen[6]", "m_axi_arlen[7]",
  "m_axi_arsize[0]", "m_axi_arsize[1]", "m_axi_arsize[2]",
  "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]",
  "m_axi_awburst[0]", "m_axi_awburst[1]",
  "m_axi_awlen[1]", "m_axi_awlen[2]", "m_axi_awlen[3]", "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]",
  "m_axi_awlen[7]",
  "m_axi_awsize[0]", "m_axi_awsize[1]", "m_axi_awsize[2]",
  "s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "reads are INCR bursts of two 32-byte beats from 64-byte aligned segments, writes one or two beats from 32-byte aligned halves, AXI4-Lite answers OKAY or SLVERR, and bits 15:14 of a record are zero by its format (interface specification, Formats)"

