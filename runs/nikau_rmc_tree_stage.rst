Top tree stage on the committed flow, with trials of pin order and gate feeds
=============================================================================

The machine that held the top's builds was replaced, and with it the third to fifth builds and the fifth build's
unfinished sign-off. The top was built again from its floorplan to its tree stage with the committed flow, from
checkouts whose flow is that of commit cd2d646 (later commits change only documents), on the slice rebuilt in the same
session (runs/rmc_slice_eco.rst). The slice's final views were hours away, so its views were written from its tree
stage (``make VIEW_STAGE=cts views-rmc_slice``): the LEF obstructs M1 to M6, as the final LEF does, and the Liberty
carries the insertion of the slice's tree on placement estimates. These runs therefore judge the top at its tree
stage; none was routed, and none is the top that ``make`` builds on the final views. Each ran in a build folder and
worktree of its own, at 6 threads (the baseline and trial A) or 3 (trials B and C).

Baseline
--------

.. code-block:: text

   placement    wns -23.5 ps, tns -23.5 ps, 125,480 um2, 53%
   tree stage   wns -167.1 ps, tns -3,422.3 ps, hold -27.5 ps (7,144 hold buffers)
   clock slow   16,061 sinks, insertion 389.9 to 639.7 ps, skew 249.8 ps
   clock fast   insertion 262.3 to 430.5 ps, skew 168.2 ps
   gates        21 gates delayed with 30 cells of BUFx4_ASAP7_75t_L for enables that miss setup

``scripts/clock_arrivals.tcl`` on the tree stage's database after its setup repair (``cts_setup.odb``): ungated
registers 391.3 to 481.1 ps (mean 428.9), gated 496.9 to 640.6 ps (mean 546.0) at SS; the gated sub-trees still
come about 117 ps after the ungated registers.

The worst setup paths at the tree stage all start at ``rst_n`` (``reports/cts_setup.txt``):

.. code-block:: text

   -167.1 rst_n rx_ready$_SDFF_PN0_
   -116.2 rst_n post_ready$_SDFF_PN0_
   -113.2 rst_n s_axil_arready$_SDFF_PP0_
   -109.9 rst_n s_axil_wready$_SDFF_PP0_
   -105.4 rst_n u_clock_divider.u_gate.u_icg

A probe on that database (placement estimates, slow corner, clock wires on M5) traced them. ``rst_n`` enters at
0.3 117.9 um, at the mouth of the spine. Its path to ``rx_ready``, whose register sits at 99 184 um, runs east along
the spine to 357 184 um, where the placer put the AND of ``rx_ready``'s conditions next to the dispatch queues'
room signals, and back west: about 540 ps of wire, buffers and logic after the 400 ps budget. Its path to the AXI4-Lite
handshake registers at 320 340 um is about 540 um of buffered wire. The capture registers are ungated and come
early (``m_axi_arvalid`` at 378 ps, the AXI4-Lite registers at 394 ps), against a budget counted from a register at
559 ps. The DMA link's ``dma_ready`` enters at the south corner of the west edge (0.3 5.0 um); its path to the
result merge's enables at about 81 183 um is 180 um of wire, and the gate of the DMA output registers came 96.2 ps
short before its two delay cells.

The placement (``runs/nikau_rmc_place3.png``, trial C's, whose floorplan is the one committed: flops blue, logic
green, buffers orange, the slices and RAMs grey) packs the top's logic into the spine between the slice rows and
leaves the west and east columns nearly empty, so the port paths cross 100 to 270 um of empty column between the
edge pins and the logic that drives or reads them.

Trials
------

All three start from the same synthesized netlist and slice views, and differ from the baseline only as named.

- Trial A: the DMA link's valid and ready pins first in its group, at the north end, 115 um nearer the result
  merge.
- Trial B: ``rst_n`` between the receive and posting links (0.3 about 232 um), the posting and DMA links' valid and
  ready pins at the north ends of their groups, and the gate feed below.
- Trial C: ``rst_n`` between the receive and posting links, and the gate feed.

The gate feed was a step added to the tree stage for these trials (a procedure in ``flow/clock.tcl``, not kept),
after the tree and before the gate delay cells: a clock gate whose registers come more than 30 ps after the register mean, and whose enable can
spare the time less 30 ps, is fed through a buffer beside it from the earlier tree net that puts its registers on
the mean; the choice is measured and corrected up to eight times, and a gate whose registers come no earlier goes back
to its own net. On the baseline's ``cts_tree.odb``, with the tree stage's timing, it fed 9 of the 10 gates it chose
and left one on its own net; the posting link's gate went from +40.9 to +20.5 ps, the receive link's from +36.6 to
+15.5 ps, the spine gate of dispatch queue 1 from +40.7 to -22.7 ps, and the three entry gates of the list fetch's first queue from about +46 to -26, -26 and +12 ps, with setup before repair from
-186.7 to -179.2 ps.

==========  ==============  =======================  ========  =====================  ======
Run         Placement WNS   Tree stage WNS, TNS      Hold      Insertion at SS        Skew
==========  ==============  =======================  ========  =====================  ======
Baseline    -23.5 ps        -167.1 ps, -3,422.3 ps   -27.5     389.9 to 639.7 ps      249.8
Trial A     -62.5 ps        -188.1 ps, -14,849.9 ps  -86.5     415.2 to 690.2 ps      275.0
Trial B     -21.7 ps        -97.1 ps, -2,451.3 ps    -301.6    428.2 to 667.8 ps      239.6
Trial C     -62.3 ps        -102.8 ps, -2,517.6 ps   -236.7    431.4 to 702.5 ps      271.1
==========  ==============  =======================  ========  =====================  ======

- Trial A is worse on every figure. Its placement differs from the baseline's throughout, not only at the DMA
  link: the tree's root path came 25 ps later, and 24 gates took delay cells (46 cells), among them the result
  merge's queue gates at up to -220.8 ps before them.
- In trial B the ``rst_n`` paths to the AXI4-Lite registers and the divider left the worst list, and ``rst_n`` to
  ``rx_ready`` fell to -97.1 ps; the worst paths after it are the list fetch's beat slots into ``mrsp_data`` and the
  reorder buffer's bypass into ``dma_data`` (-95.7 and -93.3 ps). The gate feed fed 27 of 29 gates it chose, 22 of them
  the dispatch queues' entry gates, and left two, but the tree as a whole came about 26 ps later (ungated mean 454.9 ps,
  gated 562.6 ps, latest 669.9 ps) and 30 gates took 52 delay cells. Its hold figure is the tree stage's two-corner
  session, which gives ``lite_clk`` the slow latency up to the divider at the fast corner: the 40 worst are scan paths
  into the AXI4-Lite registers (``u_registers.wdata_pin[19]``, ``lite_clk`` at 636.4 ps at FF). The global route of
  trial B stopped at the flow's gate with no overflow: setup -139.3 ps (TNS -7,336.6 ps), hold -310.1 ps, against -140.5 ps in the
  third build's global route.

- Trial C, with ``rst_n`` moved and the gate feed but the link pins as before: setup -102.8 ps at the tree stage,
  with ``rst_n`` to ``rx_ready`` still the worst path (-102.8 ps) and the AXI4-Lite and divider paths gone from the
  worst list, as in trial B; the gate feed fed 25 of 33 gates; 22 gates took 37 delay cells. The tree came later
  again, the earliest register at 431.4 ps and the latest at 702.5 ps.

What follows
------------

Moving ``rst_n`` between the receive and posting links took the tree stage's setup from -167.1 ps to -97.1 and
-102.8 ps in the two placements that had it, and took the paths to the AXI4-Lite handshake registers and the
divider's gate off the worst list; it is kept (``flow/floorplan_nikau_rmc.py``, doc/plan.rst). ``rst_n`` to
``rx_ready`` stays the worst path, since the AND of ``rx_ready``'s conditions lies in the spine. Both placements with
the move also had trees that came 30 to 40 ps later at their earliest registers and 28 to 63 ps later at their
latest; the cause was not isolated, and one placement of each kind does not tell it from the placement's own
variation, which trial A shows to be large.

The DMA link's pins at the north end of its group (trial A) made every figure worse and are not kept. The gate feed
did what it was built for on one placement, but in the flow the latest registers stay behind the gates that take
delay cells for enables that miss setup (22 to 30 gates), so it leaves insertion and skew where they were; it is not
kept. No change here brings the top's clock within 590 ps or 100 ps of skew; the tree-stage figures remain those of
the baseline (389.9 to 639.7 ps at SS, skew 249.8 ps).

On the signed-off slice's final views
-------------------------------------

Once the slice was signed off (runs/signoff.rst), the top was placed and given its tree on that slice's final views
with the committed flow of commit 7f54ce1 (``rst_n`` moved, no gate feed), by hand with the stages' commands at 8
threads, since ``make`` would first have run the slice's ECO again (its stamp predates the threshold step). The
picture is runs/nikau_rmc_place4.png.

.. code-block:: text

   placement    wns -54.5 ps, tns -109.9 ps, 125,518 um2, 53%
   tree stage   wns -140.9 ps, tns -2,149.8 ps, hold -237.5 ps (73 hold buffers)
   clock slow   16,061 sinks, insertion 415.3 to 677.1 ps, skew 261.7 ps; slices' flops 485.7 to 603.0 ps
   clock fast   insertion 276.5 to 448.0 ps, skew 171.5 ps
   gates        13 gates delayed with 26 cells

   -140.9 rst_n rx_ready$_SDFF_PN0_
   -130.3 rst_n post_ready$_SDFF_PN0_
    -97.5 u_slice0 scan_out[2]
    -85.2 rst_n m_axi_arvalid$_SDFF_PN0_
    -84.8 rst_n m_axi_awvalid$_SDFF_PN0_
    -69.3 rst_n u_registers.awready_sampled$_SDFF_PP0_

On these views the move gained less than in trials B and C: setup went from the baseline's -167.1 ps to -140.9 ps,
and ``rst_n`` still starts five of the six worst paths, now to the receive and posting links' ready registers and the
AXI4 valid registers at the east edge, which the move took further away. The hold figure is again the two-corner
session's ``lite_clk`` crossing into the AXI4-Lite registers. The tree is 26 to 37 ps later than the baseline's at
both ends. The ``rst_n`` paths need the handshake registers' reset at the register, not only a nearer pin; the move
stays committed, with this run as its latest figure. The top was not routed in this session.
