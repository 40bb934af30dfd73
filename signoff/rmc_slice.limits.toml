# Nikau-RMC slice partition: the specification's limits
kind = "block"
kit = "asap7"

# planned 24,000 cells; ceiling at twice that
cells = 48000

[limits]
# 3% per rail shared with the top (2.0%)
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# 3 mW for each RAM at full load
[power.macro_mw]
fakeram_256x128 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
