# rounds of the post-route eco by level, the hold margin of a level's last round, and the eco's port buffer. every stage's stamp hashes the
# level's whole settings file (flow/LEVEL.mk), so these are kept here, where only the eco stage reads them, and a
# change of rounds redoes the eco stage alone. this file is read after the levels' settings and overrides their
# ECO_ROUNDS.

# the slice takes two rounds. a third round with a hold margin of 10 ps was tried, since an earlier rebuild's second
# round had left hold at -3.1 ps; on the rebuild of commit 6d001bc the second round met setup (+11.3 ps) and hold
# (+1.5 ps) with no slew violator, and the third round's setup repair ended OpenROAD on signal 11 (a threshold swap's
# change of master called the global router's dirty-net hook, GlobalRouter::addDirtyNet), so it is left off. the
# route that ends every round routes every net again: on the rebuild of commit cd2d646 the second round found setup
# met at +10.3 ps and ended at -2.9 ps after its route, which the threshold step after the rounds repairs
rmc_slice_ECO_ROUNDS := 2

# the buffer that the eco's first round puts at an output port that meets a register or a gate (flow/eco.tcl): the
# slice's four scan_out ports are joined to their chains' last flops by the stitch, after placement. a 4x buffer, as
# the slice's view gives the top a slew of 120 ps at scan_out from the bare flop at the end of up to 90 um of wire
export ECO_PORT_BUFFER := BUFx4f_ASAP7_75t_R

# the levels whose port registers get delay cells in front of their clock pins when their clock comes more than
# ECO_PORT_CLOCK_EARLY_PS ahead of the clock's mean at the slow corner (flow/eco.tcl), and the cell: the gate delay
# cell of the tree stage, about 25 ps a step at the slow corner. sign-off allows 50 ps from the mean
export ECO_PORT_CLOCK_LEVELS := nikau_rmc
export ECO_PORT_CLOCK_EARLY_PS := 30
export ECO_PORT_CLOCK_CELL := BUFx4_ASAP7_75t_L

# setup slack at the slow corner under which the threshold step after the rounds moves the cells of a path to a faster
# flavour of the same footprint (flow/eco_vt.tcl), on the extracted wires and without routing again
export ECO_VT_MARGIN_PS := 5

# the closing eco stage on a finished eco database (flow/eco_close.tcl): port registers more than ECO_CLOSE_PORT_LATE_PS
# late at the slow corner get a buffer fed through repeaters from an earlier tree net, and hold misses left by the
# threshold step get delay cells where they start, keeping ECO_CLOSE_SETUP_GUARD_PS of func setup
export ECO_CLOSE_PORT_LATE_PS := 30
export ECO_CLOSE_PORT_REACH_UM := 320
export ECO_CLOSE_PORT_STEP_UM := 80
export ECO_CLOSE_PORT_BUFFER := BUFx12_ASAP7_75t_SL
export ECO_CLOSE_PORT_REPEATER := BUFx12_ASAP7_75t_SL
export ECO_CLOSE_HOLD_CELL := HB2xp67_ASAP7_75t_R
export ECO_CLOSE_SETUP_GUARD_PS := 20

# the route of every net after a closing pass moves the figures that it aimed at: on run C's first pass scan inputs
# lost up to 12 ps of hold, data inputs up to 6 ps, and ten loads that had been under 290 ps came out at up to 370 ps.
# a second pass aims further off
export ECO_CLOSE_HOLD_MARGIN_PS := 8
export ECO_CLOSE_SCAN_HOLD_MARGIN_PS := 10
export ECO_CLOSE_SLEW_LIMIT_PS := 260
