# Nikau-RMC

Nikau-RMC is the rendezvous match engine of a supercomputer NIC. Arriving message headers (context, source, tag) are matched against receives that the host has posted, and one result for each header leaves for the DMA engine in arrival order. Posted receives are held in a four-way, 256-set cache in each of four hardened slices (`rmc_slice`), backed by overflow segments in host memory that the top (`nikau_rmc`) reads and writes over an AXI4 master. The design has 24 SRAMs and is built in ASAP7 at 1.0 GHz with the project's own Yosys and OpenROAD flow.

![Top level, run C after its closing stage](runs/nikau_rmc_final_close.png)

The picture is the routed top of run C after its second closing pass (runs/nikau_rmc_close.rst): the four slices in a 2 x 2 array around the spine, the reorder buffer RAMs west and the staging RAMs east, flops blue, logic green and buffers orange.

## Status

The design is **not signed off**. The slice `rmc_slice` is **signed off**: its whole `signoff run` at commit 387b4fe (the present RTL and testbench) ends SIGNOFF PASS with 28 checks passed, setup +12.1 ps at SS and hold +2.1 ps, on the layout of commit c6b1b5f with the slew stage of commit 1802931, whose RTL the slice still has (runs/signoff.rst).

The top `nikau_rmc` is run C (runs/nikau_rmc_write_cap.rst), the RTL of commit d742cc8 laid out once from synthesis to GDS on the signed-off slice's final views, followed by two passes of the closing ECO stage on its routed database (`flow/eco_close.tcl`, runs/nikau_rmc_close.rst). Run C's whole `signoff run` had met setup in every mode and corner and left hold (-2.0 ps at FF in func, -31.8 ps in shift), slew (17 pins) and port register skew (74.4 ps) open. The closing stage moves the late port registers (the test ports' registers at the south edge, +73 ps) to buffers of their own fed from earlier tree nets, mends each hold miss where it starts (behind an AXI4-Lite input's buffer for the shift mode, in front of a scan or data pin otherwise), and grows or splits the slow nets. After its second pass the project's own single-corner checks read func setup +7.3 ps at SS, hold +4.0 ps at FF in func and shift, and two cell pins over 320 ps at SS (`input556/A` 365.4 ps, at the end of its port's own wire, and `place18178/A` 321.2 ps). Its whole `signoff run` (checkout of commit 36c3849, runs/signoff.rst) ends `SIGNOFF FAIL nikau_rmc (not signed off): 28 passed; failed: electrical`. Slack passes (54 of 54 items, setup +7.3 ps at SS and hold +4.0 ps at FF in every mode), clocks passes (port register skew 34.1 ps at SS, 0 of 1,092 port registers over 50 ps), and routing, DRC on its sample, LVS, equivalence, the `rtl` check, the 24 gate-level runs, crossings, power and IR drop (1.553% on VDD, 1.493% on VSS) are among the other checks that pass. Electrical fails on those two pins at SS in every mode. A third closing pass (commit 2e5a6ba) moves such an input buffer beside its port. On its own single-corner checks it reads func setup +7.7 ps at SS, hold +5.2 ps at FF in func and +0.5 ps in shift, and no cell pin over 320 ps, but it has had no `signoff run`, so the top stays not signed off.

The top's cell count stays over its ceiling, and the clock insertion across both levels, flat timing and the four-state simulation of the RTL stay missed (table below). Every check that fails stands in `signoff/pending` with its figure, and runs/signoff.rst gives the runs' whole reports.

The top's figures below come from run C (commit d742cc8) after its second closing pass and the slice's from its layout of commit c6b1b5f (runs/rtl_mends_layout.rst), unless a row names another run. Figures marked RTL come from the testbench in Verilator.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hit latency | at most 12 cycles | 11 cycles | bench `+test=latency`, RTL, whole slice run (runs/signoff.rst) |
| Headers per 1,000 cycles | 1,000 | 1,000 in every window of the workload run (five workload seeds and 40 bursts with uniform keys, seeds 6 to 45); missed for other uniform key sequences: 995.8 in the worst of the bursts with seeds 101 to 140 (seed 136), and no dispatch queue depth from 16 to 24 reaches 1,000 in all of them | bench `+test=workload`, RTL, commit d742cc8; seeds 101 to 140 in four runs of `+test=workload +workload_seeds=0 +bursts=10` with `+seed` 101, 111, 121 and 131 |
| BIST of 24 RAMs | at most 40,000 cycles | 5,139 cycles | bench `+test=bist`, RTL, whole slice run |
| Slice setup slack, SS | not negative | +12.1 ps, hold +2.1 ps, SIGNOFF PASS (commit c6b1b5f with the slew stage of commit 1802931) | the slice's whole run on commit d742cc8, runs/signoff.rst |
| Top setup slack, SS | not negative | run C after its second closing pass: +7.3 ps at SS, hold +4.0 ps at FF, met in every mode and corner; run C after one ECO round: +6.8 ps, hold -2.0 ps at FF and -31.8 ps in shift (missed); run B, commit c8330eb: setup -129.0 ps (missed) | runs/signoff.rst, runs/nikau_rmc_close.rst |
| Slice routing | no violation | second and third passes clean in 8 and 7 detailed-route iterations; sign-off's routing, DRC and LVS pass | runs/rmc_slice_second_pass.rst, runs/signoff.rst |
| Top routing | no violation | every build clean after detailed routing and after its ECO route; sign-off's routing check passes on run C (0 rule violations, no open or short) | runs/nikau_rmc_write_cap.rst, runs/signoff.rst |
| Slice cells | planned 24,000, ceiling 48,000 | 46,967 (2.0 times the plan) | synthesis at commit c6b1b5f, runs/rtl_mends_layout.rst |
| Top cells | planned 16,000, ceiling 32,000 | 46,960 (missed: over the ceiling); 49,414 with 24 trackers at commit 6bf6c9b | synthesis at commit d742cc8, `MISS_TRACKERS` 8, the RTL of run C |
| SLVT share | at most 25% | slice 13.5% of 54,477 cells (commit c6b1b5f after its slew stage), top 8.4% of 71,477 (run C after its second closing pass) | `flow/vt_mix.py` at the final stage, `scripts/vt_mix.py` on the closing pass |
| Utilization | slice 54%, top 52% at the start | slice 54%, placed 56%, final 59% (rebuilds of commits 054836c and 8e2b4cd; 58% on the third pass); top 52%, placed and final 53% | floorplan and runs table |
| Scan chains | within 10% of each other | the slices' chains 2,484 to 2,485 flops with their top registers, all 23 chains 2,484 to 2,550 flops, 2.7% apart; `scripts/scan_flush.py` flushes all 23 on the routed netlists of run C after its second closing pass | `scripts/check_targets.py` and `scripts/scan_flush.py` (runs/signoff.rst) |
| Clock insertion and skew | 590 ps and 100 ps across both levels | run C after its second closing pass, `scripts/clock_tree.tcl`: 636.9 ps and skew 141.9 ps at SS over 57,590 clock pins, 440.7 ps and 115.1 ps at FF (missed); run C after its ECO: 638.3 ps and skew 143.3 ps at SS over 57,590 clock pins, 441.9 ps and 116.3 ps at FF (missed); run B after its ECO: 639.5 ps and skew 149.0 ps at SS over 57,612 clock pins, 447.3 ps and 121.9 ps at FF (missed); fourth build, `scripts/clock_tree.tcl`: 690.9 ps and skew 273.4 ps at SS over 55,809 clock pins (missed); fifth build, the final stage's report: the top's registers 395.3 to 647.2 ps at SS, skew 251.9 ps with the slices' flops by their views (missed); top of commit cd38d03 at its tree stage: the top's registers 385.6 to 528.3 ps, skew 142.7 ps, the slices' flops 414.1 to 502.1 ps by their views (skew missed) | runs/nikau_rmc_fourth_build.rst, runs/nikau_rmc_fifth_build.rst, runs/nikau_rmc_gate_enables.rst |
| Flat timing and four-state run | met, no unknown control output | run C after its second closing pass, `scripts/flat_timing.tcl`: func and bist setup -5.2 ps at SS and hold -0.1 ps at FF, shift met (missed); `scripts/four_state.sh`: the netlists pass, the RTL stops in Icarus 13.0 on the list fetch's packed `done_owed` (missed) | runs/signoff.rst |
| Static IR drop | 3% per rail (slice 1%, top 2%) | slice 0.689% on VDD and 0.554% on VSS, top 1.553% and 1.493% (run C after its second closing pass); `scripts/ir_sum.py` on the two runs: 2.243% and 2.047% | whole runs of both levels on commit d742cc8 (runs/signoff.rst) |
| Line and branch coverage | 90% | 99.1% of lines, 98.7% of branches | the sign-off run on run C's second closing pass, commit 36c3849 |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 control | the sign-off run on run C's second closing pass, commit 36c3849 |

## Test

    make check

`make check` (scripts/ci.sh) runs the reference model's tests, `signoff run --only lock,design,bench` on both levels with coverage and mutants on the top, the flow of `rmc_slice` through global and detailed placement, `signoff run --early` on the placed slice and on the top's netlist, the top floorplan, and the project's checks of the floorplan, scan and threshold targets and of the slice's tied-output lists, `tests/miss_trackers.sh` (the testbench at 9, 12, 16, 17, 20, 22 and 24 trackers), each of which is also shown refusing a bad input. It ends with a line `N passed, N failed, N listed misses` and fails if any step failed. A step with a row of its own in `signoff/pending` is a listed miss: it runs in full, its failure is counted as a miss and not as a pass, and a pass while the row is still there fails the run, so the row must go with the mend. No step has such a row now. `.ci/run` installs what it needs and calls it. In a fresh clone with an empty HOME and an empty build folder `.ci/run` gave 22 passed, 0 failed and 0 listed misses at commit 3062bb8 in about 17 minutes and again at commits a651ac1 (the divider and posting counter mends) and 08933c3 (the ingress's order bits in a form that Icarus elaborates), in about 25 minutes each, with `CI_CORES=3` beside other runs, and again at commits c4ff165 (14-entry dispatch queues, clock gate windows and their checks) and adb5ae9 (latency balancing in the tree stage), in about 26 minutes each, and at commit 21f3188 (the path mends of runs/nikau_rmc_path_mends.rst) in about 19 minutes. At commit d742cc8 (the list fetch mends, the port register step and the new tests) it gave 21 passed, 0 failed and 1 listed miss (`miss_trackers`) in about 21 minutes, beside the top's sign-off run. At commit 2841d3c (the closing ECO stage and the testbench's pause that counts progress) it gave 22 passed, 0 failed and 0 listed misses in about 19 minutes. The commits after it change ECO scripts that CI does not run, run records, documents and `signoff/pending`.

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

- Top clock tree. The specification caps insertion at 590 ps from the `clk` port to every flop and RAM clock pin, with 100 ps of skew across both levels. The plan's estimate of 250 ps at the top does not hold on this die: the port sits at the middle of the north edge, about 190 ps reach the builder's root at the die's middle, an H-tree of five levels spans the whole die, and the registers behind clock gates come one gated sub-tree (about 107 ps) after the ungated ones. Four tree trials (latency balancing, larger buffers, gated branches moved up the tree, a stem from the port) and five builds have missed both figures; the best is the fifth build's 395.3 to 647.2 ps on the top's registers at SS (runs/nikau_rmc_clock_trials.rst, runs/nikau_rmc_fifth_build.rst). On the committed flow from the floorplan (early slice views) the tree stage reaches 389.9 to 639.7 ps with 249.8 ps of skew; a step that fed late clock gates from earlier tree nets put the registers of 9 gates on the mean on one placement but left insertion and skew where they were in two flow runs, and was not kept (runs/nikau_rmc_tree_stage.rst). The plan's own trunk, down the central channel with local trees at taps, has not been tried.
- Port register skew. Sign-off holds every register on a port's paths within 50 ps of the clock's mean. Since commit 5289074 the tree stage traces those registers from the ports through logic (the reset, test and AXI4-Lite ports aside) and hangs each group more than 20 ps off the mean on a tree net that brings it back; on run C it left the 1,047 registers it found within -18.6 to +34.9 ps at the tree stage, and sign-off still found 32 of 1,092 more than 50 ps off (74.4 ps at SS, the `scan_in` and `scan_out` registers, which the step leaves out). The closing stage moved those to buffers of their own on the routed database. Its first pass timed their feeds, two level-two tree nets, on Steiner estimates, which is the likely cause, not traced further, of the route that followed taking scan inputs elsewhere up to 12 ps off their hold. The tree stage's step still leaves the test ports out, so a new layout would need the closing stage again.
- ECO order. The ECO's slew step runs before its hold sessions, so nothing in the ECO round repairs the slew that hold buffers make, and a session in shift mode cannot see functional setup, so the round's shift sessions leave out every endpoint within 250 ps of functional setup at SS (on run C the AXI4-Lite handshake registers, which `rst_n` reaches). The closing stage (`flow/eco_close.tcl`) mends what that leaves on the routed database: it repairs a shift-mode miss at the input port where it starts and checks each step against the func session's setup at that pin. Its own limit is the route of every net that follows each pass: on run C's first pass that route took scan inputs up to 12 ps and data inputs up to 9 ps off the hold it had aimed at, and ten loads from under 290 ps to up to 370 ps, so the stage was run twice, the second time with wider aims (runs/nikau_rmc_close.rst). A scan input is exempt from the stage's setup guard, which is wrong for a chain's head: in func its path from the `scan_in` port has the port's budget of 400 ps, and on the third pass a delay cell at `dma_data[18]/SI` took it to -20.3 ps until the threshold step recovered it.
- `rst_n` enters at the west edge, as the architecture places it, and resets the handshake registers of every port at the first edge, so that no port accepts a transfer while the logic behind it is in reset. Its paths to the AXI4 handshake registers on the east edge run about 700 um. On run B the tree clocked those registers 106 ps before the register mean from which the budget counts, and `rst_n` into `m_axi_awvalid` missed setup by 129.0 ps at sign-off. On run C the tree stage puts the port registers on the mean and the path meets setup, but its margin rests on that step.
- The top's sixth build (routed on the signed-off slice, `rst_n` between the receive and posting links) had a whole `signoff run` that was ended with its machine after 2 hours 25 minutes: 17 checks, LVS and DRC on its sample passed, slack (setup -48.4 ps at SS, shift hold -128.1 ps), electrical (231 pins) and the `rtl` check's `tool:` row were open, and clocks, routing, sdc and the rest had not reported (runs/nikau_rmc_sixth_build.rst). Its ECO reached setup +5.6 ps in the flow's report, with no sign-off figure. The seventh build, on the slice rebuilt on the next machine, was routed clean; its ECO was unfinished at the session's end (runs/nikau_rmc_seventh_build.rst). A build of both levels and the top's whole run take longer than one working session, so `make signoff` cannot end inside one.
- The top's fourth and fifth builds were made by hand on the third build's routed database (the ECO and final stages run with the committed scripts, with the re-signed slice's views and GDS), and all three were lost with their machine, so no top build stands. `make signoff` has not been run as one command; each level's stages and checks have been run one at a time.
- The slice's routed result does not repeat from one machine to the next at a fixed thread count: its rebuild on a new machine gave the earlier rebuild's placement and tree figures exactly, but +26.1 ps after the global route where the earlier one read +14.8 ps, and -2.9 ps after its ECO rounds where the earlier one read +4.6 ps (runs/rmc_slice_eco.rst). The cause was not traced.
- Corners loaded together. With the slow and fast corners in one OpenSTA session, `lite_clk` takes its latency up to the divider's gate from the other corner, 123 ps off at the top's tree stage (`rst_n` into `s_axil_rvalid` -129.7 ps with both corners, -7.6 ps with the slow corner alone). The tree stage's setup repair and the global route now time the slow corner alone (commit d1d57f1). The tree stage's hold repair, the ECO's setup repair and the final report still load corners together, so the last layout's -65 ps into the AXI4-Lite handshake registers and its hold of -117.8 ps are such readings (runs/nikau_rmc_top_timing.rst).
- Top clock skew and setup at the tree stage. With latency balancing and every gate's enable from registers, 17,248 of the top's 17,641 clock pins lie within 50 ps of the mean at SS (352 early, 41 late) on the top of commit cd38d03, against 7,504 of 16,333 registers on the last trial without balancing. Its hold repair still puts in 8,168 buffers. Of the hold misses at the fast corner alone before the repair, 3,632 are scan inputs, whose chain neighbours are clocked apart because the chains are stitched by location before the tree, and 736 are data pins. After the repair the functional mode reads -149.4 ps with both corners loaded (-120.0 ps at the slow corner alone) against -124.9 ps before it. The worst path at its global route is the list fetch's arbitration from `m_axi_awvalid` into the AXI4 write data registers' data enables (-268.2 ps) (runs/nikau_rmc_gate_enables.rst).
- The chains are stitched by location without lockup latches, and nothing brings a chain's first flop to its `scan_in` pin: on run C chain 16 begins at `dma_data[18]` in the west column, about 600 um from its pin on the south edge, and its path from the pin was the worst at the global route (-188.5 ps) until the ECO round buffered it.
- Sustained workload. Every window of the bench's workload run accepts 1,000 headers per 1,000 cycles, but uniform keys do not always: of the bursts with the seeds 101 to 140, seed 136 gives 995.8 and seed 127 gives 999.8 with the 14-entry dispatch queues, and queues of 16 to 24 entries still fall short on some of them (worst 999.0, 998.5, 999.0 and 999.5 at 16, 18, 20 and 24). The target is missed for such sequences; the cause is not traced further than a burst of operations for one slice.
- Slow host path traffic (`+test=random +stress=2`: reads and write responses 60 to 300 cycles late, host memory ready 40% of the time, DMA stalls of 400 cycles, last returns every 1,500 cycles) builds, on a set whose list spans the cache and the overflow, a chain of fetches, spills and waiting operations that can hold every tracker of its slice and is served one host memory access at a time, about 265 cycles a step. A posting then stays inside the engine for up to 9,864 cycles at 8 trackers (seeds 1 to 90) and 12,262 at 24 (seeds 1 to 60), and the slice's other operations, hits on other sets among them, wait for a free tracker meanwhile. No rule of the interface specification is broken, since it sets no time for a posting, and the testbench's pause before a last return now gives up only after 6,000 cycles in which no posting was accepted or done and host memory answered nothing; with the pause counted from its start, seeds 21, 23 and 24 at 24 trackers and 44 and 46 at 8 failed. A chained refill also reads its segment again after the overflow has emptied, one wasted host access. The throughput lost to one busy set has not been measured. If one slice stalls while the others keep host memory busy, the pause does not end and only the run's watchdog of 40,000 cycles fails it.
- Both levels are far above the planned cell counts: the slice has 46,967 cells at the smallest tracker count (8), against 24,000 planned, and the top 47,222, with the dispatch queues of 14 that the throughput needs, against a ceiling of 32,000.
- So that no clock gate of the top takes its enable from late logic, the tail entries of the dispatch and result queues, the result merge's header entries and the ingress's held entries are clocked in every cycle in which they are free, and the DMA and AXI4 write data registers have data enables on the ungated clock. The power that this costs has not been measured. The result queues' window holds because the slice's response link registers its ready once and its valid once, and no assertion checks it in simulation.
- LVS traces the top's nets to the slices' pins and not inside `rmc_slice`, so a top wire laid over slice nets that reach no slice port goes unreported (runs/signoff.rst).
- Memory: the top's whole `signoff run` grows to about 19 GB, an ECO route of the top to 14 GB, and one tile of sign-off's router checker to about 11 GB. Beside such a run, give other jobs the out-of-memory killer's first choice (`/proc/PID/oom_score_adj` 1000).
- Sign-off's `rtl` check at the top had reported as different the registers that only register a slice output, on every top judged up to the global-route database of commit cd38d03, and stood in `signoff/pending` with a `tool:` row. On the final database of run B (commit c8330eb, runs/nikau_rmc_path_mends.rst) it passes, 7 of 7 items, with the note that 8 of 56,973 compare points rest on 20,000 random cycles rather than a proof (`u_result_merge.g_record[*].value` bits); the row is removed. Why the same check of signoff 1.6d failed on the earlier database has not been traced. `scripts/rtl_equiv.sh` still compares the synthesized netlist with the RTL, the slices black boxes on both sides.
- OpenROAD's setup repair ends on signal 11 in `GlobalRouter::addDirtyNet`, called from `dbInst::swapMaster`, in a later ECO round of the slice: three times at a threshold swap and once, with threshold swaps skipped, at a size move (the third round of the rebuild on a new machine). A later round that finds setup met leaves setup to the hold sessions, and what the last round leaves goes to a threshold step that changes no footprint and routes nothing again (`flow/eco_vt.tcl`, commit 2fd7498). A path that a faster flavour cannot close would need a round that the crash stops.
- Above 16 trackers the slice takes no operation while 15 trackers wait behind others, the most that 16 trackers can hold. Without that limit a set's chain grew with the count, and at 20 to 24 trackers the stress and core reset runs left a posting inside for over 6,000 cycles while the chain was served one host memory access at a time. With it, the longest pause for POSTINGS_DONE in the stress run over seeds 1 to 8 is 5,632 cycles at 17 to 24 trackers and 5,844 at 16 (4,556 at 8 trackers).
- The logic that is generated only above 16 trackers has been simulated but never timed or laid out, and the slice of 24 trackers synthesizes to 56,352 cells, over its 48,000 ceiling.
- The signed-off slice of commit c6b1b5f got two scripted stages on its finished ECO database, each followed by the ECO's legalization, a route of every net and the threshold step (the sequence of `flow/eco_stage.sh`): its input port buffers (`flow/eco_inputs.tcl`, commit e25beb4) and a slew stage (`flow/eco_slew.tcl`, commit 1802931) that split the one clock leaf and the two long nets that the route after the buffers had left over the limits. Its ECO stamp predates both, the ECO rounds have since gained the input buffers and the leaf split, and the tree and route stages' scripts changed after it (commit d1d57f1), so `make` would run the slice's tree, route and ECO stages again. A rebuild from the rounds alone has not been run, so whether it would need either stage is not known.
- Surviving mutants of the top's draw: a collar observation flop, seen only in scan mode, and the header RAM's read enable, which changes no result (tb/README.rst). With the RTL of commit 7bf555e the draw changed, and a third survives: the clock of one result queue entry's clock gate inverted (`rmc_clock_gate.sv` line 8, at `u_result_merge.g_queue[3].u_queue.g_entry[5]`), which no test at the ports can see without cell delays: a queue entry is never written in the cycle in which it is read, so taking the record half a cycle early changes no result (tb/README.rst). The bench now checks that the records of one set leave in posting order and holds the DMA link while refusals wait, and the mutant still survives. At the slice's own draw four survive: a BIST clear compare in a collar, a stuck key match in the trackers, and two constant bits of the trackers' credit and error memories. The BIST run now has a second faulty run on a bit that March C- reads as one just before a write, which fails on a hand-made copy of the inverted clear compare (seeds 3 and 20 to 23); the two constant bits cannot be seen at the ports (tb/README.rst). Three control mutants of the slice's draw survive as well (the slice's whole run of this session): a tracker's error event match stuck at 1 (`rmc_slice_trackers.sv` line 386), the stage C error inverted in the release of a base segment (`rmc_slice_match.sv` line 510), and `clear_q` stuck at 0 in `stat_clearing` (`rmc_slice.sv` line 574). The mutant limits pass. The bench now has tests that fail on hand-made copies of the stuck key match and of the inverted stage C error (a read error on the second of two segments in the AXI4 error run, and timed hits beside a spill and during a refill in the overflow run); a sign-off draw has not yet confirmed them. The tracker's error event match and `clear_q` cannot be seen at the ports (tb/README.rst gives the reasons), and a sign-off draw has not yet confirmed the test of the collar's clear compare.
- No run reaches the slice's append path for a posting that finds a free way beside a full overflow list (`rmc_slice_match.sv` lines 465 to 492 and the append completion at lines 506 and 511 are not covered, CI run at commit a234056); it may be unreachable, which has not been shown.
- The key register `key_q` of the slice's input, which the key's byte fold reads, could have its load enable stuck at 1 without any effect that a test sees, since it equals the port register whenever a transfer is present; a mutant drawn there would survive.
- The testbench's reference decides whether a posting is refused when the posting is accepted. The interface specification leaves open whether hits on other keys of the set that complete while the posting waits behind a fetch or spill count first; the RTL counts up to seven of them. With eight such hits a correct engine that places the posting would fail the bench. No run is known to reach that case.
- The slice's floorplan failed once with PSM-0069 (VDD unconnected at the row ends beside the tag channel) at a die of 200.934 x 135.540 um, from an RTL state between commits d3e1d8f and 7bf555e; the current die passes. A later change of area can meet it again.
- `make model` runs the two Murphi models and twelve counterexample variants outside CI; the message model took 187 s (8,784,867 states) and the pipeline model 187 s (2,577,127 states), both without error, at commit e398c6f. The models leave out a second set with per-set counts and fingerprint collisions (model/README.rst).
