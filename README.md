# Nikau-RMC

Nikau-RMC is the rendezvous match engine of a supercomputer NIC. Arriving message headers (context, source, tag) are matched against receives that the host has posted, and one result for each header leaves for the DMA engine in arrival order. Posted receives are held in a four-way, 256-set cache in each of four hardened slices (`rmc_slice`), backed by overflow segments in host memory that the top (`nikau_rmc`) reads and writes over an AXI4 master. The design has 24 SRAMs and is built in ASAP7 at 1.0 GHz with the project's own Yosys and OpenROAD flow.

![Top level after its second pass to GDS](runs/nikau_rmc_final2.png)

The picture is the routed top of the second pass (runs/nikau_rmc_second_pass.rst): the four slices in a 2 x 2 array around the spine (grey), the reorder buffer RAMs west and the staging RAMs east, flops blue, logic green and buffers orange.

## Status

The design is **not signed off**: the slice `rmc_slice` is (SIGNOFF PASS, 27 checks, on its rebuild with the grid's M5 strap offset of commit 8e2b4cd, and before that on its rebuild whose ECO buffers its scan outputs, runs/signoff.rst), the top is not. Both levels have been through a first pass to GDS and a whole `signoff run`: the slice ended SIGNOFF FAIL with 9 checks open, the top SIGNOFF FAIL with 13 checks passed (runs/signoff.rst). The first pass's slice router left 9,227 violations in one corner, where 148 of the 256 per-set clock gates had piled up, and setup on the extracted slice missed by 267 ps at the slow corner (runs/rmc_slice_first_pass.rst). The top's IR drop is 5.95% against 2%, its LVS shorts come from routing on the slice's tree-stage LEF, and its clock tree reached the top's sinks at up to 829 ps (runs/nikau_rmc_first_pass.rst).

The slice has had three more passes. With one clock gate for each group of 16 sets in its set state (commit d3e1d8f) it routed clean; with its paths into and out of the data RAMs shortened as well (commit 7bf555e, the current RTL) its whole `signoff run` ends SIGNOFF OPEN: 24 checks pass, and slack (setup -40.0 ps, hold -11.1 ps), clock slew and signal slew stay open (runs/rmc_slice_second_pass.rst, runs/signoff.rst). The top's second pass was built on this slice, rebuilt from the committed files, with a trunk to the slice pins and a denser grid over the slices (runs/nikau_rmc_second_pass.rst). It routed clean. A post-route ECO stage (`flow/eco.tcl`, `flow/eco_hold.tcl`, `flow/eco_place.tcl`, `flow/eco_route.tcl`) repairs it. The whole `signoff run` of the top on the first ECO's build ended SIGNOFF FAIL after 5 hours 11 minutes: 21 checks pass, among them IR drop (VDD 1.55%, VSS 1.50% against 2%), grid, power, equiv and every function check; routing, DRC and LVS fail, and slack, clocks, electrical, levels and the `rtl` check's `tool:` row stay open (runs/signoff.rst). Routing and DRC fail because the ECO's route wrote its database after the extraction, which drops the detailed router's patches (4,682 corner-spacing markers in the router's checker, 46,958 V1 enclosure markers in the deck among others); LVS fails on 5 M2 wires that the stream's first mend of short wire ends cut short. Both scripts are fixed; the ECO's route has not been run again with them. Timing on that build: setup -48.6 ps at SS on the scan inputs into the slices, hold -13.9 ps at FF, shift-mode hold -101.5 ps on the AXI4-Lite inputs, port register skew 120.5 ps against 50 ps, and 26 slew pins at SS. A second ECO repairs hold in sessions of their own corners and mode; on its build, flat timing's functional hold at FF went from -37.3 to -15.1 ps and at SS from -11.4 to +5.1 ps, but its sign-off runs were ended by the out-of-memory killer and it carries the same DRC fault (runs/nikau_rmc_eco.rst). The slice was then rebuilt from commit 054836c with a post-route ECO of two rounds: its whole `signoff run` passes every timing item in every mode and corner (setup +11.3 ps at SS, hold +1.5 ps at FF, clock slew 54.4 ps against 60 ps, port register skew 17.8 ps), DRC, routing, LVS, IR (0.52%) and the 24 gate-level runs, and, after two stale pending rows of the third pass were removed and its figures recorded, ends SIGNOFF OPEN with 26 checks passed and `electrical` open: its four `scan_out` ports meet the last flop of their chains with no buffer (runs/rmc_slice_eco.rst, runs/signoff.rst). The top's third build, on that slice and with registered scan inputs, routed clean before and after its ECO (runs/nikau_rmc_third_pass.rst). Its sign-off, in two runs that together make every check, passes LVS now (the stream's second mend), equiv, gatesim, grid, power and every function check; slack stays open (setup -130.4 ps at SS on the posting link's inputs, which the ECO's shift-mode hold session loaded with four hold buffers each; hold -30.7 ps at FF into the east staging RAM; shift-mode hold -109.4 ps on `s_axil_awvalid`), as do electrical (28 slew pins at SS), clocks (port register skew 160.0 ps at SS against 50 ps), DRC (42 M4 spacing markers in the top cell) and the `rtl` check's `tool:` row, and the router's checker, ended twice by the out-of-memory killer, passed on its third run with memory to spare: no rule violation, open or short (runs/signoff.rst). Static IR passes at 1.56% (VDD) and 1.50% (VSS) against 2%, 2.07% and 2.01% summed with the slice against 3%. Four trials of the top's tree on that build's placement showed where its insertion goes: about 190 ps from the north-edge pin to the tree's root, five H-tree levels of 46 to 50 ps, and 107 ps more behind the clock gates (runs/nikau_rmc_clock_trials.rst); none came within 590 ps. The slice's ECO now also buffers its four `scan_out` ports; the slice was rebuilt with it from its routed database (setup +7.0 ps, hold +1.6 ps in the flow's report, runs/rmc_slice_eco.rst) and its whole `signoff run` ends SIGNOFF PASS with 27 checks passed (setup +7.0 ps at SS, hold +1.6 ps, runs/signoff.rst); The top's fourth build puts it under the top: the third build's routed database with the signed-off slice's views and GDS (same pins and size), and the ECO run again after two faults were found in it (its hold sessions chose the port budgets' reference register before reading any wires, and they timed moved clock buffers on their old wires). The flow's report after its route: setup -69.9 ps at SS (third build -139.7 ps), 8 slew violators (28), hold -26.3 ps at FF into the east staging RAM (runs/nikau_rmc_fourth_build.rst). Flat timing improves to -52.3 ps of setup and -40.0 ps of hold at FF, and the clock tree stays over its targets (690.9 ps insertion, 273.4 ps skew at SS). The 42 DRC markers of the third build lie inside the slices, at vias of the slice grid 37 nm from wire ends at the tag RAM's pins; the slice grid is fixed (commit 8e2b4cd) and a slice rebuild with it was still in its ECO when this was written. Every check that fails stands in `signoff/pending` with its figure.

The RTL is frozen at the RTL of commit 7bf555e (doc/plan.rst gives the reasons and the risk). Figures marked RTL come from the testbench in Verilator.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hit latency | at most 12 cycles | 11 cycles | bench `+test=latency`, RTL, whole slice run (runs/signoff.rst) |
| Headers per 1,000 cycles | 1,000 | 1,000 (999 with seeds 2 and 5) | bench `+test=workload +seed=1`, RTL, whole slice run |
| BIST of 24 RAMs | at most 40,000 cycles | 5,139 cycles | bench `+test=bist`, RTL, whole slice run |
| Slice setup slack, SS | not negative | rebuild with the grid's strap offset: sign-off +4.6 ps, hold +4.0 ps, SIGNOFF PASS (met); ECO with buffered scan outputs: sign-off +7.0 ps, hold +1.6 ps, SIGNOFF PASS; after two ECO rounds before it: sign-off +11.3 ps, hold +1.5 ps at FF; third pass without ECO -40.0 ps, hold -11.1 ps; second pass -72.8 ps, first pass -267.2 ps | whole slice runs of the rebuild of commit 8e2b4cd, of the ECO with buffered scan outputs (commit f69ed37) and of the rebuild of commit 054836c before it (runs/signoff.rst) |
| Top setup slack, SS | not negative | fourth build after its ECO, the flow's report: -69.9 ps, hold -26.3 ps at FF; flat timing -52.3 ps, hold -40.0 ps at FF (missed; runs/nikau_rmc_fourth_build.rst); third build after its ECO: sign-off -130.4 ps, hold -30.7 ps at FF, shift-mode hold -109.4 ps (missed); second pass, first ECO: sign-off -48.6 ps, hold -13.9 ps at FF, shift-mode hold -101.5 ps (missed); second ECO, flat timing on the flow's parasitics: -109.3 ps, hold -15.1 ps at FF; before the ECO -75.0 ps, hold -36.2 ps; first pass -181.8 ps | top's sign-off of the third build after its ECO and whole run after the first ECO (runs/signoff.rst); runs/nikau_rmc_eco.rst |
| Slice routing | no violation | second and third passes clean in 8 and 7 detailed-route iterations; sign-off's routing, DRC and LVS pass | runs/rmc_slice_second_pass.rst, runs/signoff.rst |
| Top routing | no violation | first, second and third passes clean after seven iterations, the third's ECO route too; sign-off's routing check passes on the third build after its ECO (0 rule violations, no open or short; its third attempt, the first two ended by the out-of-memory killer) | runs/nikau_rmc_first_pass.rst, runs/nikau_rmc_second_pass.rst, runs/nikau_rmc_third_pass.rst, runs/signoff.rst |
| Slice cells | planned 24,000, ceiling 48,000 | 46,357 (1.9 times the plan) | synthesis at commit 7bf555e, runs/rmc_slice_second_pass.rst |
| Top cells | planned 16,000, ceiling 32,000 | 43,388 (missed: over the ceiling) | synthesis, `MISS_TRACKERS` 8 |
| SLVT share | at most 25% | slice 12.7% (rebuild of commit 8e2b4cd; 12.4% on the rebuild of commit 054836c after its ECO), top 7.3% (fourth build), 7.2% (third build after its ECO; 8.2% on the second pass after its ECO) of the routed cells | `scripts/vt_mix.py` and the final stage's count |
| Utilization | slice 54%, top 52% at the start | slice 54%, placed 56%, final 59% (rebuilds of commits 054836c and 8e2b4cd; 58% on the third pass); top 52%, placed and final 53% | floorplan and runs table |
| Scan chains | within 10% of each other | slice 2,476 each, top 2,307 to 2,308, all 23 chains 7.3% apart | `scripts/check_targets.py` on the third-pass slice and second-pass top |
| Clock insertion and skew | 590 ps and 100 ps across both levels | fourth build, `scripts/clock_tree.tcl`: 690.9 ps and skew 273.4 ps at SS, skew 185.5 ps at FF over 55,809 clock pins (missed); third build after its ECO, the final stage's report: the top's registers 387.5 to 648.6 ps at SS, the slices' flops 461.1 to 568.1 ps by their views, skew 261.0 ps (missed; `scripts/clock_tree.tcl` not run on it); second pass after the ECO up to 647.6 ps, skew 243.5 ps (missed); before the ECO 378.4 to 613.2 ps, skew 234.8 ps; first pass 582 to 1,233 ps, skew 651 ps | `scripts/clock_tree.tcl` on each build (runs/signoff.rst) |
| Static IR drop | 3% per rail (slice 1%, top 2%) | slice 0.629% on the rebuild of commit 8e2b4cd (0.516% on the rebuild before it), top 1.556% on the third build after its ECO (1.55% on the second pass, first pass 5.95%), sum 2.07% on VDD and 2.01% on VSS | whole runs of both levels, `scripts/ir_sum.py` (runs/signoff.rst) |
| Line and branch coverage | 90% | 99.1% of lines (1,599 of 1,613), 98.7% of branches (601 of 609) | `signoff run --only coverage` in CI at commit a234056; 99.1% and 98.7% again at commits 054836c and 3130c9d (1,601 of 1,615 lines, 601 of 609 branches) |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30 (2 more proved equivalent), 19 of 20 | `signoff run --only mutants` in CI at commits a234056, 054836c and 3130c9d (28 of 30, 19 of 20) |

## Test

    make check

`make check` (scripts/ci.sh) runs the reference model's tests, `signoff run --only lock,design,bench` on both levels with coverage and mutants on the top, the flow of `rmc_slice` through global and detailed placement, `signoff run --early` on the placed slice and on the top's netlist, the top floorplan, and the project's checks of the floorplan, scan and threshold targets, each of which is also shown refusing a bad input. It ends with a line `N passed, N failed`. `.ci/run` installs what it needs and calls it. In a fresh clone with an empty HOME and an empty build folder, `.ci/run` passed 17 of 17 steps in 30 minutes at commits 01ec939 and a234056, and in 39 minutes at commit 8b7837c, beside two sign-off runs. With the stream's check of short wire ends on a good input and its refusal of a bad one added (19 steps), it passed 19 of 19 in 37 minutes at commit 7fc03c5, beside the top's whole sign-off run. It passed 19 of 19 again at commit 6fac3e8, beside the slice's rebuild, and at commit 054836c (the registered scan inputs) in 35 minutes, beside the next rebuild of the slice. It passed 19 of 19 at commit 55901c0 as well, at three cores beside the slice's sign-off and the top's flow. It passed 19 of 19 at commit 3130c9d, at three cores beside the slice's and the top's sign-off runs, in about 35 minutes. At commit 400fa35 it failed 1 of 19: the top's early sign-off refused a shift-mode input window of 1.0 to 4.0 ns (`sdc`, minimum at most 0); with the window taken back it passed 19 of 19 at commit 6b6f037, at three cores beside the top's sign-off and the slice's rebuild.

Other targets:

| Target | What it does |
|---|---|
| `make place-rmc_slice`, `make place-nikau_rmc` | synthesis, floorplan and placement of a level |
| `make views-rmc_slice` | the slice's LEF and Liberty for the top |
| `make cts-LEVEL`, `make route-LEVEL`, `make eco-LEVEL`, `make final-LEVEL` | clock tree, routing, the post-route ECO of a level whose settings have `ECO=1` (both levels; `LEVEL_ECO_ROUNDS` rounds, two for the slice, set in `flow/eco_rounds.mk`), and fill, netlist and GDS of a level |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on both levels and the project's scripts (outside CI). It stops at the slice's setup gate before detailed routing unless given `ROUTE_SETUP_WAIVED=1`, and has not been run as one command; the first pass ran its steps one at a time (runs/signoff.rst) |
| `make model` | the Murphi models of the message protocol and of the slice pipeline (outside CI) |
| `make test-model` | the Python reference model's tests |

## Tools

- `signoff`, the machine's sign-off command. It is the project's sign-off: only SIGNOFF PASS counts.
- OpenROAD and OpenSTA, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`).
- Python 3 with pytest, and the Debian package rumur for `make model`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | simulation models of the three RAM macros |
| `sim/` | the clock-gate cell model for the project's own simulations |
| `tb/` | the self-checking testbench and its test plan |
| `model/` | Murphi models and the Python reference model |
| `constraints/` | SDC of each level, by mode (`func`, `shift`, `bist`) |
| `flow/` | synthesis, floorplan, grid, placement, scan and view scripts |
| `signoff/` | sign-off configurations, the specification's locked limits, pending items |
| `scripts/` | CI and the project's own checks |
| `doc/` | plan, interface specification, review table, integration notes |
| `runs/` | run table, run records, layout pictures |

## Open items and known weaknesses

- Slice routing. In the first pass detailed routing left 9,227 violations in a 60 x 40 um box where placement had put 148 of the 256 per-set clock gates beside their decoder. Gates moved to the middle of their registers piled up in the array's middle, and gathering each gate's registers took away the bit lanes of the set state, whose global route then stopped with 8,765 overflows (runs/rmc_slice_second_pass.rst). The RTL now has one gate for each group of 16 sets; with it the second pass's global route has no overflow after 4 extra iterations and detailed routing is clean after 8.
- Slice timing. On the third pass's extracted layout (RTL of commit 7bf555e) setup missed by 40.0 ps at the slow corner and hold by 11.1 ps at FF, with clock slew (68.0 ps against 60 ps) and signal slew (50 pins) open. The post-route ECO closes all of them: on the rebuild of commit 054836c its two rounds took the flow's figures from setup -19.7 ps, hold -3.3 ps and 54 slew violators to +11.3 ps, +1.5 ps and none, and the slice's whole run passes every timing and clock item (runs/rmc_slice_eco.rst, runs/signoff.rst). The rebuild's routed database did not give the third pass's figures again (setup -19.7 against -40.0 ps before the ECO), and the cause was not traced. Hold stands only 1.5 ps above zero at FF, and flat timing of the assembled design has read hold inside the slice 4 to 6 ps worse than the slice alone; a third ECO round with a 10 ps hold margin ended OpenROAD on signal 11 in its setup repair and is left off. The slice's `scan_out` ports meet the last flop of their chains with no buffer (sign-off's `port_buffers` item, open).
- Top clock tree. The first tree reached the top's sinks at up to 829 ps and read hold misses of 737 ps from a real `lite_clk` imbalance (the builder found no arrival at the divider's registers). The second pass's tree puts the slices on a trunk of their own and, on extracted wires, reaches every sink of both levels at 355.3 to 570.4 ps at the slow corner, under 590 ps, but with a skew of 215.0 ps against 100 ps. Without latency balancing, the registers outside clock gates arrive 110 to 150 ps ahead of the gated ones, and the slice's own flops span about 107 ps by its views. The early ungated registers at the east edge also give the worst setup paths of the tree stage, from `rst_n` (input budget counted from the register mean) to the port handshake registers, -120.5 ps (runs/nikau_rmc_second_pass.rst). A delay on the early leaf nets was tried at the tree stage and left off: with every early leaf delayed the clock gates on those leaves moved too, and with only the leaves that clock no gate the earliest register stayed at 376 ps while the latest rose to 638 ps (runs/nikau_rmc_eco.rst). The ECO on the second pass moved and resized `lite_clk` tree buffers for clock slew, and the latest pins, the AXI4-Lite registers, then reached 647.6 ps.
- Top IR drop. The first pass measured 5.95% on VDD and 5.63% on VSS against 2%, worst inside the slices. With the second pass's grid (M7 every 5.4 um over the slices, M8 every 6.25 um at 2 um width) the top's whole run after the ECO measured 1.55% and 1.50%, and `scripts/ir_sum.py` sums the levels to 2.08% and 2.02% against 3%.
- The top of the first pass was placed and given its tree on the slice's views from its tree stage, and its global route, detailed route and final stage were run by hand after the route stage's repair was stopped. In the second pass the same repair stalled again (a wire buffer with no legal site, DPL-0036), so the flow routes the top without repair at the global route (`ROUTE_REPAIR=0`), and the second pass's global route, detailed route and final stage were run by hand with the committed scripts (`make do-nikau_rmc`, `make run-nikau_rmc`), since `make` would first have routed the slice again for the changed global route script. Without that repair 198 pins of the top broke the slew limit at SS (worst 596.8 ps). The top now has a post-route ECO stage instead (`ECO=1`, runs/nikau_rmc_eco.rst), which leaves 26 pins over at SS. Its run on the second pass was made by hand with the committed scripts (`make do-nikau_rmc STEP=flow/eco.tcl`, then `flow/eco_route.tcl`, at 3 and 8 threads), and its final stage and checks in a build folder of their own, so that the second pass's files stayed in place for its sign-off run. The ECO times and repairs with three corners in one session, so its hold repair sees `lite_clk` with the slow corner's latency at the fast corner: it inserted 2,001 hold buffers where sign-off finds tens of misses. It repairs the functional mode only, so the shift mode's AXI4-Lite input hold (-101.5 ps) stays, and its second setup pass, with buffers, ended worse than it began (runs/nikau_rmc_eco.rst).
- The first pass went past the flow's setup gate before detailed routing (`ROUTE_SETUP_WAIVED=1`), and the slice's route ran six iterations in place of the 64 that `ROUTE_ITERATIONS` sets, by hand. The second pass also waived the gate (-66.3 ps after global route); the third met it (+23.6 ps). The second and third passes were built in build folders of their own (`BUILD=build2`, `BUILD=build4`) and judged from checkouts whose build folder pointed there, so that the first pass's sign-off kept its inputs; a single global route of the second pass at 0.15 was run by hand with the committed script. Those build folders were lost with their machine; the slice's third pass was built again in `build` from the committed files with the same figures, and the top's second pass waived the gate (-166.4 ps after its global route without repair).
- Gate-level BIST. In the slice's whole run the BIST run with a fault in data RAM 1 of slice 1 saw no fault on the slice's netlists, because sign-off's gate simulation renames each RAM instance and the bench's fault hook did not recognise it. The hook now matches whole names and the renamed ones; `scripts/bist_netlist.sh` names the faulty RAM on the synthesized and on the routed netlists of both levels. The slice's gate simulation has not been run again in sign-off; the top's whole run passes all 24 gate-level runs.
- Sign-off's `rtl` check at the top reports as different the registers that only register a slice output, so it does not give the hardened slices' outputs the same free value on both sides; its row in `signoff/pending` starts with `tool:`. The top's final netlist is proved equal to its synthesized netlist by sign-off's `equiv`, and `scripts/rtl_equiv.sh` compares the synthesized netlist with the RTL, the slices black boxes on both sides.
- Scan flush. `scripts/scan_flush.py` flushed 21 of the 23 chains of the first pass's assembled routed netlists (top chains 20 and 21 came out 12 and 63 shifts early, cause not traced). On the second pass it flushes all 23 (2,307 to 2,476 flops); the chains are still stitched by location without lockup latches.
- Both levels are far above the planned cell counts. The slice is 46,357 cells at the smallest tracker count (8), and the top, with the dispatch queues of 12 that the throughput needs, is 43,388 against a ceiling of 32,000.
- The workload reaches 1,000 headers per 1,000 cycles with seed 1, and 999 with seeds 2 and 5, where bursts to one slice fill its dispatch queue (runs/bench_throughput.rst).
- The AXI4 handshake flops at the east edge take the raw `rst_n` from the west edge, about 680 um away. A registered copy would change the reset behaviour at those ports that the specification and the bench require, so it is not applied.
- Surviving mutants of the top's draw: a collar observation flop, seen only in scan mode, and the header RAM's read enable, which changes no result (tb/README.rst). With the RTL of commit 7bf555e the draw changed, and a third survives: the clock of one result queue entry's clock gate inverted (`rmc_clock_gate.sv` line 8, at `u_result_merge.g_queue[3].u_queue.g_entry[5]`), which no test at the ports can see without cell delays: a queue entry is never written in the cycle in which it is read, so taking the record half a cycle early changes no result (tb/README.rst). The bench now checks that the records of one set leave in posting order and holds the DMA link while refusals wait, and the mutant still survives. At the slice's own draw four survive: a BIST clear compare in a collar, a stuck key match in the trackers, and two constant bits of the trackers' credit and error memories. The BIST run now has a second faulty run on a bit that March C- reads as one just before a write, which fails on a hand-made copy of the inverted clear compare (seeds 3 and 20 to 23); the two constant bits cannot be seen at the ports (tb/README.rst). Three control mutants of the slice's draw survive as well (the slice's whole run of this session): a tracker's error event match stuck at 1 (`rmc_slice_trackers.sv` line 386), the stage C error inverted in the release of a base segment (`rmc_slice_match.sv` line 510), and `clear_q` stuck at 0 in `stat_clearing` (`rmc_slice.sv` line 574). The mutant limits pass. The bench now has tests that fail on hand-made copies of the stuck key match and of the inverted stage C error (a read error on the second of two segments in the AXI4 error run, and timed hits beside a spill and during a refill in the overflow run); a sign-off draw has not yet confirmed them. The tracker's error event match and `clear_q` cannot be seen at the ports (tb/README.rst gives the reasons), and a sign-off draw has not yet confirmed the test of the collar's clear compare.
- No run reaches the slice's append path for a posting that finds a free way beside a full overflow list (`rmc_slice_match.sv` lines 465 to 492 and the append completion at lines 506 and 511 are not covered, CI run at commit a234056); it may be unreachable, which has not been shown.
- The slice's floorplan failed once with PSM-0069 (VDD unconnected at the row ends beside the tag channel) at a die of 200.934 x 135.540 um, from an RTL state between commits d3e1d8f and 7bf555e; the current die passes. A later change of area can meet it again.
- The key register `key_q` of the slice's input, which the key's byte fold reads, could have its load enable stuck at 1 without any effect that a test sees, since it equals the port register whenever a transfer is present; a mutant drawn there would survive.
- The specification does not say whether a RELEASE counts as an operation for the idle rule: a write of SEEDS just after a RELEASE can be refused with SLVERR while the engine is briefly busy.
- `make model` runs the two Murphi models and twelve counterexample variants outside CI; the message model took 187 s (8,784,867 states) and the pipeline model 187 s (2,577,127 states), both without error, at commit e398c6f. The models leave out a second set with per-set counts and fingerprint collisions (model/README.rst).
- The testbench's reference decides whether a posting is refused when the posting is accepted. The interface specification leaves open whether hits on other keys of the set that complete while the posting waits behind a fetch or spill count first; the RTL counts up to seven of them. With eight such hits a correct engine that places the posting would fail the bench. No run is known to reach that case.
- Memory: the top's whole `signoff run` grows to about 19 GB in its own process, and an ECO route takes 14 GB. Beside it, give other jobs the out-of-memory killer's first choice (`/proc/PID/oom_score_adj` 1000): in this way the killer twice ended the second ECO's sign-off runs and left the whole run alone.
- ECO stage. The route stage of the ECO writes its database before any extraction; the top's second ECO routed again in this way was clean and streamed, but its sign-off runs had not reported when its machine was replaced, and the build was lost (runs/nikau_rmc_eco.rst), so the top's pending rows still give the first ECO's whole run. The slice now takes the ECO too: rebuilt from commit 6fac3e8, its first round took the flow's three-corner figures from setup -40.0 ps, hold -11.1 ps and 51 slew violators to setup -10.8 ps on 2 endpoints, hold +0.2 ps and none, and its second round to setup +3.2 ps, hold -3.1 ps on 3 endpoints and no slew violator (runs/rmc_slice_eco.rst); no `signoff run` has judged it yet, so the slice's pending rows still give the third pass's whole run. A session in shift mode cannot see functional setup, so endpoints within 250 ps of functional setup at SS keep their shift-mode hold misses (the collar observation inputs from `m_axi_rdata` among them). The clock-driver step still moves two `lite_clk` tree buffers, which made those registers the latest of both levels (647.6 ps).
- Scan inputs into the slices. In the functional mode the top's scan inputs reached the slices' scan pins through 300 ps of buffers and long wires, against a budget that counts from the register mean, and the slice's own 462 ps hold buffer sits behind each pin; setup missed by 48.6 ps at SS in the top's sign-off after its first ECO. From commit 054836c the top registers `scan_in[15:0]` before the slices, and `flow/scan_heads.py` makes each of these registers the head of its slice's chain. In a trial on early slice views the worst of these paths had 428.0 ps of slack at the tree stage, and the placer had put the registers toward the slices, so the script now also moves each register beside its pin (runs/nikau_rmc_third_pass.rst). The slices' `scan_out` pins still reach the top's `scan_out[15:0]` without a register.
- ECO hold in shift mode against functional setup. On the top's third build the ECO's fast-corner shift session put four hold buffers (HB4xp67, about 430 ps at SS) on each posting-link input into the dispatch queue's `posting_data`, whose functional setup had more than the 250 ps that the shift sessions leave alone (`ECO_SHIFT_SETUP_GUARD_PS`), and functional setup at SS went to -130.4 ps there. Sign-off still finds shift-mode hold misses of 109.4 ps on `s_axil_awvalid`, where the ECO's slow shift session read +9.4 ps; the ECO's shift sessions hold the scan enable on the flops' select pins rather than on the port, and the two do not time these inputs alike. Neither cause is fixed (runs/nikau_rmc_third_pass.rst). The difference was traced: the hold sessions read the constraints before any wires, so their port budgets counted from another register than sign-off's (fixed in commit df717ee, runs/nikau_rmc_fourth_build.rst). What remains is the AXI4-Lite registers' clock, about 150 ps after the mean of `clk` through the divider's gate: in shift their inputs miss hold against the locked minimum delay of 0, and hold buffers there would take their functional setup.
- OpenROAD's setup repair ends on signal 11 in `GlobalRouter::addDirtyNet` at a threshold swap in a later ECO round of the slice (twice, once in a third round and once in a second). A later round that finds setup met now leaves setup to the hold sessions (`flow/eco.tcl`); a later round that starts with setup missed would still meet the crash.
- Sign-off's router checker needs about 11 GB for one tile of the top: beside the other checks and an ECO route it was ended twice by the out-of-memory killer, and it passed on the third build only when run with the machine nearly free (57 minutes at `-j 2`). The two ended attempts had written 25 markers for two sub-tiles of one tile; the whole check found none, and they were not traced further (runs/signoff.rst).
- The signed-off slice (buffered scan outputs) is under the top's fourth build, which was not placed and routed again: its ECO ran on the third build's routed database, whose slice abstract differed only in its obstructions' height, and its stages before the ECO keep stale stamps, so `make` rebuilds the top from its floorplan. The committed flow has changed since the signed-off slice was built (the ECO's hold sessions, commit df717ee; the slice grid, commit 8e2b4cd), so it does not make that slice again from a clean checkout.
- Port register skew at the top: the ECO now delays the port registers that come early (commit 400fa35, probed on the third build: 297 registers to none with 104 cells), but 567 come more than 30 ps late, behind six clock gates with deep sub-trees (the DMA output, AXI4 write data and address, and posting-link registers); a probe that hung those gates higher in the tree did not converge. The fourth build's ECO ran before the delay step.
