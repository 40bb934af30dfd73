# rounds of the post-route eco by level, and the hold margin of a level's last round. every stage's stamp hashes the
# level's whole settings file (flow/LEVEL.mk), so these are kept here, where only the eco stage reads them, and a
# change of rounds redoes the eco stage alone. this file is read after the levels' settings and overrides their
# ECO_ROUNDS.

# the slice's second round left hold at +3.5 ps in its session at slow and fast, and its route of the changed nets
# moved three endpoints to -3.1 ps (a swing of 6.6 ps). a third round holds 10 ps, which also covers the 4 to 6 ps by
# which hold inside a block reads worse in flat timing of the assembled design than in the block alone
rmc_slice_ECO_ROUNDS := 3
rmc_slice_ECO_LAST_HOLD_MARGIN_PS := 10
