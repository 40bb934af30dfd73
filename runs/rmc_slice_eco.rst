Slice post-route ECO
====================

The slice's ECO stage (``ECO=1``, two rounds, ``flow/eco_round.sh``) on the third pass's routed database (RTL of
commit 7bf555e). Figures are from the flow's own reports (``eco_before_summary.txt``, ``eco_after_summary.txt`` and
the hold sessions' logs), with the slow, typical and fast corners in one session except in the hold sessions, which
load only their own corners and mode. They are not sign-off figures: no ``signoff run`` has judged an ECO of the slice.

First trial (ECO without a slew target)
---------------------------------------

Made in an earlier session on a copy of the third pass's build, at commit 7fa8157 with a 10 ps setup margin and no
``ECO_SLEW_LIMIT_PS``. Seven clock drivers changed (the inject registers' buffers moved), six signal drivers grown and
five nets split; hold at slow and fast in the functional mode went from -11.1 to +3.0 ps with 101 buffers, and no other
session added a cell; 150 cells changed and 326 nets routed again; the detailed route was clean after seven iterations
in 41 minutes on 8 threads. After that route: setup -14.5 ps on one endpoint (``stage_b_fp[3]`` to data RAM 0's
``ce_in``), hold -0.4 ps on two, 17 slew violators from 320.6 to 330.6 ps (all on pins that the ECO made), no
capacitance violator, and 4 clock pins over 55 ps at TT (worst 56.3 ps; the sign-off limit is 60 ps). Routing every
signal net again had moved setup from +11.6 ps (on the placement estimates) to -14.5 ps, so the committed stage takes
two rounds with a 25 ps setup margin and aims its slew steps at 290 ps (commit 6fac3e8). Its second round was
running, and its build folder was lost with the machine; that build's figures above were read from its logs and
reports before the loss.

Rebuilt from the committed files (commit 6fac3e8)
-------------------------------------------------

``make THREADS=10 final-rmc_slice views-rmc_slice`` in an empty build folder. Synthesis to the route gave the third
pass's figures again (on the routed database: setup -40.0 ps on 34 endpoints, hold -11.1 ps on 45, 51 slew
violators, one capacitance violator, 41 clock pins over 55 ps at TT, worst 68.0 ps), the detailed route clean in
13 minutes 22 seconds on 10 threads.

Round 1 (from ``route.odb``): 7 clock drivers changed, 17 signal drivers grown on the extracted wires, none for
capacitance, 14 nets split by a buffer, 35 changed nets estimated on placement; 226 lines in ``eco_cells.txt``.

=====================  ======  ============================  ======================  ===========
Corners                Mode    Hold before (ps), failing     Hold after (ps)         Cells added
=====================  ======  ============================  ======================  ===========
slow and fast          func    -11.1, 65                     +3.0                    101
slow and typical       func    +9.8                          +9.8                    0
fast                   shift   +3.0                          +3.0                    0
typical                shift   +9.8                          +9.8                    0
slow                   shift   +11.8                         +11.8                   0
=====================  ======  ============================  ======================  ===========

The ECO route was clean (0 violations, about 17 minutes on 10 threads). After it, on extracted wires: setup -10.8 ps
on 2 endpoints (-14.3 ps in all), hold +0.2 ps, no slew, capacitance or fanout violator, 4 clock pins over 55 ps at
TT (worst 56.4 ps).

Round 2 (from round 1's ``eco.odb``): hold at slow and fast in the functional mode +0.2 to +3.5 ps with 12 buffers,
slow and typical +11.1 ps with none; setup repair resized 18 instances and swapped pins on 4.
Round 2 also changed 2 clock drivers, grew 3 signal drivers and split 2 nets; its route was clean (0 violations,
about 16 minutes on 10 threads). After it, on extracted wires with the three corners in one session: setup +3.2 ps
(no endpoint failing), hold -3.1 ps on 3 endpoints (-6.0 ps in all), no slew, capacitance or fanout violator, and no
clock pin over 55 ps at TT. The hold misses are open: the hold session at slow and fast had left +3.5 ps, so the
route moved them, and no ECO round follows the last route. The final stage then streamed the GDS (no short wire end to mend, 195 cells) and its report gives setup +3.2 ps, hold
-3.1 ps, 15,499 um2 at 59% utilization, and the slice's own clock at SS reaching 9,909 sinks in 254.7 to 354.0 ps
(skew 99.2 ps; 152.1 to 234.1 ps, skew 82.0 ps, at FF). Picture: rmc_slice_final_eco.png (flops blue, logic green,
buffers orange, clock gates and pins red). The views and the slice's whole ``signoff run`` on this
database had not run when this record was written; they are the next step.

Rebuilt from commit 054836c (two rounds kept, third round stopped)
-------------------------------------------------------------------

``make THREADS=10 final-rmc_slice views-rmc_slice`` in an empty build folder on a new machine, with the slice's RTL
and flow unchanged since commit 6fac3e8 apart from the ECO rounds. This rebuild did not give the earlier figures
again: the global route ended at setup -19.9 ps after its hold step (repair had reached +30.0 ps before it), and the
routed database (detailed route clean in 32 minutes on 10 threads) read setup -19.7 ps on 16 endpoints, hold -3.3 ps
on 2, 54 slew violators, one capacitance violator and 26 clock pins over 55 ps at TT (worst 63.2 ps), against
-40.0 ps, -11.1 ps, 51, 1 and 41 in the rebuild above. The cause of the difference was not traced.

Round 1 (from ``route.odb``): 5 clock drivers changed, 19 signal drivers grown on the extracted wires, 12 nets split
by a buffer, setup repair resized 62 instances (52 by threshold) and swapped pins on 16; hold at slow and fast in
the functional mode went from -3.3 to +3.1 ps with 33 cells, and no other session added one. The ECO route was clean
in 35 minutes. After it, on extracted wires with the three corners in one session: setup +9.2 ps, hold -3.6 ps on
one endpoint, no slew, capacitance or fanout violator, no clock pin over 55 ps at TT.

Round 2 (from round 1's ``eco.odb``): no clock driver changed, one net split, 13 instances resized and 3 pin swaps;
hold at slow and fast in the functional mode from -3.6 to +3.2 ps with 5 cells. Its route was clean in 31 minutes.
After it: setup +11.3 ps, hold +1.5 ps, no slew, capacitance or fanout violator and no clock pin over 55 ps at TT.

A third round with a hold margin of 10 ps was in the committed settings (commit 054836c). Its setup repair ended
OpenROAD on signal 11, in ``GlobalRouter::addDirtyNet`` called from a threshold swap's change of master
(``VTSwapSpeedMove``), and make deleted ``eco.odb``, which the third round had been about to replace. Since the second
round had met every figure of the flow's report, the slice is set back to two rounds (``flow/eco_rounds.mk``), and
the second round's route was run again from its own ``eco_placed.odb`` with the same script, settings and thread
count (``make run-rmc_slice CMD="env ECO_BASE=eco ECO_ROUND=2 ... flow/eco_route.tcl"``), after the stage's stamp
had been brought up to the new settings, so that ``make`` then went on from that database.

The route run again gave the second round's figures exactly (clean, setup +11.3 ps, hold +1.5 ps, no slew,
capacitance or fanout violator). The final stage then streamed the GDS (no short wire end to mend, 197 cells), and
its report gives setup +11.3 ps and hold +1.5 ps with the three corners in one session, 15,492 um2 at 59%
utilization, LVT 28.7%, RVT 58.9%, SLVT 12.4% of the cells, and the slice's own clock at SS reaching 9,909 sinks in
261.5 to 351.6 ps (skew 90.2 ps; 156.9 to 227.8 ps, skew 70.8 ps, at FF). Picture: rmc_slice_final_eco2.png
(flops blue, logic green, buffers orange, clock gates and pins red). The views were written one corner a session
from this database, and the slice's whole ``signoff run`` followed (runs/signoff.rst).

ECO with buffered scan outputs (commits ba24962 and f69ed37)
--------------------------------------------------------------

The slice's whole run after the rebuild above left one item open, ``port_buffers``: the four ``scan_out`` ports meet
the last flop of their chains with no buffer, because the stitch joins them after placement. The ECO's first round
now puts a buffer (``ECO_PORT_BUFFER``, BUFx4f, ``flow/eco_rounds.mk``) beside each output port whose driver is
neither a buffer nor an inverter, on a net of its own, so that the flop's other loads stay where they are
(``buffer_bare_ports`` in ``flow/eco_common.tcl``). The stage was run again from the same ``route.odb`` in a build
folder of its own (a copy of the rebuild's, so that the top's sign-off kept reading the slice it was built on), with
``make THREADS=6 final-rmc_slice views-rmc_slice``.

- The first attempt estimated the new nets right after inserting the buffers; ``repair_design`` then stopped with
  EST-0104 (inconsistent parasitics state). The nets now keep the wires of the routed database until the changed
  nets are estimated after the slew steps, as the other changes are.
- Round 1 (``reports/round1``): the four buffers went in at 96.3 to 97.4 um by 2.16 um, beside the ports on the
  south edge, 12 to 87 um from the flops (``eco_ports.txt``). The round began from setup -19.7 ps on 16 endpoints
  and hold -3.3 ps, as the rebuild's; it changed 5 clock drivers, grew 19 signal drivers, split 12 nets and resized
  62 instances (52 by threshold). The hold session at slow and fast in the functional mode took hold from -3.3 to
  +3.1 ps with 33 cells. The legalization changed or added 140 cells and routed 369 nets again; the route was clean.
  After it: setup +5.7 ps, hold -3.9 ps on one endpoint, no slew, capacitance or fanout violator, no clock pin over
  55 ps at TT.
- Round 2's setup repair, which started from +5.7 ps with the 25 ps margin (33 endpoints under it), ended OpenROAD on
  signal 11 at its first threshold swap, in ``GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster``: the crash of
  the third round in the rebuild above, this time in the second round. make deleted round 1's ``eco.odb``. A later
  round that finds setup met now leaves setup to the hold sessions (``flow/eco.tcl``). Round 1's route was run again
  from its own ``eco_placed.odb`` at the same 6 threads (``make run-rmc_slice CMD="... flow/eco_route.tcl"``) and gave
  its figures exactly (clean, +5.7 ps, -3.9 ps); the stage's stamp had been brought up to the new scripts before, and
  round 2 was then run by hand as the stage runs it (``ECO_BASE=eco ECO_ROUND=2 flow/eco_round.sh``), so that make went
  on from its database. Round 2 reported ``eco: setup met at 5.7 ps in round 2, no setup repair``.
- Round 2 (from round 1's ``eco.odb``): 4 signal drivers grown, no clock driver changed, no net split, no setup
  repair; the hold session at slow and fast in the functional mode took hold from -3.9 to +3.0 ps with 6 cells, and
  no other session added one. The legalization changed or added 10 cells and routed 22 nets again; the route was
  clean (45 min 34 s on 6 threads, 11.3 GB at its peak). After it: setup +7.0 ps, hold +1.6 ps, no slew, capacitance
  or fanout violator, no clock pin over 55 ps at TT (``reports/eco_after_summary.txt``).

make then went on to the final stage and the views from round 2's database (``make THREADS=6 final-rmc_slice
views-rmc_slice``), and the slice's whole ``signoff run`` with ``--record`` followed (runs/signoff.rst).

The final stage streamed the GDS (no short wire end to mend, 196 cells); its report gives setup +7.0 ps and hold
+1.6 ps with the three corners in one session, 15,492 um2 at 59% utilization, LVT 28.7%, RVT 58.9%, SLVT 12.4% of
53,070 cells, and the slice's clock at SS reaching 9,909 sinks in 260.4 to 352.1 ps (skew 91.8 ps; 156.1 to
227.6 ps, skew 71.5 ps, at FF). Picture: rmc_slice_final_eco3.png (flops blue, logic green, buffers orange, clock
gates and pins red). The views were written one corner a session from this database.

Rebuild with the grid's strap offset (commit 8e2b4cd)
------------------------------------------------------

The top's DRC markers of its third and fourth builds (42 ``M4.S.2``) lie inside the slices: the slice grid's VIA45
between a core M5 strap and the tag RAM's M4 supply bar stood 37 nm from the router's M4 wire ends at 33 of the RAM's
pins, where the deck needs 40 nm (runs/nikau_rmc_fourth_build.rst). The slice grid now places its M5 straps so that
none comes within 0.3 um of a RAM's signal pin edge (``m5_strap_offset`` in ``flow/pdn_rmc_slice.tcl``, offset
0.828 um). The slice was rebuilt from its floorplan with ``make THREADS=6 final-rmc_slice views-rmc_slice`` in a
build folder of its own, from a checkout at commit 8e2b4cd (the synthesized netlist of the earlier rebuild kept, as its
stamp was unchanged). The commits after it up to 8c05e06 change the ECO only at the top (``ECO_PORT_CLOCK_LEVELS``)
and the top's constraints, so the slice's result is the one the later scripts give; its ECO stamp, which hashes those
scripts, is older than theirs.

- Floorplan to detailed route (12:55 to 14:56 UTC): placement +38.7 ps, 14,750 um2 at 56%; tree +25.3 ps, hold
  +6.3 ps, the clock at SS 264.2 to 346.0 ps; global route +14.8 ps, hold +10.0 ps; detailed route clean.
- The routed database before the ECO, three corners extracted: setup -28.8 ps (15 endpoints, TNS -146.0 ps), hold
  -1.4 ps (2 endpoints), 93 slew violators, 1 capacitance violator, 17 clock pins over 55 ps at TT (worst 64.0 ps).
- Round 1 (``reports/round1``): 134 cells changed or added; the hold sessions added 8 cells (slow and fast, func:
  -1.4 to +3.2 ps) and 13 (fast, shift: -2.0 to +3.0 ps). After its route: setup -14.2 ps on one endpoint, hold
  +1.0 ps, no slew, capacitance or fanout violator, 2 clock pins over 55 ps at TT (56.5 ps).
- Round 2 reported ``eco: setup met at 3.0 ps in round 2, no setup repair`` (its own extraction, after the clock
  and slew steps); its hold sessions added 1 cell in func and 1 in shift. After its route: setup +4.6 ps, hold
  +4.0 ps, no slew, capacitance or fanout violator, no clock pin over 55 ps at TT (``reports/eco_after_summary.txt``).
- Final stage (17:46): setup +4.6 ps and hold +4.0 ps with three corners in one session; 15,501 um2 at 59%; LVT
  28.6%, RVT 58.7%, SLVT 12.7% of 53,133 cells; the clock at SS reaching 9,909 sinks in 256.1 to 362.7 ps (skew
  106.6 ps; 153.1 to 241.8 ps, skew 88.8 ps, at FF). The stream mended no short wire end (198 cells). Picture:
  rmc_slice_final_eco4.png (flops blue, logic green, buffers orange, clock gates and pins red).
- The views were written one corner a session. The LEF is the same as the earlier slice's, line for line, apart
  from its header.
- A diagnostic read of the final DEF (M4 signal wire ends within 40 nm of a grid VIA45 pad on the same track, a
  script outside the repository) finds none on this build and 33 on the earlier slice (gaps of 37 nm at x 94.488 um),
  the places of the top's markers.

The slice's own skew at SS, 106.6 ps, is wider than the earlier rebuild's 91.8 ps. The project's
``scripts/clock_tree.tcl`` judges skew from the top's ``clk`` port across both levels (at most 100 ps).

Rebuild on a new machine
------------------------

The machine was replaced, and its build folder with the signed-off slice above. The slice was rebuilt from the
committed files in an empty build folder, ``make THREADS=6 final-rmc_slice views-rmc_slice`` from a checkout of
commit cd2d646 (the floorplan stage ran at 12 threads before the make was restarted at 6; synthesis and the floorplan
do not depend on the thread count). Synthesis gave 46,357 cells again.

- Placement and tree gave the figures of the rebuild above to the tenth of a ps: +38.7 ps, 14,750 um2 at 56%; tree
  +25.3 ps, hold +6.3 ps, the clock at SS 264.2 to 346.0 ps.
- The global route did not: +26.1 ps and hold +10.0 ps, where the rebuild above read +14.8 ps. The cause was not
  traced. Detailed routing was clean after seven iterations (19,888, 2,860, 2,114, 40, 3, 3, 0), 25 minutes on 6
  threads.
- The routed database before the ECO, three corners extracted: setup -23.4 ps (12 endpoints, TNS -90.4 ps), hold -1.4
  ps (2 endpoints), 98 slew violators, 1 capacitance violator, 15 clock pins over 55 ps at TT (worst 61.3 ps).
- Round 1: 142 cells changed or added. After its route: setup +10.1 ps, hold +3.5 ps, no slew, capacitance or fanout
  violator, no clock pin over 55 ps at TT.
- Round 2 reported ``eco: setup met at 10.3 ps in round 2, no setup repair``; it changed 10 cells, its hold sessions
  added one (fast, shift). After its route, which routes every net again on its guides: setup -2.9 ps on one endpoint
  (stage C into data RAM 0's ``wd_in[109]``), hold +3.2 ps, no slew, capacitance or fanout violator, 2 clock pins
  over 55 ps at TT (56.4 ps). The route alone took 13 ps from the one path.
- Final stage: 15,506 um2 at 59%; LVT 28.7%, RVT 58.8%, SLVT 12.5%; the clock at SS reaching 9,909 sinks in 255.8 to
  364.9 ps (skew 109.1 ps; 152.9 to 243.7 ps, skew 90.8 ps, at FF). The stream mended no short wire end (199 cells).

Its whole sign-off failed on that one endpoint alone, by 2.9 ps (runs/signoff.rst). The second round's own repair
left setup alone because it found it met, and the route that follows every round moved the path by more than the
margin it had.

A third round was run by hand from the second round's database with the same script and settings
(``ECO_BASE=eco ECO_ROUND=3``). Its setup repair found 26 endpoints under the 10 ps margin and ended OpenROAD on
signal 11 at its first threshold swap (``GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster``, as in the two
rebuilds before); run again with threshold swaps skipped, it ended the same way at a size move
(``rsz::SizeUpMove::doMove``). Neither wrote a database.

The ECO now ends with a threshold step (``flow/eco_vt.tcl``, commit 2fd7498): on the extracted wires, the cells of
each setup path under 5 ps at SS take the same cell in a faster threshold flavour, whose footprint and pins are the
same, so nothing is placed or routed again and no resizer move runs. On the second round's database:

.. code-block:: text

   setup paths under 5 ps at the slow corner, on the extracted wires
   before: setup -2.9 ps, 1 endpoints failing, hold 3.2 ps
   after: setup 9.3 ps, 0 endpoints failing, hold 3.2 ps
   2 cells moved to a faster threshold flavour
   _76632_: AO21x1_ASAP7_75t_R to AO21x1_ASAP7_75t_SL
   place15124: BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R

The final stage and the views were run again on it by hand with the committed scripts (the stage's commands, as
``make`` runs them): setup +9.3 ps and hold +3.2 ps with three corners in one session, 15,506 um2 at 59%, LVT 28.7%,
RVT 58.8%, SLVT 12.5% (6,673 cells), the clock as above, 199 cells streamed with no mend. Picture:
rmc_slice_final_eco5.png. This build is the committed flow's result only if the first two rounds repeat: the ECO's
stamp predates commit 2fd7498, so ``make`` would run the whole ECO again.

The step's first version extracted the wires in the session that wrote the database, which dropped the detailed
router's patches, and sign-off failed routing and DRC on it. With the extraction in a session of its own (commit
bb195e0) the step, run again from the second round's database, moved the same two cells, and the slice's whole
sign-off passed (SIGNOFF PASS, 27 checks, setup +9.3 ps, hold +3.2 ps, runs/signoff.rst).

Rebuild on a second new machine
-------------------------------

The machine was replaced again, and its build folders with it. The slice was rebuilt from the committed files in an
empty build folder, ``make THREADS=8 final-rmc_slice views-rmc_slice`` from a checkout of commit 5c13469 (the flow of
bb195e0; later commits change documents and pending rows), 06:24 to 10:58 UTC, beside the top's build (8 threads
and 6). Synthesis gave 46,357 cells again.

- Placement and tree gave the earlier rebuilds' figures to the tenth of a ps: +38.7 ps, 14,750 um2 at 56%; tree
  +25.3 ps, hold +6.3 ps, the clock at SS 264.2 to 346.0 ps (skew 81.8 ps).
- The global route did not: +19.7 ps, hold +10.0 ps, where the two earlier rebuilds read +14.8 and +26.1 ps (at 6
  threads; this one ran at 8). Detailed routing was clean after six iterations (19,167, 2,857, 1,873, 35, 2, 0),
  32 minutes at 8 threads, 11.2 GB at its peak, 535,134 um of wire.
- The routed database before the ECO, three corners extracted: setup -15.7 ps (19 endpoints, TNS -120.3 ps), hold
  +2.6 ps, 12 slew violators, no capacitance violator, 20 clock pins over 55 ps at TT (worst 65.7 ps).
- Round 1: 4 clock drivers changed, 12 signal drivers grown, 10 nets split, 98 cells changed or added. After its
  route: setup -2.8 ps on one endpoint, hold +2.7 ps, no slew, capacitance or fanout violator, no clock pin over
  55 ps at TT.
- Round 2 reported ``eco: setup met at 0.3 ps in round 2, no setup repair``; it changed or added 10 cells. Its route
  (every net again on its guides) was clean after seven iterations. After it: setup +2.0 ps, hold +3.7 ps, no slew,
  capacitance or fanout violator, no clock pin over 55 ps at TT.
- The threshold step moved one cell to a faster flavour: setup +6.8 ps, hold +3.7 ps.
- Final stage: 15,489 um2 at 59%; LVT 28.7%, RVT 58.9%, SLVT 12.5% of 53,054 cells; the clock at SS reaching 9,909
  sinks in 255.6 to 359.0 ps (skew 103.4 ps; 153.1 to 243.0 ps, skew 89.9 ps, at FF). The stream mended no short
  wire end (193 cells). The views were written one corner a session. Picture: rmc_slice_final_eco6.png (flops blue,
  logic green, buffers orange, clock gates and pins red).

The result differs from the earlier rebuild's from the global route on, as before; its stamps are those of the
committed flow, so ``make`` on this build folder runs nothing again.
