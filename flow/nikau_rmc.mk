nikau_rmc_VERILOG = $(sort $(wildcard rtl/*.sv))
nikau_rmc_BLACKBOXES := rmc_slice
nikau_rmc_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
  $(BUILD)/rmc_slice/views/rmc_slice.lef
nikau_rmc_RAM_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeram7_64x256.lib
# the slice's sources elaborate before the slice becomes a black box, so its RAM is read too
nikau_rmc_SYNTH_LIBS := $(nikau_rmc_RAM_LIBS) $(LIB_DIR)/fakeram_256x128.lib
nikau_rmc_MACRO_LIBS := $(nikau_rmc_RAM_LIBS) $(BUILD)/rmc_slice/views/rmc_slice_slow.lib
nikau_rmc_MACRO_TYPICAL_LIBS := $(nikau_rmc_RAM_LIBS) $(BUILD)/rmc_slice/views/rmc_slice_typical.lib
nikau_rmc_MACRO_FAST_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeram7_64x256.lib \
  $(BUILD)/rmc_slice/views/rmc_slice_fast.lib
nikau_rmc_MACRO_GDS := $(BUILD)/rmc_slice/final.gds
nikau_rmc_BLOCK_CONSTANTS := $(BUILD)/rmc_slice/views/rmc_slice_constants.txt
nikau_rmc_SDC := constraints/nikau_rmc.sdc

nikau_rmc_SETTINGS := \
  CLOCK_PERIOD_PS=1000 \
  CORE_UTILIZATION=0.52 \
  CORE_ASPECT=2.0 \
  CORE_MARGIN=2.16 \
  SLICE_CHANNEL=12 \
  PIN_STRIP=20 \
  MACRO_HALO=2 \
  TAP_DISTANCE=25 \
  SCAN_CHAINS=7 \
  SCAN_FIRST_BIT=16 \
  PLACE_DENSITY=0.60 \
  MAX_ROUTING_LAYER=M7 \
  SETUP_MARGIN_PS=0 \
  RAM_MASTERS="fakeregfile_128x64 fakeram7_64x256"

# clock tree and hold; the rams look for a tree net as far as 200 um, since the tree has none within 120 um of the
# east staging rams that is not behind a clock gate
nikau_rmc_SETTINGS += CTS_CLUSTER_SIZE=20 CTS_CLUSTER_DIAMETER=50 CTS_BUFFER_DISTANCE=80 \
  RAM_CLOCK_EARLY_PS=12 RAM_CLOCK_REACH_UM=200 HOLD_MARGIN_PS=5 HOLD_SETUP_MARGIN_PS=100

# registers on the paths of the ports within 20 ps of the register mean, against sign-off's 50 ps; the reset, the test
# pins and the lite_clk ports are left to their own trees
nikau_rmc_SETTINGS += PORT_CLOCK_TOLERANCE_PS=20 PORT_CLOCK_REACH_UM=150 PORT_CLOCK_BUFFER=BUFx4_ASAP7_75t_SL \
  PORT_CLOCK_EXCLUDED="clk rst_n lite_phase scan_* s_axil_*"

# the slices' clock pins are left out of the tree builder, which gave them and the clock gates a macro tree of their own
# and padded the registers behind it to the slices' insertion; a trunk down the central channel and along the spine
# reaches them instead, timed so that the middle of each slice's flops meets the top's register mean. its buffers
# drive one or two loads each, so they stand further apart than the tree's.
nikau_rmc_SETTINGS += CLOCK_TRUNK_BLOCKS=rmc_slice CLOCK_TRUNK_STEP_UM=120 CLOCK_TRUNK_MATCH_PS=10

# clock gates further than this from the middle of their registers are moved there before the tree is built
nikau_rmc_SETTINGS += CLOCK_GATE_REACH_UM=20

# the divider's gate is fed early enough to put the lite_clk registers on the register mean, from which the register
# port's budgets count; behind an ordinary gate they came about 150 ps late
nikau_rmc_SETTINGS += DIVIDER_GATE=u_clock_divider.u_gate.u_icg DIVIDER_GATE_REACH_UM=200

# routing
nikau_rmc_SETTINGS += ROUTE_ADJUSTMENT=0.25 ROUTE_SETUP_LIMIT_PS=30 ROUTE_ITERATIONS=64

# no repair at the global route: repair_design put a wire buffer where the legalizer found no site within its reach
# (DPL-0036, wire32738), and with the router's pin access rerun on each update it had not passed its first progress
# line after 15 minutes, in both passes. the tree stage's netlist is routed as it is
nikau_rmc_SETTINGS += ROUTE_REPAIR=0

# the registers of the slices' scan inputs head the slices' chains, so they leave the top's own chains after the stitch
nikau_rmc_PLACE_STEPS := flow/scan_heads.py

# registers of the units in each column, which set the columns' widths
nikau_rmc_SETTINGS += WEST_UNITS="u_ingress u_reorder_buffer u_result_merge" EAST_UNITS="u_list_fetch" \
  WEST_COLUMN_UM=108

# no port register strips (PORT_STRIP_UM): the north strip filled the top of the central channel, and 92 cells that
# global placement had put there could not be legalized out of it (DPL-0036)

# placement times the functional mode; in the flow mode scan_en would reach every scan enable at 1 GHz,
# a shift path that sign-off times at 10 ns, and its repair would bury the functional paths
nikau_rmc_SETTINGS += PLACE_MODE=func

# outputs that the slice ties off have no arc in its timing view, so they are set to their values as the view lists them
nikau_rmc_SETTINGS += BLOCK_CONSTANTS="rmc_slice $(nikau_rmc_BLOCK_CONSTANTS)"

# a buffer at every port: the first pass's top had 159 ports wired straight to logic or registers
nikau_rmc_SETTINGS += BUFFER_PORTS=1 PORT_BUFFER=BUFx2_ASAP7_75t_R

# eco after detailed routing, on the extracted wires: the route stage repairs nothing (ROUTE_REPAIR=0)
nikau_rmc_SETTINGS += ECO=1

# no delay on early leaves (LEAF_DELAY_BELOW_MEAN_PS): in a trial, 353 delay cells on the 145 early leaves that clock
# no gate left the earliest register at 376 ps and put the latest at 638 ps (skew 262 ps against 238); the tree
# stage's setup went from -120.5 to -121.5 ps and its total from -2.7 to -9.1 ns
