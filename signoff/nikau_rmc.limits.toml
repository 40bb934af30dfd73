# Nikau-RMC top level: the specification's limits
kind = "block"
kit = "asap7"

# planned 16,000 cells of the top's own; ceiling at twice that
cells = 32000

[limits]
# 3% per rail shared with each slice (1.0%)
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 3 mW for each RAM at full load
[power.macro_mw]
fakeregfile_128x64 = 3.0
fakeram7_64x256 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "lite_clk"
modes = ["func", "bist"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["rx_*", "post_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "dma_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "m_axi_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# against lite_clk, whose period is 2.0 ns
[[timing.port]]
name = "s_axil_*"
modes = ["func", "bist"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# one header a cycle on the sustained workload
[[goal]]
figure = "bench_headers_per_kcycle"
min = 1000

# hit latency on an idle engine
[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 12

# BIST of all 24 RAMs, start to done
[[goal]]
figure = "bench_max_bist_cycles"
max = 40000
