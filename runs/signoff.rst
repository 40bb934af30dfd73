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

Project scripts
---------------

Run on the first pass of both levels, from the project's root:

===============================================  ======  ==================================================================
Script                                           Result  Figures
===============================================  ======  ==================================================================
``python3 scripts/vt_mix.py`` on each final.odb  pass    slice 7,982 of 51,597 cells SLVT (15.5%), top 5,472 of 60,521 (9.0%)
``sta -exit scripts/flat_timing.tcl``            fail    see below
``sta -exit scripts/clock_tree.tcl``             fail    55,181 clock pins, 582.2 to 1,232.9 ps at the slow corner, skew 650.7 ps
``python3 scripts/scan_flush.py``                fail    21 of 23 chains flush; chains 20 and 21 show the pattern 12 and 63 shifts early
``bash scripts/four_state.sh``                   pass    RTL and the synthesized netlists of both levels, no control output unknown after reset
``bash scripts/bist_netlist.sh``                 pass    on the synthesized and on the routed netlists of both levels, BIST names ``u_slice1.g_data_ram[1]`` (BIST_FAIL bit 7) and passes once the fault is removed
``python3 scripts/ir_sum.py``                    see     below
===============================================  ======  ==================================================================

Flat timing read both levels' final netlists with the flow's extracted parasitics (``final.spef`` of each level; the
sign-off runs keep no parasitics), one session for each mode and corner:

.. code-block:: text

   FAIL func  slow setup WNS   -267.2 TNS  -193964.3  hold WNS   -415.8 TNS   -54050.6 (ps)
   FAIL func  fast setup WNS     26.2 TNS        0.0  hold WNS   -318.3 TNS   -67538.8 (ps)
   FAIL shift slow setup WNS   5216.8 TNS        0.0  hold WNS   -146.7 TNS   -19674.6 (ps)
   FAIL shift fast setup WNS   5423.2 TNS        0.0  hold WNS   -118.3 TNS   -22401.9 (ps)
   FAIL bist  slow setup WNS   -267.2 TNS  -193964.3  hold WNS   -415.8 TNS   -54050.6 (ps)
   FAIL bist  fast setup WNS     26.2 TNS        0.0  hold WNS   -318.3 TNS   -67538.8 (ps)

Its first run counted 3,153 unannotated drivers and stopped. All of them drive no net (1,365 dummy loads of the
top's tree, 447 of the slice's, and the slices' tied outputs ``rsp_data[63:60]``), so the script now counts only
drivers with loads. With a foreign SPEF for the slices it still refuses: 209,736 loaded drivers unannotated.

The clock script's latest pins are AXI4-Lite registers behind the clock divider (1,232.9 ps), its earliest the
flops of slice 3's output queue (582.2 ps).

The scan flush shifts a marked pattern through all 23 chains of the assembled routed netlists at once (Icarus, cells
without delay). The slices' 16 chains (2,437 and 2,438 flops) and five of the top's seven (2,307 and 2,308) show it
after exactly their length. Chains 20 and 21 show it after 2,295 and 2,244 shifts in place of 2,307, so 12 and 63
flops on them take a bit a cycle early. The cause is not traced; in a simulation without delays, a flop whose clock
passes one more gate than its neighbour's in the chain takes that neighbour's new value, and the chains are stitched
by location without lockup latches. Its first run stopped: ``vvp`` crashed on the fault hook's functions that
returned a queue, which the bench package now avoids.

The BIST run on the routed netlists first stopped on the ICGx2 clock gates that the flow sizes the gates to, which
had no model for the simulation; the script now reads one.

nikau_rmc
---------

``signoff run signoff/nikau_rmc.toml -j 8 --record --out build/signoff/nikau_rmc`` on the first pass of
runs/nikau_rmc_first_pass.rst was started after the slice's run. It had not ended when this record was written, 70
minutes in, with the DRC deck still running on the 458 MB GDS; the timing, power, IR, routing, macro, levels and
record checks had not reported. The checks that had reported:

=============  ======  ===========================================================================================
Check          Result  Items that failed
=============  ======  ===========================================================================================
lock           pass
size           pass    cells inside ``rmc_slice`` are not counted
design         pass
bench          pass
coverage       pass
mutants        pass
equiv          fail    only the pending row, which said the top was not routed; the row is removed
antenna        fail    only the pending row; removed (the kit has no antenna rules)
grid           fail    only the pending row; removed
placement      fail    only the pending row; removed
structure      open    40 constant outputs not listed: ``dma_data[14]``, ``dma_data[15]``, ``m_axi_araddr[0]`` to
                       ``[2]`` and 35 more
gatesim        open    0 of 24: every run stopped at 1 ns on the slices' assertions (``tag word with nonzero spare
                       bits``), before the reset had reached the slices
rtl            open    31 of 621 outputs, 11,969 of 15,878 registers' next states and 718 of 2,126 slice inputs
                       differ from the RTL
crossings      open    12 crossings from the slices' tied outputs (``mreq_tracker[4]``, ``rsp_data[3]``), which
                       have no arc in the slice's view
lvs            open    4 shorts: ``scan_in[21]`` with ``scan_out[14]``, ``scan_out[5]`` and the inside of
                       ``u_slice3``; ``lite_phase`` with ``s_axil_wdata`` bits; VDD with VSS and two signal nets; a
                       net with the inside of ``u_slice2``
=============  ======  ===========================================================================================

The gate simulation's assertions were changed afterwards to wait for a reset. The runs then passed on both netlists
outside sign-off (48 of 48 each, runs of the synthesized and the final netlist with the slices as RTL).

Whole run of the top
^^^^^^^^^^^^^^^^^^^^

``signoff run signoff/nikau_rmc.toml -j 6 --record --out build/signoff/nikau_rmc`` ran again on the same first-pass
layout at commit 90f9f39, with the 40 constant outputs listed and the slices' tied outputs as static crossings
(both passed in a run of those two checks first), and ended after 3 hours 3 minutes (DRC 2 hours of it):

.. code-block:: text

   SIGNOFF FAIL nikau_rmc (not signed off): 13 passed; failed: gatesim, routing, power, corners, parasitics,
   constrained, exceptions, record; open: rtl, macros, ir, drc, lvs, slack, clocks, electrical, levels; not
   applicable: frozen, antenna, rebuilt, faults
   figures: ... synth_cells=43380 die_area_um2=2.3434e+05 core_area_um2=2.2993e+05 cell_area_um2=11040
   wire_length_um=8.9874e+05 power_mw=232.6 period_ns=1 setup_slack_ns=-0.1818 hold_slack_ns=-0.50016

=============  ======  ===========================================================================================
Check          Result  Items that failed
=============  ======  ===========================================================================================
gatesim        fail    only the pending row: 24 of 24 runs pass (the assertions wait for a reset); row removed
routing        fail    only the pending row; removed
power          fail    only the pending row; 232.6 mW with each slice at its own run's 45.51 mW; removed
corners        fail    only the pending row; removed
parasitics     fail    only the pending row; removed
record         fail    only the pending row; the run wrote 15 figures to runs/signoff.csv; removed
constrained    fail    12 register inputs timed in no mode: the list fetch queues' ``in_data[135]``, ``[136]``
                       and the result queues' ``in_data[3]``, which take the slices' tied outputs
exceptions     fail    the case analyses on ``scan_en`` and ``scan_mode`` have their reason above the block, not
                       above each
rtl            open    unchanged: 31 outputs, 11,969 registers and 718 slice inputs; see below
macros         open    the slice's LEF differs in 12 obstructions from the one the top was placed and routed on
ir             open    VDD 5.95% and VSS 5.63% against 2%, worst inside ``u_slice2`` and ``u_slice0``
drc            open    208 markers of M4, M5, M6 spacing, V4, V5 spacing and M4 bends, all inside the slices'
                       south-west corners (the slice's own routing violations)
lvs            open    the 4 shorts of the partial run; see below
slack          open    setup -181.8 ps (SS, 289 endpoints); hold -415.8 ps (SS, func), -318.3 ps (FF),
                       -500.2 ps (SS, shift)
clocks         open    port register skew 86.4 ps at SS against 50 ps; clock slew 113.9 ps at TT on 72 pins
electrical     open    slew on 92 pins at SS (worst 673.8 ps); 159 ports without a buffer
levels         open    the slice's whole run ended SIGNOFF FAIL, and the slice's RTL has changed since
=============  ======  ===========================================================================================

Passed: lock, size, structure, design, equiv, bench, coverage, placement, crossings, mutants, grid, sdc, goals.

The LVS shorts were traced in the top's DEF: ``scan_in[21]``, ``scan_out[5]`` and ``scan_out[14]`` run north on M5
at x 323.05 to 323.63 um, 1.4 to 2.0 um inside ``u_slice3``, where the routed slice's LEF has an M5 obstruction
from 1.105 um and the routed slice has wires. The top was routed on the LEF of the slice's tree stage, which did not
obstruct that edge. The next pass routes the top on the routed slice's LEF.

In the ``rtl`` check the 23 registers that differ include ``idle_sampled``, ``hold_sampled``, ``clearing_sampled``
and ``post_done_sampled``, each of which only registers one output of each slice under a synchronous reset, and the
list fetch's registers that take the slices' memory requests; every one lies one register from a slice output, and
the 11,946 unmatched registers lie behind them. Making the slices' tied outputs constants in the RTL (commit
90f9f39) changed none of the counts. A register that takes a slice output and nothing else can differ only if the
check does not give the slice's outputs the same free value on both sides, so the row in signoff/pending starts
with ``tool:``.

``python3 scripts/ir_sum.py build/signoff/rmc_slice/report.json build/signoff/nikau_rmc/report.json``:

.. code-block:: text

   FAIL VDD: slice 0.525 % + top 5.953 % = 6.478 % (top over 2, sum over 3)
   FAIL VSS: slice 0.467 % + top 5.628 % = 6.095 % (top over 2, sum over 3)
   FAIL ir_sum

RTL against the synthesized netlist
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``bash scripts/rtl_equiv.sh build/nikau_rmc/synth.v`` (Yosys: the RTL as synthesis reads it, the slices, RAM
macros and clock gate cells black boxes on both sides, registers paired by the names that synthesis keeps,
``equiv_simple`` then ``equiv_induct -seq 2``) proved all 22,640 points of the first pass's top netlist: 22,200 by
``equiv_simple`` and 440 by induction, in 7 min 30 s to 10 min 16 s on one core. It proves the registers that
sign-off's ``rtl`` check reports as different, among them ``idle_sampled[0..3]`` and the list fetch's registers.
``tests/cases/rtl_equiv_or_gate.sh`` turns the AND2 ahead of ``alloc_index[3]`` into an OR2; the check then leaves
that one point unproven and exits 1. The proof is an induction step from matched registers, so behaviour before
reset is not covered, and the two RTL registers ``u_result_merge.g_header[0..1].value[15]`` (constant input) have no
partner and are covered only through the points that they feed.

Slice, second pass
^^^^^^^^^^^^^^^^^^

``signoff run signoff/rmc_slice.toml -j 8 --record --out build/signoff/rmc_slice`` from a checkout of commit 01ec939
whose build folder held the slice's second pass (runs/rmc_slice_second_pass.rst), 14 minutes:

.. code-block:: text

   SIGNOFF FAIL rmc_slice (not signed off): 20 passed; failed: gatesim, routing, drc, lvs, record; open: slack,
   clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   figures: bench_headers_per_kcycle=1000 bench_hit_latency_cycles=11 bench_bist_cycles=5139 synth_cells=44609
   die_area_um2=27574 core_area_um2=26130 cell_area_um2=8360.4 wire_length_um=5.3379e+05 power_mw=44.378
   period_ns=1 setup_slack_ns=-0.072824 hold_slack_ns=-0.008515 timed_endpoints=61356 exceptions=4

=============  ======  ===========================================================================================
Check          Result  Items that failed
=============  ======  ===========================================================================================
gatesim        fail    only the pending row: 24 of 24 runs pass, the BIST run with a faulty RAM among them; removed
routing        fail    only the pending row; removed
drc            fail    only the pending row; the deck ran on 59 of the die's 294 windows, which sign-off draws;
                       removed
lvs            fail    only the pending row: no short; removed
record         fail    only the pending row; the run wrote 15 figures to runs/signoff.csv; removed
slack          open    setup -72.8 ps at SS (254 of 20,222 endpoints, data RAM 1 to ``rsp_data[53]``); hold -8.5 ps
                       at FF on 12 scan inputs of the trackers' storage
clocks         open    clock slew 108.6 ps against 60 ps at TT on 69 of 9,751 clock pins (trackers' storage)
electrical     open    slew over 320 ps on 132 pins at SS (worst 462.3 ps), 104 at TT, 91 at FF
=============  ======  ===========================================================================================

Passed: lock, size, placement, structure, grid, crossings, design, equiv, parasitics, corners, macros, coverage,
exceptions, constrained, sdc, bench, power (44.4 mW), ir, rtl, mutants. The port register skew, which failed in the
first pass (56 ps), passes.

Slice, third pass
^^^^^^^^^^^^^^^^^

``signoff run signoff/rmc_slice.toml -j 10 --record --out build/signoff/rmc_slice`` from a checkout of commit
3ddd3b3 (the RTL of 7bf555e) whose build folder held the third pass (runs/rmc_slice_second_pass.rst), 16 minutes:

.. code-block:: text

   SIGNOFF OPEN rmc_slice (not signed off): 24 passed; open: slack, clocks, electrical; not applicable: frozen,
   antenna, rebuilt, levels, goals, faults, record
   figures: bench_headers_per_kcycle=1000 bench_hit_latency_cycles=11 bench_bist_cycles=5139 synth_cells=46352
   die_area_um2=27923 core_area_um2=26470 cell_area_um2=8330 wire_length_um=5.361e+05 power_mw=44.593
   period_ns=1 setup_slack_ns=-0.040023 hold_slack_ns=-0.011094 timed_endpoints=62274 exceptions=4

=============  ======  ===========================================================================================
Check          Result  Items that failed
=============  ======  ===========================================================================================
slack          open    setup -40.0 ps at SS (34 of 20,528 endpoints, ``stage_b_fp[3]`` to data RAM 0's enable);
                       hold -11.1 ps at FF on 45 endpoints (``u_segment.beat_data`` into ``segment``)
clocks         open    clock slew 68.0 ps against 60 ps at TT on 25 of 9,904 clock pins (``inject`` registers)
electrical     open    slew over 320 ps on 50 pins at SS (worst 427.3 ps), 39 at TT, 37 at FF; one cell output
                       driving 25.9 fF against 23.04 fF
=============  ======  ===========================================================================================

Passed: lock, size, structure, placement, grid, design, equiv, lvs, macros, bench, parasitics, corners, coverage,
crossings, routing, exceptions, constrained, sdc, power (44.6 mW), gatesim (24 of 24), drc, rtl, ir, mutants. Every
check that is open stands in signoff/pending with these figures.

Slice, third pass rebuilt
^^^^^^^^^^^^^^^^^^^^^^^^^

The build folders of the earlier passes were lost with their machine. The slice was built again from the committed
files at commit 9c189df (``make THREADS=10 final-rmc_slice views-rmc_slice``, 1 hour 54 minutes) and gave the third
pass's figures at every stage. ``signoff run signoff/rmc_slice.toml -j 4`` then ran on it, beside the top's flow,
in about an hour, with its own ``--out``; its folder was then moved to ``build/signoff/rmc_slice``, where the top's
``levels`` check reads it:

.. code-block:: text

   SIGNOFF OPEN rmc_slice (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen,
   antenna, rebuilt, levels, goals, faults
   figures: bench_headers_per_kcycle=1000 bench_hit_latency_cycles=11 bench_bist_cycles=5139 synth_cells=46352
   die_area_um2=27923 core_area_um2=26470 cell_area_um2=8330 wire_length_um=5.361e+05 power_mw=44.593
   period_ns=1 setup_slack_ns=-0.040023 hold_slack_ns=-0.011094 timed_endpoints=62274 exceptions=4

The open items and their figures are those of the third pass above, to the tenth of a picosecond. The record
check passed as well, and the mutant check listed seven survivors within its limits: the four of the README and
three of the control draw (a tracker's error event match, the stage C error in a base segment's release, and
``clear_q`` in ``stat_clearing``).

Top, second pass
^^^^^^^^^^^^^^^^

The top's second pass (runs/nikau_rmc_second_pass.rst) is judged by two runs side by side, since the DRC deck took
two of the three hours of the first pass's whole run: ``signoff run signoff/nikau_rmc.toml -j 8 --record --out
build/signoff/nikau_rmc`` with every check but ``drc`` named in ``--only``, and ``signoff run
signoff/nikau_rmc.toml --only drc -j 3 --out build/signoff/nikau_rmc_drc``. Together they make every check of a
whole run, but neither gives the whole run's verdict. Both started at 15:25 UTC on the final stage's database. The
checks that had reported:

=============  ======  ===========================================================================================
Check          Result  Items that failed
=============  ======  ===========================================================================================
lock           pass
size           pass
structure      pass
design         pass
equiv          pass
bench          pass    15 of 15
coverage       pass
placement      pass
gatesim        pass    24 of 24 on the synthesized and final netlists
mutants        pass    survivors: a collar observation flop, the result queue entry's inverted gate clock and the
                       header RAM's read enable (tb/README.rst)
rtl            open    the ``tool:`` row, tried again: 31 of 621 outputs, 11,989 of 15,884 registers and 709 of
                       2,126 slice inputs differ, as in the first pass
antenna        n/a     the kit has no antenna rules
grid           pass
crossings      pass
lvs            pass    the shorts of the first pass, from routing on the tree stage's LEF, are gone
=============  ======  ===========================================================================================

Grid, crossings and LVS had passed 1 hour 54 minutes in. At 2 hours 7 minutes, when this record was written, the
checks routing, macros, power, ir, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions,
levels, goals, faults and record had not reported, and the DRC run had read 137 of its 490 windows. Neither run had
ended, so neither verdict nor the run's row in runs/signoff.csv exists for the second pass, and these checks are
unjudged on it. The pending rows of macros, ir, drc, exceptions and constrained were removed before the runs, on
the changes that should clear them (the routed slice's LEF, the new grid and the constraints); a run that finds
them failing will show them as failures.

Project checks on the same build: ``scripts/check_targets.py`` passes at both levels (all 23 chains of the
assembled design 2,307 to 2,476 flops, 7.3% apart), ``scripts/vt_mix.py`` gives 12.2% SLVT in the slice and 8.4%
in the top, ``scripts/four_state.sh`` sees no unknown output in 400 cycles after reset, and
``scripts/scan_flush.py`` flushes all 23 chains of the routed netlists.

``scripts/bist_netlist.sh`` names the faulty RAM (``u_slice1.g_data_ram[1]``, bit 7) on the synthesized and on the
final netlists of both levels, and ``scripts/rtl_equiv.sh`` proves the synthesized top equal to its RTL. Two project
checks fail. ``scripts/clock_tree.tcl`` reads 55,793 clock pins across both levels at 378.4 to 613.2 ps at the slow
corner (skew 234.8 ps) and 417.7 ps at most at the fast corner (skew 164.9 ps), against 590 ps and 100 ps. The
latest pins are the AXI4-Lite ``wdata_pin`` registers behind the ``lite_clk`` divider, the earliest the list
fetch's ungated registers. ``scripts/flat_timing.tcl`` on both final netlists with sign-off's parasitics:

.. code-block:: text

   FAIL func  slow setup WNS    -95.5 TNS    -1812.5  hold WNS    -47.5 TNS     -409.8 (ps)
   FAIL func  fast setup WNS    142.5 TNS        0.0  hold WNS    -41.6 TNS    -2951.1 (ps)
   PASS shift slow setup WNS   5318.6 TNS        0.0  hold WNS      1.0 TNS        0.0 (ps)
   FAIL shift fast setup WNS   5548.2 TNS        0.0  hold WNS    -34.0 TNS     -734.9 (ps)
   FAIL bist  slow setup WNS    -95.5 TNS    -1812.5  hold WNS    -47.5 TNS     -409.8 (ps)
   FAIL bist  fast setup WNS    142.5 TNS        0.0  hold WNS    -41.6 TNS    -2951.1 (ps)

The worst flat setup path runs from ``scan_in[13]`` into ``u_slice3``'s input register, and the worst hold at FF
from ``post_data[105]`` into a dispatch queue's ``posting_data``, both port paths whose budgets count from the
register mean while their registers are clocked apart from it.

A whole run of the second pass was started again in the next session, alone on the machine, and was ended after
2 hours 16 minutes by the kernel's out-of-memory killer, once an ECO route and a tree trial had been started beside
it; it had passed lock, size, structure, design, equiv, bench, coverage, gatesim, mutants, grid and power, and left
``rtl`` on its ``tool:`` row (runs/nikau_rmc_eco.rst). It left no verdict.

Top, second pass after the ECO
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The ECO stage (runs/nikau_rmc_eco.rst) ran on the second pass's routed database, and its final stage was built in a
build folder of its own. Sign-off judged its timing with ``signoff run signoff/nikau_rmc.toml --only
parasitics,slack,clocks,electrical,corners,sdc,constrained,exceptions -j 2 --out build/signoff/nikau_rmc_eco``, from
a checkout whose build folder pointed there (the pending rows it compared with were those of the second pass):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 3869 s
   OPEN  electrical   10 of 19 items passed, 3870 s
           fail slew/func/SS: 26 pins over; worst wire23172/A 0.5587 ns (at most 0.32), _45845_/A 0.4565 ns (at most 0.32)
   PASS  corners      14 of 14 items passed, 3875 s
   OPEN  slack        45 of 54 items passed, 3876 s
           fail setup/func/SS: -0.048618 ns (at least 0), scan_in[4] to u_slice1/scan_in[0]; 19 of 34376 endpoints miss, by 0.2265 ns in all
           fail hold/func/FF: -0.013896 ns (at least 0), post_data[101] to g_dispatch[0].u_dispatch.posting_data[101]$_DFF_P_/D; 11 of 34376 endpoints miss, by 0.04517 ns in all
           fail hold/shift/SS: -0.10146 ns (at least 0), s_axil_awaddr[7] to u_registers.awaddr_pin[7]$_DFFE_PP_/D; 27 of 34376 endpoints miss, by 1.124 ns in all

Against the second pass's own timing sessions (the reports of the run that was ended, runs/nikau_rmc_eco.rst) the
ECO took functional setup at SS from -75.0 to -48.6 ps, functional hold from -36.2 ps at SS, -29.2 at TT and -34.0
at FF to +11.9, -3.2 and -13.9 ps, and slew at SS from 171 pins to 26. Shift-mode hold stays at about -100 ps: in
shift mode the AXI4-Lite registers take ``clk`` through the divider's gate and its delay cells, later than the
register mean from which the input budget counts, and the ECO repairs hold in the functional mode only.

Project checks on the same build: ``scripts/scan_flush.py`` flushes all 23 chains (2,307 to 2,476 flops),
``scripts/bist_netlist.sh`` names the faulty RAM on the synthesized and the final netlists of both levels, and
``flow/vt_mix.py`` counts 5,088 of 62,189 cells SLVT (8.2%). ``scripts/clock_tree.tcl`` reads 55,793 clock pins with
insertion up to 647.6 ps at the slow corner and skew 243.5 ps (the latest the ``lite_clk`` registers, whose tree
buffers the ECO moved and resized), and ``scripts/flat_timing.tcl``, on the flow's extracted parasitics of the top
(no sign-off parasitics existed for that build when it ran), gives:

.. code-block:: text

   FAIL func  slow setup WNS   -108.2 TNS    -1509.8  hold WNS    -11.4 TNS      -14.4 (ps)
   FAIL func  fast setup WNS    142.3 TNS        0.0  hold WNS    -37.3 TNS    -1490.4 (ps)
   PASS shift slow setup WNS   5307.8 TNS        0.0  hold WNS     15.3 TNS        0.0 (ps)
   FAIL shift fast setup WNS   5540.9 TNS        0.0  hold WNS    -12.2 TNS     -190.8 (ps)
   FAIL bist  slow setup WNS   -108.2 TNS    -1509.8  hold WNS    -11.4 TNS      -14.4 (ps)
   FAIL bist  fast setup WNS    142.3 TNS        0.0  hold WNS    -37.3 TNS    -1490.4 (ps)

The flat setup path runs from ``scan_in[13]`` through the slice's own hold buffer on its scan input (461.8 ps, driven
across the top by a ``BUFx2``) into ``u_slice3``'s first scan register; sign-off, which times the slice by its
view, reads the same kind of path at -48.6 ps. Flat shift-mode hold passes at SS while sign-off's shift mode misses
by 101.5 ps: the flat script and sign-off clock the AXI4-Lite registers differently in shift mode, which has not
been traced.

A second run on the same build, ``signoff run signoff/nikau_rmc.toml --only power,ir,lvs,equiv -j 4 --out
build/signoff/nikau_rmc_eco2``, reported before this record was written:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 191 s
   PASS  power        3 of 3 items passed, 1854 s
   FAIL  lvs          6 of 7 items passed, 2598 s
           fail gds/wires: 11 wires, vias or pins of the database are missing from the GDS: on M2 at 357.954 143.217 um, on M2 at 262.194 146.457 um, on M2 at 344.274 146.997 um, on M2 at 146.496 158.805 um, on M2 at 276.456 181.395 um and 6 more

KLayout's DEF reader warned twelve times while ``flow/stream.py`` wrote the ECO's GDS, ``Joining path (or parts of
it) because of short-edged begin or end segments (layer M2 (20/0) ...)``, at the same places (for example 344.49,
146.997 um and 358.17, 143.217 um): it merged short M2 segments of the ECO's routing into their neighbours and lost
them. The second pass's own stream gave no such warning, and its LVS passed. The IR check had not reported when
this record was written, so the ECO's IR drop is unjudged. The first run ended later, after 2 hours 30 minutes:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 8980 s
   OPEN  clocks       15 of 21 items passed, 8982 s
           fail port_skew/func/SS/clk: 0.12048 ns (at most 0.05), m_axi_bready$_DFF_P_/CLK at 0.3868, mean 0.5073; 544 of 1054 port registers over
           fail port_skew/func/TT/clk: 0.092539 ns (at most 0.05), m_axi_bready$_DFF_P_/CLK at 0.3068, mean 0.3993; 383 of 1054 port registers over
           fail port_skew/func/FF/clk: 0.076608 ns (at most 0.05), m_axi_bready$_DFF_P_/CLK at 0.2643, mean 0.3409; 273 of 1054 port registers over
   PASS  constrained  26 of 26 items passed, 8982 s
   PASS  sdc          29 of 29 items passed, 8986 s
   SIGNOFF PARTIAL nikau_rmc (not signed off): 5 passed; open: slack, clocks, electrical; not run: ...

Clock slew passes after the ECO. Port skew fails as the tree predicted: the ungated AXI4 handshake registers at the
east edge are clocked about 120 ps ahead of the register mean.

Top, whole run after the ECO
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``signoff run signoff/nikau_rmc.toml -j 8 --record --out build/signoff/nikau_rmc`` ran on the first ECO's build
(the second pass after ``flow/eco.tcl`` and ``flow/eco_route.tcl`` of runs/nikau_rmc_eco.rst, streamed again with
the first version of ``flow/def_wires.py``) from a checkout at commit dde809e, started at 00:55 UTC. It ran beside
the second ECO, whose processes were given the out-of-memory killer's first choice; the killer ended two of them and
left this run alone (its own process reached 19.4 GB). The checks:

=============  ======  ===========================================================================================
Check          Result  Items that failed
=============  ======  ===========================================================================================
lock           pass
size           pass
structure      pass    40 constant outputs listed
design         pass
equiv          pass
bench          pass    15 of 15
coverage       pass
gatesim        pass    24 of 24
mutants        pass    survivors 5, 12 and 107, as before (tb/README.rst)
rtl            open    the ``tool:`` row, tried again with signoff 1.6d: 31 of 621 outputs, 11,989 of 15,884
                       registers and 709 of 2,126 slice inputs differ, as in the second pass
lvs            fail    5 M2 wires of the database missing from the GDS (at 487.918 142.443 um and four more), where
                       the first version of the stream's mend dropped a wire end whose point before it had an
                       extension of 0
crossings      pass
placement      pass
power          pass
grid           pass
drc            fail    46,958 ``V1.M2.EN.2``, 3,022 ``M3.S.6``, 378 ``M2.S.6``, 52 ``M4.S.2``, 34 ``V1.S.3`` and 2
                       ``M2.S.2`` markers in the 490 windows read, spread over the whole routed area (see below)
parasitics     pass
electrical     open    slew over 320 ps on 26 pins at SS (worst ``wire23172/A``, 558.7 ps), 3 at TT, 22 at FF
slack          open    setup -48.6 ps at SS (``scan_in[4]`` to ``u_slice1/scan_in[0]``, 19 endpoints); hold -13.9
                       ps at FF and -3.2 ps at TT (``post_data[101]``); shift-mode hold -101.5 ps at SS, -92.1 at TT,
                       -85.0 at FF (``s_axil_awaddr[7]`` into ``awaddr_pin[7]``)
corners        pass
macros         pass
ir             pass    VDD 1.55%, VSS 1.50% against 2% (196 bump points each)
exceptions     pass
constrained    pass
clocks         open    port register skew 120.5 ps at SS, 92.5 at TT, 76.6 at FF against 50 ps
sdc            pass
=============  ======  ===========================================================================================

It ended after 5 hours 11 minutes:

.. code-block:: text

   FAIL  routing      5 of 16 items passed, 18676 s
           fail rules/Corner_Spacing/M2: 403 ...   rules/Corner_Spacing/M3: 3530 ...   rules/Corner_Spacing/M4: 718 ...
           fail rules/Corner_Spacing/M5: 31 ...    rules/Lef58EolKeepOut/M4: 3, rules/Lef58SpacingEndOfLine/M4: 1
   OPEN  levels       0 of 1 items passed
           fail rmc_slice: build/signoff/rmc_slice/report.json says OPEN
   PASS  goals        3 of 3 items passed
   SIGNOFF FAIL nikau_rmc (not signed off): 21 passed; failed: routing, drc, lvs; open: rtl, slack, clocks,
   electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... synth_cells=43380 die_area_um2=2.4292e+05 cell_area_um2=11333 wire_length_um=8.7263e+05
   power_mw=227.19 period_ns=1 setup_slack_ns=-0.048618 hold_slack_ns=-0.10146

The run wrote its row to runs/signoff.csv. ``scripts/ir_sum.py`` on both levels' reports passes: VDD 0.523% +
1.554% = 2.077%, VSS 0.519% + 1.501% = 2.020%, against 3% a rail.

The DRC and routing markers come from the ECO's route stage: ``flow/eco_route.tcl`` wrote ``eco.odb`` after
``extract_parasitics``, which drops the detailed router's patches, so the vias and wire ends that the router had
patched stream without them. The route stage of the normal flow writes its database before any extraction, and the
first pass's whole run found only 208 markers, all inside the slices. The script now writes the database first
(commit ba420d9); the ECO's route has not been run again with it. The five missing wires are mended by the second
version of the stream's mend (the GDS streamed again from the same DEF has M2 at all five places and at the eleven
of the earlier run, read with KLayout), which no sign-off LVS has judged yet: the second ECO's LVS run was ended by
the out-of-memory killer.


Slice after two ECO rounds
--------------------------

``signoff run signoff/rmc_slice.toml -j 4`` (output in the default folder, which the top's ``levels`` check reads) on
the slice rebuilt from commit 054836c with two ECO rounds (runs/rmc_slice_eco.rst), in 51 minutes:

.. code-block:: text

   OPEN  electrical   18 of 19 items passed, 1224 s
           fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   FAIL  slack        54 of 55 items passed, 1233 s
           fail pending/*: nothing fails under the pending row rmc_slice:slack: remove the row
   FAIL  clocks       15 of 16 items passed, 2406 s
           fail pending/*: nothing fails under the pending row rmc_slice:clocks: remove the row
   FAIL  record       16 of 17 items passed, 0 s
           fail setup_slack_ns: 0.011292, recorded as -0.040023 (within 0.02)
   SIGNOFF FAIL rmc_slice (not signed off): 24 passed; failed: slack, clocks, record; open: electrical; not
   applicable: frozen, antenna, rebuilt, levels, goals, faults

Every timing item passed in every mode at every corner: setup +11.3 ps at SS (``stage_c[166]`` to data RAM 0's
``wd_in[96]``), hold +1.5 ps at FF (``u_trackers.fp[112]`` into ``fp[184]``'s scan input), +9.9 ps at SS; clock slew
54.4 ps at TT against 60 ps on 9,904 pins; port register skew 17.8 ps at SS against 50 ps. IR drop 0.517% on VDD and
0.514% on VSS (limit 1%), power 44.6 mW on the workload at TT. DRC, routing, LVS, equiv, gate simulation (24 runs),
bench, coverage and mutants passed; the mutants' survivors are those listed in the README.

The three failures are the project's own records, not the design: the rows ``rmc_slice:slack`` and
``rmc_slice:clocks`` in ``signoff/pending`` still described the third pass, and runs/signoff.csv still held the third
pass's setup slack. The two rows are removed and ``rmc_slice:electrical`` now gives the one open item. The
records of the third pass's run name only its slew and capacitance items, so whether ``port_buffers`` failed there
too is not known. Its cause: the stitch joins each ``scan_out`` port to its chain's last flop after the flow's port
buffers are placed, and no later step puts a buffer there. The top's placement shows the effect: the slices' views
give ``scan_out`` a slew of 120 ps, and the path from ``u_slice0``'s ``scan_out[0]`` to the top's ``scan_out[0]`` is the
top's worst at placement (-71.2 ps, runs/nikau_rmc_third_pass.rst). A second whole run, ``signoff run signoff/rmc_slice.toml -j 4 --record``, on the same build and in the same folder
after the two rows were removed, took 61 minutes beside the top's flow and wrote the slice's rows of
runs/signoff.csv (setup 0.011292 ns, hold 0.001546 ns, 538,021 um of wire):

.. code-block:: text

   OPEN  electrical   18 of 19 items passed
           fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN rmc_slice (not signed off): 26 passed; open: electrical; not applicable: frozen, antenna, rebuilt,
   levels, goals, faults, record

The slice is therefore judged open on the one electrical item, with every other check passed; this run is the one
that the top's ``levels`` check reads.

Top, third build after its ECO
------------------------------

The top's third build (runs/nikau_rmc_third_pass.rst: registered scan inputs, on the slice rebuilt from commit
054836c after two ECO rounds, whose whole run above ends OPEN) after its ECO and final stage, judged by two runs
side by side from a checkout at commit e7158d6 (whose flow is that of the build, 05a0ea5), since the router's checker alone took over five hours of the last
whole run: ``signoff run signoff/nikau_rmc.toml --only`` with every check but ``routing`` (``-j 6``, default
folder), and ``signoff run signoff/nikau_rmc.toml --only routing`` in a folder of its own. Together they make every
check of a whole run; neither is a sign-off, and neither wrote runs/signoff.csv.

The first run's checks:

=============  ======  ===========================================================================================
Check          Result  Items that failed
=============  ======  ===========================================================================================
lock           pass
size           pass
structure      pass    40 constant outputs listed
design         pass
equiv          pass
bench          pass    15 of 15
coverage       pass
gatesim        pass    24 of 24
mutants        pass    survivors 5, 12 and 107, as before (tb/README.rst)
rtl            open    the ``tool:`` row, tried again: 31 of 621 outputs, 11,971 of 15,864 registers and 719 of
                       2,126 slice inputs differ; 702 registers of the RTL and 365 of the netlist found no partner
lvs            fail    every item passes; the check fails only on the pending row of the last run, which is now
                       removed: the stream's second mend of short wire ends is judged
crossings      pass
placement      pass
grid           pass
macros         pass
parasitics     pass
electrical     open    slew over 320 ps on 28 pins at SS (worst ``_57122_/A2``, 572.3 ps; ``hold33810/Y``, a hold
                       buffer of the ECO, 556.6 ps), 12 at TT and 8 at FF (``output1190/A``, 390.6 ps);
                       capacitance over 23.04 fF on one pin (``hold33810/Y``, 23.12 to 23.22 fF), in every mode
slack          open    setup -130.4 ps at SS in func and bist (``post_data[100]`` into ``g_dispatch[0]``'s
                       ``posting_data[100]``; 33 endpoints), output setup -1.7 ps (``u_slice0/scan_out[0]`` to
                       ``scan_out[0]``, 2 of 604); hold -30.7 ps at FF and -7.7 ps at TT in func and bist (the east
                       staging RAM's ``wd_in[47]`` from the collar's ``observe_next[47]``; 263 endpoints at FF);
                       shift-mode hold -109.4 ps at SS, -97.0 at TT, -88.8 at FF (``s_axil_awvalid`` into
                       ``awvalid_pin``; 4, 17 and 278 endpoints)
corners        pass
power          pass    each slice counts with the 44.59 mW of its own run
drc            open    42 ``M4.S.2`` markers (M4 horizontal spacing) at 204.6 66.4 to 68.7 um and nearby, in the top
                       cell, in the 490 windows read; the V1 enclosure and corner-spacing markers of the last run are
                       gone with the ECO route that writes its database before the extraction
=============  ======  ===========================================================================================

Later in the same run, after a shift-mode audit at SS of over an hour: ``sdc`` (29 of 29), ``constrained`` (26 of 26)
and ``exceptions`` pass; ``clocks`` stays open, 12 of 21 items passed: port register skew 160.0 ps at SS, 122.8 ps at
TT, 101.3 ps at FF against 50 ps in func and bist (416 of 1,070 port registers over at SS; earliest the east staging
collar's ``observe_next[89]`` at 387.5 ps against a mean of 547.6 ps), and clock slew 94.9 ps at TT against 60 ps on 2
of 16,167 pins (``g_dispatch[2]``'s ``tail[2]``). Then ``ir`` passes (VDD 1.556%, 10.9 mV at the
reorder buffer's completion RAM; VSS 1.501%; against 2%), ``goals`` passes (3 of 3), ``levels`` stays open (the
slice's run that this build stands on says OPEN), and ``record`` fails: the setup figure, -130.4 ps, against the
-48.6 ps that runs/signoff.csv holds from the second pass's whole run, since this split run could not record. The
run ended after 4 hours 7 minutes:

.. code-block:: text

   SIGNOFF FAIL nikau_rmc (not signed off): 21 passed; failed: lvs, record; open: rtl, drc, slack, clocks,
   electrical, levels; not applicable: frozen, antenna, rebuilt, faults; not run: routing
   figures: ... synth_cells=43354 die_area_um2=2.4291e+05 cell_area_um2=11314 power_mw=227.67 period_ns=1
   setup_slack_ns=-0.13043 hold_slack_ns=-0.1094

``scripts/ir_sum.py`` on the two levels' reports passes: VDD 0.517% + 1.556% = 2.074%, VSS 0.514% + 1.501% = 2.015%
against 3% a rail (with the signed-off slice's run, 2.072% and 2.014%).

The second run, ``--only routing``, was ended by the out-of-memory killer twice (``openroad exited with -9``), first
at ``tile21-1`` with ``-j 2`` beside the slice's ECO route, then at ``tile17-3`` with ``-j 1``: a tile of the top takes
about 11 GB. The two sub-tiles that the second attempt finished (``tile17-1``, ``tile17-2``) had written 25 markers on
M2 and M3 on 9 nets in the west half of the spine. A third attempt, ``-j 2`` with the machine nearly free after the
first run and the slice's run had ended, passed every item in 57 minutes: no signal net outside the die, 0 of
62,980 signal nets open, 0 rule violations, no short, no net above M7, no supply net above M9; it failed only on the
pending row of the last run, now removed. The 25 markers of the ended attempt were not traced.

The slack figures, against the flow's own reports:

- The setup misses are the 33 posting-link inputs into ``g_dispatch[0]``'s ``posting_data``; each carries four
  HB4xp67 hold buffers that the ECO's fast-corner shift session added (104.7 to 188.5 ps each at SS,
  runs/nikau_rmc_third_pass.rst). The shift sessions leave out endpoints whose functional setup is under 250 ps; these
  had more before the repair.
- ``u_slice0/scan_out[0]`` to the top's ``scan_out[0]`` misses by 1.7 ps: the slice's view gives that output the slew
  of a bare flop (the slice's ``port_buffers`` item).
- The functional hold misses are the east staging RAM's write data from its collar's observation flops (263
  endpoints at FF), where the ECO's hold session at slow and fast read +3.0 ps. Sign-off notes that paths touching
  the RAMs are estimates, since the RAMs' views are typical only.
- The shift-mode hold misses are the AXI4-Lite inputs into their port registers (``s_axil_awvalid`` into
  ``awvalid_pin``, -109.4 ps at SS), where the ECO's slow shift session read +9.4 ps; its shift sessions hold the scan
  enable at 1 on the scan flops' select pins and leave the clock gates' test enables free, and sign-off holds the
  port, which may be why the two differ here; the cause was not traced.

Slice with buffered scan outputs: signed off
--------------------------------------------

``signoff run signoff/rmc_slice.toml -j 4 --record`` on the slice rebuilt with the ECO that buffers its scan
outputs (runs/rmc_slice_eco.rst, commits ba24962 and f69ed37), from a checkout of that flow in a build folder of its
own, started at 08:15 UTC beside the top's runs, in 52 minutes:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 1749 s
   PASS  slack        54 of 54 items passed, 1752 s
   PASS  clocks       15 of 15 items passed, 2710 s
   PASS  mutants      2 of 2 items passed, 3088 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_headers_per_kcycle=1000 bench_hit_latency_cycles=11 bench_bist_cycles=5139 synth_cells=46352
   die_area_um2=27923 core_area_um2=26470 cell_area_um2=8339.3 wire_length_um=5.3794e+05 power_mw=44.59 period_ns=1
   setup_slack_ns=0.006985 hold_slack_ns=0.001635 timed_endpoints=62274 ...
   SIGNOFF PASS rmc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every check passed: lock, size, placement, structure, grid, design, equiv, LVS, crossings, macros, bench (15 of 15),
coverage, routing, power (44.59 mW), parasitics, electrical (``port_buffers`` among its 19 items), slack (setup
+7.0 ps at SS, hold +1.6 ps), corners, IR, gatesim (24 of 24), exceptions, constrained, clocks, sdc, rtl, DRC and mutants.
The run wrote the slice's rows of runs/signoff.csv. This is the slice that the top must now be built on; the top's
third build above stands on the slice before it, whose run ended OPEN.

Slice rebuilt with the grid's strap offset: signed off
------------------------------------------------------

``signoff run signoff/rmc_slice.toml -j 4 --record`` on the slice rebuilt from its floorplan with the grid's M5
strap offset (commit 8e2b4cd, runs/rmc_slice_eco.rst), from a checkout of commit 8c05e06 whose build folder held that
slice, started at 18:50 UTC beside the top's ECO, in 49 minutes:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 338 s
   PASS  electrical   19 of 19 items passed, 1170 s
   PASS  slack        54 of 54 items passed, 1176 s
   PASS  routing      6 of 6 items passed, 2097 s
   PASS  clocks       15 of 15 items passed, 2111 s
   PASS  ir           2 of 2 items passed, 2293 s
   PASS  rtl          6 of 6 items passed, 2499 s
   PASS  gatesim      24 of 24 items passed, 2544 s
   PASS  drc          3 of 3 items passed, 2745 s
           note: the deck ran on 59 of the die's 294 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2940 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_headers_per_kcycle=1000 bench_hit_latency_cycles=11 bench_bist_cycles=5139 synth_cells=46352
   die_area_um2=27923 core_area_um2=26470 cell_area_um2=8348.4 wire_length_um=5.3664e+05 power_mw=44.627 period_ns=1
   setup_slack_ns=0.004599 hold_slack_ns=0.003973 timed_endpoints=62274 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS rmc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every check passed, as on the slice before it: setup +4.6 ps at SS and hold +4.0 ps, power 44.63 mW. The run wrote
the slice's rows of runs/signoff.csv. Its DRC read 59 of the 294 windows of the die. The run before read a sample as
well and did not report the grid's vias beside the tag RAM's pins, which the top's DRC found; which windows it read
was not looked up. This
slice replaces the one before it under the top (runs/nikau_rmc_fifth_build.rst).
