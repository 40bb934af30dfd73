Whole sign-off runs
===================

Each level was judged by a whole ``signoff run`` of its configuration in every mode (``func``, ``shift``, ``bist``)
at every corner, the slice first. Lines are the command's own.

rmc_slice
---------

``signoff run signoff/rmc_slice.toml -j 8 --out build/signoff/rmc_slice`` on the first pass of
runs/rmc_slice_first_pass.rst, 23 minutes:

.. code-block:: text

   SIGNOFF FAIL rmc_slice (not signed off): 9 passed; failed: equiv, rtl, crossings, placement, macros, grid,
   antenna, power, ir, corners, parasitics; open: gatesim, structure, routing, drc, lvs, slack, clocks, electrical,
   record; not applicable: frozen, rebuilt, levels, goals, faults

   figures: bench_headers_per_kcycle=1000 bench_hit_latency_cycles=11 bench_bist_cycles=5139 synth_cells=40732
   die_area_um2=26822 core_area_um2=25398 cell_area_um2=8261.3 wire_length_um=5.9242e+05 power_mw=45.51 period_ns=1
   setup_slack_ns=-0.26716 hold_slack_ns=-0.018342 timed_endpoints=62076 exceptions=4 excepted_endpoints=0

The eleven failed checks failed only on their pending rows, which said that the slice was not yet routed ("nothing
fails under the pending row: remove the row"); their own items all passed, and the rows were removed. The open
checks are these:

=============  ==========================================================================================================
Check          Items that failed
=============  ==========================================================================================================
gatesim        the BIST run with a fault in data RAM 1 of slice 1, on the synthesized and on the routed netlist:
               ``BIST_PASS 1 BIST_FAIL 000000, expected 000080``; the other 22 items pass
structure      seven constant outputs not listed; they are the slice's tied outputs and are now listed under
               ``[[allow]]`` (``--only structure`` then passed, 7 of 7)
routing        28 of 32 items: shorts and spacing on M2 to M5 and their vias, at 15 to 35 um from the south-west corner
drc            11 of 14 items: M4 and M5 spacing and bend rules at the same place
lvs            118 shorts, from the same routing violations
slack          setup -267.2 ps at SS and -73.6 ps at TT, functional and BIST modes; hold -3.3 ps at TT on two scan
               paths
clocks         port register skew 56.0 ps against 50 ps at SS; clock slew 146.9 ps against 60 ps at TT on 344 pins
electrical     slew on 155 pins at SS, worst 585 ps against 320 ps
record         no row for the slice in runs/signoff.csv
=============  ==========================================================================================================

Mutants at the slice's own draw: the check passed, with four survivors (a BIST clear compare in a collar, a stuck key
match in the trackers, and two constant bits in the trackers' credit and error memories).
