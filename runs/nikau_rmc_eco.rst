Top: sign-off run of the second pass stopped, post-route ECO, early-leaf delay trial
=====================================================================================

Second pass's whole run
-----------------------

``signoff run signoff/nikau_rmc.toml -j 12 --record`` on the second pass (runs/nikau_rmc_second_pass.rst) was
started alone on the machine and reported these checks in its first hour:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 141 s
   PASS  structure    7 of 7 items passed, 181 s
   PASS  design       14 of 14 items passed, 200 s
   PASS  equiv        6 of 6 items passed, 283 s
   PASS  bench        15 of 15 items passed, 290 s
   PASS  coverage     3 of 3 items passed, 343 s
   N/A   antenna      the kit has no antenna rules
   PASS  gatesim      24 of 24 items passed, 729 s
   PASS  mutants      2 of 2 items passed, 899 s
   OPEN  rtl          3 of 6 items passed, 1102 s
   PASS  grid         7 of 7 items passed, 3101 s
   PASS  power        3 of 3 items passed, 3534 s

After 2 hours 16 minutes, with eight of the nine timing sessions done, the kernel's out-of-memory killer ended it
(``Killed process 19622 (python3) ... anon-rss:17732016kB``): the command's own process had grown to 17.7 GB while
the ECO's detailed route (14 GB) and a clock tree trial ran beside it on the 48 GB machine. It left no report.json
and no verdict. The timing reports that its sessions had written give, per mode and corner (worst path of each
report; these are the tool's reports, not a judged check):

=====  ======  ============  ================================================================  ========  ===============
Mode   Corner  Setup (ps)    Hold (ps)                                                         Slew      Worst setup
=====  ======  ============  ================================================================  ========  ===============
func   SS      -75.0         -36.2 (``post_data[112]`` into a dispatch queue)                  171 pins  header_data to ``rx_ready``
func   TT      +85.0         -29.2 (the same)                                                  71 pins
func   FF      +150.4        -34.0 (east staging RAM input from its collar)                    92 pins
shift  SS      +5,299.7      -96.6 (``s_axil_araddr[11]`` into ``araddr_pin[11]``)             171 pins
shift  FF      +5,547.8      -80.2 (``s_axil_awaddr[10]`` into ``awaddr_pin[10]``)            92 pins
bist   SS      -75.0         -36.2                                                             171 pins
bist   TT      +85.0         -29.2                                                             71 pins
=====  ======  ============  ================================================================  ========  ===============

The sessions of shift at TT and bist at FF had not ended. Routing, macros, IR, DRC, LVS and the judged timing
checks did not report in this run; the earlier session's split runs had passed grid, crossings and LVS.

Post-route ECO (``flow/eco.tcl``, ``flow/eco_route.tcl``)
---------------------------------------------------------

The route stage of the top repairs nothing (``ROUTE_REPAIR=0``), so the top now has an ECO stage on its routed
database (``ECO=1``): extraction, clock drivers whose register pins exceed 55 ps at TT grown or moved to the middle of
their loads, ``repair_design``, setup repair by sizing and then with buffers, hold repair, the new cells legalized
with every other cell locked, a global route of the nets that lost their wires, and a detailed route of every signal
net on its guides.

Three problems were met on the way, each in a run that stopped:

- ``global_route -start_incremental`` on the read database stopped the resizer at its first move:
  ``[ERROR GRT-0703] No segment was found in the routing that connects to the pin position.`` The ECO now edits
  without an incremental route and global-routes afterwards only the nets that have no wires (58,564 nets kept their
  wires, and all 62,906 had guides afterwards).
- ``repair_timing`` removed 20 buffers in its first pass and setup went from -76.6 to -96.2 ps; the port buffers are
  among those it may remove. Both setup passes now run with ``-skip_buffer_removal``.
- The detailed router kept no wire from the database: with the unchanged nets' wires left in place its first
  iteration stood at 822,344 violations at 30%. Every signal wire is now removed first and routed again on its guides
  (seven iterations: 11,692, 1,183, 706, 10, 5, 5, 0 violations; about 80 minutes on 8 threads).

Setup repair by sizing took the estimate from -76.6 to -15.3 ps (6 endpoints left). The second pass, with buffers,
reached -11.8 ps at its 14th move and ended at -73.7 ps with 26 endpoints failing, after inserting two buffers; the
stage as run keeps that pass, and its cause has not been traced.

Changes: 2,169 cells changed or added, none removed, 4,342 nets routed again; 111 buffers from ``repair_design``, 45
cells resized and 5 pins swapped by setup repair, 2,001 hold buffers (``HB4xp67``), 11 clock drivers grown or moved,
52 new cells moved off a macro's halo before legalization (max displacement 3.1 um).

Figures of the flow's own summary, functional mode, slow, typical and fast corners loaded in one session:

==============================  ============  ===============  ==============
Figure                          Route stage   After ECO, est.  After ECO, ext.
==============================  ============  ===============  ==============
Setup WNS (ps)                  -75.0         -33.5            -54.0
Setup TNS (ps)                  -1,073.1      -52.9            -3,043.1
Setup endpoints failing         69            2                139
Hold WNS (ps)                   -62.6         -58.5            -69.4
Hold endpoints failing          291           2,232            49
Slew violators                  198           4                45
Clock pins over 55 ps at TT     59 (117.1)    1 (60.9)         0
==============================  ============  ===============  ==============

The estimate column times the changed nets on placement estimates before the detailed route. After extraction the
worst setup paths are ``u_registers.request_write`` into ``response_data`` (-54.0 ps, -31.5 before). The worst hold,
-69.4 ps, is a ``lite_clk`` path whose fast-corner latency reads 619 ps, the slow corner's: with three corners in one
session the divided clock takes the slow latency up to its divider at the fast corner too. The hold repair worked
against that latency, which is why it inserted 2,001 buffers for 2,140 failing endpoints where sign-off, one corner
at a time, found only tens. Hold repair needs a session with the fast corner alone.

Early-leaf delay trial (``delay_early_leaves`` in ``flow/clock.tcl``)
---------------------------------------------------------------------

Registers outside clock gates come 110 to 150 ps ahead of the gated ones, and the worst paths of the second pass run
from a late gated register to an early one (``header_data`` at 560.5 ps into ``rx_ready`` at 375.4 ps). The trial put
delay cells (``BUFx4_ASAP7_75t_L``, 25 ps a step, at most 125 ps) ahead of each leaf buffer whose registers the tree
clocks more than 20 ps before the register mean, before the RAM clocks and the slices' trunk are timed. Both runs
started from the second pass's placement (3 threads):

==================================  =====================  =====================  =====================
Figure (slow corner, tree stage)    Second pass            Every early leaf       Leaves with no gate
==================================  =====================  =====================  =====================
Leaves delayed, cells               none                   174, 423               145, 353
Register mean (ps)                  483.4                  544.3                  493.1
Setup after setup repair (ps)       -120.5 / -2,671.3      -143.5 / -2,895.8      -117.4 / -2,409.3
Setup after hold repair (ps)        -120.5 / -2,671.3      not run                -121.5 / -9,090.2
Hold (ps)                           -62.8                  not run                -56.2
Insertion (ps), skew                377.1 to 615.2, 238.1  not run                376.4 to 638.1, 261.7
==================================  =====================  =====================  =====================

Delaying every early leaf also delayed the clock gates on those leaves and every register behind them (the latest
clk register went from 541.9 to 629.6 ps). Leaving out the leaves that clock a gate moved the mean by 10 ps but left
the earliest register at 376 ps and raised the latest. Neither run gained, and the setting stays off
(``flow/nikau_rmc.mk``).

Second ECO: hold by corner and mode (``flow/eco_hold.tcl``, ``flow/eco_place.tcl``)
-------------------------------------------------------------------------------------

The first ECO repaired hold in the session that repaired setup, with the slow, typical and fast corners loaded at
once and in the functional mode only. Sign-off then still found functional hold misses at FF (-13.9 ps on
``post_data``) and shift-mode hold misses of about 100 ps on the AXI4-Lite inputs, while the session had inserted
2,001 hold buffers. The second ECO keeps the first session for the clock drivers, ``repair_design`` and setup repair
by sizing (the pass with buffers, which had ended 58 ps worse than it began, is left out), and repairs hold afterwards
in sessions of their own, each reading the database that the one before wrote. Unchanged nets are timed on the
route stage's extracted wires, and a net whose pins changed on its placement estimate.

It was built in a build folder of its own from the second pass's routed database. Two runs were stopped before their
detailed route, each on a cause found by timing its database at the slow corner:

- With one corner a session, the fast-corner session in the functional mode put three hold buffers (``HB4xp67``)
  into a path from ``u_list_fetch.read_index`` to the east staging RAM's input, and setup at the slow corner went
  from -21.9 to -186.0 ps. The functional sessions now load the slow corner beside the fast or the typical one, so
  that the repair keeps its setup margin, and leave ``lite_clk`` to sessions of one corner, since with two corners
  loaded its latency up to the divider is the slow corner's at both.
- The shift-mode session at the fast corner put a hold buffer of about 180 ps at SS on each collar observation
  input from ``m_axi_rdata`` (``u_list_fetch.g_staging[0].u_ram.u_collar.observe_next``), and functional setup there
  went to -41.4 ps. A shift-mode session has no functional setup in view, so the first functional session now writes
  the endpoints within 250 ps of functional setup at SS (6,340 of them), and the shift-mode sessions leave their
  hold alone. Their shift-mode hold misses stand instead.

Two traps of OpenSTA shaped the shift-mode sessions. A clock gate whose test enable is held at 1 passes no clock
edge, so with ``scan_en`` held at 1 every gated register, the AXI4-Lite ones too, was untimed; the sessions hold the
scan flops' own select pins at 1 and leave the gates' test enable free. With every net on a placement estimate,
the clock tree on Steiner trees read 520 failing endpoints at FF where sign-off reads 55; the route stage's
extracted wires fixed that. The constraints file sets a variable named ``mode`` of its own, which overwrote the
session's mode in the run below, so its two ``lite`` sessions repaired hold of every clock at one corner (no cell was
added); the script now keeps the session's mode under another name.

Sessions of the run that was routed (hold margin 3 ps; a margin of 10 ps had taken 3,566 buffers at FF alone,
nearly all on scan inputs that sign-off passes by a few ps):

=====================  ======  ==============================  =========================  ===========
Corners                Mode    Hold before (ps), failing       Hold after (ps)            Cells added
=====================  ======  ==============================  =========================  ===========
slow and fast          func    -38.7, 294                      +3.0                       865
slow and typical       func    +0.3                            +5.9                       0
fast                   lite    +7.8                            +7.8                       0
typical                lite    +15.8                           +15.8                      0
fast                   shift   -128.9, 200                     -2.3, 1                    298
typical                shift   +0.3                            +5.9                       0
slow                   shift   +9.4                            +9.4                       0
=====================  ======  ==============================  =========================  ===========

The ECO changed or added 1,324 cells (1,159 hold buffers, 111 buffers from ``repair_design``, 51 cells resized and
4 pins swapped by setup repair, 11 clock drivers grown or moved, two of them ``lite_clk`` buffers as before) and
routed 2,620 nets again. The detailed route of every signal net took eight iterations (11,550, 1,109, 720, 15, 6, 5,
5 and 0 violations, 88 minutes on 6 threads). The flow's own summary after extraction, with the three corners
in one session, gives setup -76.7 ps on ``u_registers.request_write`` into ``response_data`` (between two ``lite_clk``
registers), hold -104.1 ps (three corners in one session, as above) and 58 slew violators; sign-off's figures follow.

Sign-off of the second ECO did not report. ``signoff run --only parasitics,slack,clocks,electrical,corners,equiv``
and ``--only lvs`` were started on its build beside the whole run of the first ECO (runs/signoff.rst), with their
processes first in line for the out-of-memory killer; the killer ended an OpenSTA session of the first (10.6 GB) and
the second's own process (9.9 GB) after about 70 minutes. Only ``equiv`` reported, and passed. Its GDS also carries
the fault found by that whole run's DRC, since it was routed with the same ``flow/eco_route.tcl`` (database written
after the extraction, which drops the router's patches), so it is not a candidate for sign-off until its detailed
route is run again.

Project checks on the second ECO's build: ``scripts/scan_flush.py`` flushes all 23 chains (2,307 to 2,476 flops),
``scripts/vt_mix.py`` counts 5,087 of 61,345 cells SLVT (8.3%), and the flow's own report puts clock insertion at
385.5 to 602.3 ps at the slow corner (skew 216.9 ps) across both levels. ``scripts/flat_timing.tcl``, on the flow's
extracted parasitics of the top as for the first ECO, gives (first ECO in brackets):

.. code-block:: text

   FAIL func  slow setup WNS   -109.3 TNS    -1747.9  hold WNS      5.1 TNS        0.0 (ps)   [-108.2, hold -11.4]
   FAIL func  fast setup WNS    140.4 TNS        0.0  hold WNS    -15.1 TNS     -707.4 (ps)   [hold -37.3]
   PASS shift slow setup WNS   5307.6 TNS        0.0  hold WNS     15.2 TNS        0.0 (ps)   [hold +15.3]
   FAIL shift fast setup WNS   5541.2 TNS        0.0  hold WNS    -14.7 TNS     -256.8 (ps)   [hold -12.2]
   FAIL bist  slow and fast as func

Functional hold improves at both corners, while flat shift-mode hold at FF does not: the flat script clocks the
AXI4-Lite registers in shift mode as sign-off does not (runs/signoff.rst), and the endpoints left out of the
shift-mode sessions keep their misses. The flat setup path is still the scan input into ``u_slice3``.


Second ECO routed again
-----------------------

The second ECO's database was routed again with the committed ``flow/eco_route.tcl``, which writes ``eco.odb``
before the extraction and so keeps the detailed router's patches: 0 violations after eight iterations (18,425
violations at the first), 50.6 minutes on 10 threads. Its first stream stopped on ``via RECT of unknown layers``:
the mend of short wire ends (``flow/def_wires.py``) did not know the router's patches, ``RECT ( ... )`` after a
point, which that route now kept; with the patches passed through, the stream wrote the GDS and reported no joined
path. The final stage's report gives the same figures as before the new route (three corners in one session): setup
-76.7 ps, hold -104.1 ps, 58 slew violators, clock insertion 385.5 to 602.3 ps at SS (skew 216.9 ps), utilization
53%; ``scripts/vt_mix.py`` counts 5,087 of 61,345 cells SLVT (8.3%). The placement did not change, so the layout
picture is that of the second ECO above (nikau_rmc_final_eco2.png).

``signoff run --only routing,drc,lvs`` (5 jobs) and ``--only corners,parasitics,slack,clocks,electrical`` (4 jobs)
were started on this build. Neither had reported when the machine that ran them was replaced, and the build folder
went with it, so whether the kept patches clear the routing and DRC markers of the first ECO's whole run is not known;
the pending rows of the top still give that run's figures. Rebuilding the top to this point takes the slice's whole
flow, the top's flow and both ECOs (more than the hours left in the session that found the loss), so it was not
rebuilt.

Port register clock delays: probe on the third build's repaired database
------------------------------------------------------------------------

Sign-off's clocks check holds every register on a port path within 50 ps of the clock's mean arrival at each
corner. On the third build after its ECO 416 of the 1,070 ``clk`` port registers were over at SS, the earliest the
east staging collar's ``observe_next[89]`` at 387.5 ps against a mean of 547.6 ps. ``delay_early_port_registers``
(``flow/eco_common.tcl``, commit 400fa35) was run alone on a copy of that build's ``eco_repaired.odb`` (extracted
wires, changed nets on placement estimates, functional mode, three corners, 2 threads). It found 1,180 port
registers (1,070 on ``clk``, as sign-off counts them in func) and gave the early ones of each clock net one
BUFx4 (L) a step:

.. code-block:: text

   1180 port registers, 1070 on clk; register mean 531.3 ps at the slow corner
   step 1: 36 delay cells on the nets of the early registers; register mean 531.9 ps
   step 2: 32 delay cells on the nets of the early registers; register mean 532.2 ps
   step 3: 23 delay cells on the nets of the early registers; register mean 532.5 ps
   step 4: 10 delay cells on the nets of the early registers; register mean 532.5 ps
   step 5: 3 delay cells on the nets of the early registers; register mean 532.5 ps
   297 port registers more than 30 ps early before, 0 after, with 104 delay cells
   567 port registers more than 30 ps late, which no step here makes earlier
   port registers at 502.7 to 640.5 ps at the slow corner

The late ones sit behind six clock gates with deep sub-trees: the DMA output registers behind
``u_result_merge.u_dma_gate`` (126 late, median 95.3 ps after the mean, up to 640.5 ps), the AXI4 write data behind
``u_list_fetch.u_low_gate`` and ``u_high_gate`` (128 each, medians 89.4 and 87.6 ps), the AXI4 address registers
behind ``u_read_address_gate`` and ``u_write_address_gate`` (medians 75.4 and 78.1 ps) and the posting link's input
registers behind ``u_ingress.u_post_gate`` (median 35.4 ps). A second probe moved each of these gates' clock input
to a net of the ungated tree that arrived earlier by the median, within 150 um: the count of late registers went to
514 in one try and 628 in another (the gates' new nets' wires and loads were not what the choice assumed), and the
delay step after it stopped on EST-0104 (inconsistent parasitics state) once the pins had been moved. That step was
not kept. The early step is in the ECO from commit 400fa35; the top's fourth build (runs/nikau_rmc_fourth_build.rst)
started its ECO before it and does not have it.
