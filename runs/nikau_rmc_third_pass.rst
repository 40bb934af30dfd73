Top third pass: registered scan inputs
=====================================

The top's RTL of commit 054836c registers ``scan_in[15:0]`` next to their pins before they reach the slices' scan
pins, and ``flow/scan_heads.py`` takes each of these 16 registers out of the top chain that stitching gave it and
makes it the head of its slice's chain. The reason was the top's sign-off after its first ECO: setup -48.6 ps at SS
from ``scan_in[4]`` into ``u_slice1/scan_in[0]`` (19 endpoints) and flat timing -108.2 ps on the same kind of path
(runs/signoff.rst).

Trial on early slice views
--------------------------

While the slice was in its ECO rounds, the top was placed and given its tree in a build folder of its own
(``BUILD=/var/cache/nikau/trial``), on views of the slice written from the slice's global route of the same rebuild
(``VIEW_STAGE=route_global``, one corner a session), with the committed scripts run one at a time by
``make run-nikau_rmc`` at 4 threads: ``flow/floorplan.py``, ``flow/grid.tcl``, ``flow/global_place.tcl``,
``flow/stitch.py``, ``flow/scan_heads.py``, ``flow/detail_place.tcl``, ``flow/cts.tcl`` and ``flow/cts_hold.tcl``.
Its figures are not those of the top that the slice's final views give; they were read to find faults in the new
step before the real run.

``flow/scan_heads.py`` found one register for each of bits 0 to 15 and took it out of its chain; its lines in
``reports/scan_chains.txt``:

.. code-block:: text

   head of scan_in[0]: slice_scan_in\[0\]$_DFF_P_, out of the chain between _05511_ and u_result_merge.g_queue\[1\].u_queue.entry\[238\]$_DFF_P_
   head of scan_in[4]: slice_scan_in\[4\]$_DFF_P_, out of the chain between _12007_ and g_dispatch\[1\].u_dispatch.req_data\[33\]$_DFF_P_
   head of scan_in[14]: slice_scan_in\[14\]$_DFF_P_, out of the chain between _03758_ and scan_out[21]

Stitching had made the seven top chains 2,309 to 2,310 flops long before the heads left them. Placement ended at
53% utilization with setup -11.0 ps on ideal clocks.

On the tree (``cts_setup.odb``, slow corner, functional mode, placement parasitics) the paths that had failed now
have room: the worst path from a head register into a slice's scan pin has 428.0 ps of slack (``u_slice2``), and the
worst path from a ``scan_in`` port into its head register 720.9 ps. The head registers are not next to their pins:
the placer put them toward the slices that they drive, and ``scan_in[0]`` crosses 126.3 ps of wire buffer to reach
its register. With the port's budget this is far from failing, but the plan's rule that every port is registered
next to its pin was met only in the netlist.

``flow/scan_heads.py`` now also moves each head register to the core's edge beside its pin, after removing the
buffers that global placement had put between the port's own buffer and the register (one or two on each bit); the
detailed placement's electrical repair then buffers the register's output to the slice. Run again on the trial
(``flow/stitch.py``, ``flow/scan_heads.py``, ``flow/detail_place.tcl``), it moved the 16 registers by 154.0 to
292.7 um. On the placement with ideal clocks the worst path from a ``scan_in`` port into its register then arrives
at 463.7 ps against 939.7 ps (476.0 ps of slack, of which 400 ps are the port's budget), and the worst path from a
head register to a slice's scan pin has 379.2 ps (``u_slice0/scan_in[0]``, six wire buffers and the inverter of the
register's inverted output). Setup on the placement stayed at -11.0 ps.

The tree stage's summary (``reports/cts_summary.txt``, after the hold step, in the flow mode):

.. code-block:: text

   wns -215.1 ps
   tns -19933.4 ps
   hold -210.9 ps
   clock slow: 16061 sinks, insertion 402.7 to 642.1 ps, skew 239.4 ps
   clock slow: 4 block clock pins at 227.3 to 228.0 ps, their flops at 451.5 to 579.3 ps by the views; both levels 402.7 to 642.1 ps, skew 239.4 ps
   clock fast: 16061 sinks, insertion 265.5 to 423.2 ps, skew 157.6 ps

The worst setup path is the list fetch's ``beat_slot_read[0]`` into ``mrsp_data[310]`` (-215.1 ps): the register
(SDFHx1) drives a chain of placement buffers that ends in a BUFx2 with 45 loads, then the beat mux and 100 ps of
wire buffers. The second pass had the same path at -75.5 ps at this stage (runs/nikau_rmc_second_pass.rst). The
tree is later than the second pass's (377.1 to 615.2 ps) by 25 ps at both ends. 36 clock gates took 67 delay
cells for their enables' setup, the DMA gate two of them (enable slack -84.0 ps before).

Build on the slice's final views
--------------------------------

``make THREADS=8 ROUTE_SETUP_WAIVED=1 route-nikau_rmc`` in the build folder that sign-off reads, on the views of the
slice rebuilt from commit 054836c after its two ECO rounds (runs/rmc_slice_eco.rst), with the top's scripts of
commit 6d001bc. Synthesis gave 43,362 cells (SLVT 8.0%) with 16,167 flops. ``flow/scan_heads.py`` moved the 16 head
registers by 156.2 to 312.2 um to their pins and removed one or two buffers before each; the seven top chains are
2,309 to 2,310 flops long before the heads leave them, so 2,307 to 2,310 after.

Placement ended at 125,519 um2 (53%) with setup -71.2 ps on ideal clocks. The worst paths are no longer the scan
inputs but the scan outputs: ``u_slice0/scan_out[0]`` to the top's ``scan_out[0]`` arrives at 641.2 ps against
570.0 ps. The slice's view gives that output a slew of 120.1 ps, since its ``scan_out`` ports meet the last flop of
their chains with no buffer (the slice's ``port_buffers`` item, runs/signoff.rst), and the path then crosses two
long wires of 107.7 and 108.6 ps to the pin. The slices' ``scan_out`` pins reach the top's ports without a register,
as before.

At the tree stage the register mean is 537.1 ps at SS and the trunk reaches the slices' clock pins at 279 ps; the
views place the slices' flops 211.6 to 311.9 ps behind their pins.

The tree stage's summary (after its hold step, flow mode, both corners loaded):

.. code-block:: text

   wns -138.1 ps
   tns -2647.3 ps
   hold -226.4 ps
   clock slow: 16061 sinks, insertion 424.6 to 665.3 ps, skew 240.7 ps
   clock slow: 4 block clock pins at 277.7 to 278.3 ps, their flops at 489.3 to 590.2 ps by the views; both levels 424.6 to 665.3 ps, skew 240.7 ps
   clock fast: 16061 sinks, insertion 280.0 to 432.4 ps, skew 152.5 ps

The worst setup paths are those of the second pass's tree: ``rst_n`` into the ungated port handshake registers
(``rx_ready`` -138.1 ps, ``post_ready`` -86.5 ps, ``m_axi_arvalid`` -61.9 ps), then ``u_slice0``'s ``scan_out[0]`` to
its port. The tree is 47 to 50 ps later at both ends than the second pass's (377.1 to 615.2 ps), so insertion at SS
is over 590 ps at this stage already; the cause of the later tree was not traced. The global route had no overflow on
any layer (997,031 um) and ended at setup -140.5 ps, hold -240.2 ps, past the waived gate. The detailed route was
clean after seven iterations (17,476, 2,044, 1,180, 16, 1, 1, 0 violations; no antenna violation), about 68 minutes
on 8 threads beside the slice's sign-off. The ECO, final stage and the top's whole ``signoff run`` on this build
have not run.


ECO and final stage
-------------------

``make THREADS=8 ROUTE_SETUP_WAIVED=1 final-nikau_rmc`` on the detailed route above, with the scripts of commit
05a0ea5 (one ECO round, ``flow/eco_rounds.mk``), beside the slice's ECO at 6 threads. The ECO's first session, on
the routed database's extracted wires in the functional mode with three corners loaded (``reports/eco_before_summary.txt``):

.. code-block:: text

   wns -54.9 ps
   tns -1535.5 ps
   setup endpoints failing 100
   hold -234.1 ps
   slew violators 207
   clock pins over 55 ps at typical 63, worst 162.5 ps

The session changed 13 clock drivers (``clkbuf_4_10__f_clk`` from BUFx12 to BUFx16f and moved, 168.3 ps at its pins
before), grew 108 signal drivers, split 45 long nets with a buffer and sized for setup. The hold sessions, each in
its own corners and mode (``reports/eco_hold_*.txt``):

=======================  ========================================  ========================================  ======
Session                  Before                                    After                                     Cells
=======================  ========================================  ========================================  ======
slow and fast, func      hold -47.5 ps, 736 endpoints; setup -48.3  hold +3.0 ps, 0 endpoints; setup -48.3    512
slow and typical, func   hold -16.2 ps, 1 endpoint                 hold +7.8 ps                              0
fast, lite               hold -39.3 ps, 6 endpoints                hold +5.6 ps                              14
typical, lite            hold +15.7 ps                             hold +15.7 ps                             0
fast, shift              hold -161.4 ps, 209 endpoints             hold -25.0 ps, 1 endpoint                 427
typical, shift           hold -11.7 ps, 1 endpoint                 hold +7.8 ps                              0
slow, shift              hold +9.4 ps                              hold +9.4 ps                              0
=======================  ========================================  ========================================  ======

The legalization changed or added 1,281 cells (947 of them HB4xp67 hold buffers), took 138 off the macros and routed
2,441 nets again. The detailed route was clean after seven iterations (17,944, 2,001, 1,192, 33, 3, 3, 0
violations; 56 min 51 s on 8 threads, 13.9 GB at its peak). The database was written before the extraction
(``flow/eco_route.tcl``).

The final stage's summary (functional mode, both corners loaded; ``reports/final_summary.txt``):

.. code-block:: text

   wns -135.0 ps
   tns -2862.4 ps
   hold -236.0 ps
   clock slow: 16061 sinks, insertion 387.5 to 648.6 ps, skew 261.0 ps
   clock slow: 4 block clock pins at 249.5 to 256.2 ps, their flops at 461.1 to 568.1 ps by the views; both levels 387.5 to 648.6 ps, skew 261.0 ps
   clock fast: 16061 sinks, insertion 263.0 to 433.8 ps, skew 170.7 ps
   Design area 127131 um^2 53% utilization.

SLVT 7.2% of 62,259 standard cells (LVT 36.6%, RVT 56.2%). The worst setup paths after the ECO are the posting
link's inputs into the dispatch queue's ``posting_data`` registers (-129.0 ps at SS on ``post_data[100]``): the
fast-corner shift session put four HB4xp67 hold buffers on each of them (104.7, 111.1, 108.4 and 188.5 ps at the
slow corner), which the functional timing cannot afford. The shift sessions leave out endpoints whose functional
setup at the slow corner is under 250 ps (``ECO_SHIFT_SETUP_GUARD_PS``); these had more than that before the
repair and lost over 400 ps to it. The worst hold path of the final stage's fast-corner report is -30.7 ps into
the east staging RAM (``final_hold.txt``); the summary's -236.0 ps, with two corners loaded, was not traced to a
path. Why the fast-corner shift session found 209 hold misses on the link inputs where the functional sessions had
repaired the same endpoints was not traced; the input budgets count from the register mean, and the gated registers
that capture these inputs are clocked up to about 110 ps after it (runs/nikau_rmc_clock_trials.rst), which may be
part of it.

.. image:: nikau_rmc_final_eco3.png

The picture is the final stage's (``flow/images.py``): slices and RAMs grey, registers blue, buffers orange, logic
green.
