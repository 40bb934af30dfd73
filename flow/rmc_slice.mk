rmc_slice_VERILOG = rtl/rmc_pkg.sv $(sort $(wildcard rtl/rmc_slice*.sv)) rtl/rmc_skid_buffer.sv \
  rtl/rmc_sram_256x128.sv rtl/rmc_collar_1rw.sv rtl/rmc_clock_gate.sv
rmc_slice_BLACKBOXES :=
rmc_slice_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
rmc_slice_RAM_LIBS := $(LIB_DIR)/fakeram_256x128.lib
rmc_slice_SYNTH_LIBS := $(rmc_slice_RAM_LIBS)
rmc_slice_MACRO_LIBS := $(rmc_slice_RAM_LIBS)
rmc_slice_MACRO_TYPICAL_LIBS := $(LIB_DIR)/fakeram_256x128.lib
rmc_slice_MACRO_FAST_LIBS := $(LIB_DIR)/fakeram_256x128.lib
rmc_slice_MACRO_GDS :=
rmc_slice_SDC := constraints/rmc_slice.sdc

rmc_slice_SETTINGS := \
  CLOCK_PERIOD_PS=1000 \
  CORE_UTILIZATION=0.54 \
  CORE_ASPECT=1.5 \
  CORE_MARGIN=2.16 \
  PAIR_CHANNEL=22 \
  TAG_CHANNEL=6 \
  MACRO_HALO=2 \
  PIN_LAYERS="M5 M3" \
  TAP_DISTANCE=25 \
  SCAN_CHAINS=4 \
  SCAN_FIRST_BIT=0 \
  PLACE_DENSITY=0.62 \
  MAX_ROUTING_LAYER=M6 \
  SETUP_MARGIN_PS=30 \
  RAM_MASTERS=fakeram_256x128

# clock tree and hold; flat timing reads a slice's hold 4 to 6 ps worse than the slice alone, hence the margin
rmc_slice_SETTINGS += CTS_CLUSTER_SIZE=20 CTS_CLUSTER_DIAMETER=50 CTS_BUFFER_DISTANCE=60 \
  RAM_CLOCK_EARLY_PS=12 RAM_CLOCK_REACH_UM=100 HOLD_MARGIN_PS=10

# routing: at 0.3 the second pass's first global route began with 59,059 overflows (27,959 at 0.15), in the pin
# columns beside data RAMs 0 and 1 and in the set state's array (runs/rmc_slice_second_pass.rst), and had not
# cleared them after 21 extra iterations; 0.15 leaves the router 85% of each layer, as in the first pass
rmc_slice_SETTINGS += ROUTE_ADJUSTMENT=0.15 ROUTE_SETUP_LIMIT_PS=30 ROUTE_ITERATIONS=64

# placement times the functional mode; in the flow mode scan_en would reach every scan enable at 1 GHz,
# a shift path that sign-off times at 10 ns, and its repair would bury the functional paths
rmc_slice_SETTINGS += PLACE_MODE=func

# eco after detailed routing, on the extracted wires, as at the top: the third pass ended with setup -40.0 ps at SS
# into the data RAMs' enables (lost between global route and extraction), hold -11.1 ps at FF, 25 inject registers'
# clock pins at 68 ps against 60 ps at TT and 50 slew pins over 320 ps at SS. the slice has no divided clock, so its
# hold sessions leave out the lite ones
rmc_slice_SETTINGS += ECO=1
rmc_slice_ECO_HOLD_SESSIONS := slow+fast:func slow+typical:func fast:shift typical:shift slow:shift
# two rounds: the first round's route of every net moved setup from +11.6 ps (its own repair on estimates) to -14.5 ps
# and put 17 loads over the slew limit, so the slice's setup margin in the eco is 25 ps and a second round mends what
# the first round's route left
rmc_slice_ECO_ROUNDS := 2
rmc_slice_SETTINGS += ECO_SETUP_MARGIN_PS=25
