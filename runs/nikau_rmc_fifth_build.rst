Top fifth build: the third build's routing, the slice with the grid's strap offset, ECO with port register delays
==================================================================================================================

The slice was rebuilt from its floorplan with the grid's M5 strap offset (commit 8e2b4cd) and signed off
(runs/rmc_slice_eco.rst, runs/signoff.rst). Its LEF is the same as the earlier slice's, so, as for the fourth build
(runs/nikau_rmc_fourth_build.rst), the top was not placed and routed again: its ECO was run again on the third
build's routed database (``route.odb``) with the new slice's Liberty views and GDS, by hand as the stage runs it
(``make run-nikau_rmc THREADS=8 CMD='env ECO_BASE=route ECO_ROUND=1 ECO_HOLD_MARGIN_PS=3
ECO_HOLD_SESSIONS="..." flow/eco_round.sh'``, the sessions of ``flow/stages.mk``), then the final stage's commands,
from a checkout of commit 8c05e06. Against the fourth build this ECO has the port register delay step (commit
400fa35) and the shift sessions read the committed constraints (inputs may change at the clock edge, commit
6b6f037). The stages before the ECO keep stale stamps, so ``make`` rebuilds this level from its floorplan: this build
is not what the committed flow makes from a clean checkout.

The ECO
-------

The ECO started from the same ``route.odb`` as the fourth build's (setup -54.9 ps on 100 endpoints, 205 slew
violators, 63 clock pins over 55 ps at TT, the flow's three-corner summary on the extracted wires). The port register
step (``reports/eco_port_clocks.txt``) did what its probe on the third build did: 297 of the 1,070 ``clk`` port
registers more than 30 ps ahead of the register mean (531.3 ps at SS) before, none after, with 104 BUFx4 (L) in five
steps; 567 remain more than 30 ps late, the latest ``dma_data[104]`` at 640.5 ps against a mean of 532.5 ps. The hold
sessions:

.. code-block:: text

   session              fourth build's ECO                          this ECO
   slow+fast, func      -60.0 ps, 917 failing -> -15.9 ps, 824 cells  -88.0 ps, 1,001 failing -> -26.0 ps (22 left), 849 cells
   slow+typical, func   -15.6 ps -> +0.4 ps, 0 cells                  -15.5 ps, 15 failing -> -15.5 ps (14 left), 0 cells
   fast, lite           -71.2 ps -> +3.1 ps, 28 cells                 -71.2 ps, 21 failing -> +3.1 ps, 28 cells
   fast, shift          -4.1 ps -> +3.0 ps, 1 cell (1 to 4 ns window) -163.0 ps, 207 failing -> +1.4 ps, 342 cells
   typical, shift       met                                           -27.6 ps, 1 failing -> +7.8 ps, 0 cells
   slow, shift          met                                           -11.0 ps, 1 failing -> +8.3 ps, 0 cells

The functional session starts worse than the fourth build's because the delayed port registers are the east staging
collars' registers, whose inputs from ``m_axi_rdata`` and from the other collar now see a later capture clock; the
22 endpoints left are those inputs, which the repair leaves since they are tight in setup at SS. The fast shift
session, now with inputs that may change at the clock edge, put hold cells on the AXI4-Lite inputs (``s_axil_awaddr``
among the first) whose functional setup had more than the 250 ps that the shift sessions leave alone.

The legalization changed or added 1,686 cells (1,219 of them hold cells) and the ECO's detailed route was clean after
its iterations. The flow's summary after it (functional mode, three corners in one session; its hold figure includes
the divided clock's crossings timed with the slow corner's latency):

==============================  ====================  ====================
Figure                          Fourth build's ECO    This ECO
==============================  ====================  ====================
Setup WNS (ps)                  -69.9                 -60.6
Setup TNS (ps)                  -1,033.9              -1,215.9
Setup endpoints failing         43                    54
Hold WNS, three corners (ps)    -194.9                -196.3
Slew violators                  8                     23
Clock pins over 55 ps at TT     2 (68.3)              24 (64.0)
==============================  ====================  ====================

The worst setup paths are ``rst_n`` into the AXI4-Lite handshake registers ``s_axil_awready`` (-60.6 ps) and
``s_axil_wready`` (-59.7 ps), then ``m_axi_rdata[81]`` into the east staging collar's ``observe_next[81]`` (-52.9
ps); ``rst_n`` into ``rx_ready``, the fourth build's worst (-69.9 ps), now misses by 26.8 ps. The new slew violators are input port buffers (``input582/A``, 483.3 ps) and the shift
session's hold cells (``hold34269/Y``, 469.9 ps), HB4xp67 strung on the AXI4-Lite inputs; the ECO's slew step runs
before the hold sessions, so nothing repairs the slew that they make. The clock pins over 55 ps at TT were not traced to
their drivers; the port register step's BUFx4 (L) cells, each driving a clock net's early registers, are new in this
ECO and the likeliest cause.

The final stage: 127,169 um2, 53%; LVT 36.5%, RVT 56.3%, SLVT 7.2% of 62,626 cells; the top's registers at 395.3 to
647.2 ps at SS, the slices' clock pins at 250.9 to 257.5 ps and their flops at 458.6 to 579.6 ps by their views, skew
251.9 ps (fourth build: 392.9 to 648.1 ps, 255.2 ps); at FF 262.6 to 432.6 ps, skew 170.0 ps. The stream mended no
short wire end (241 cells). Picture: runs/nikau_rmc_final_eco5.png.

Why the gated port registers come late
--------------------------------------

A probe on this ECO's ``eco_placed.odb`` (placement estimates for every net, functional mode, slow corner, 3
threads) read the enable slack of the six clock gates whose registers are the latest port registers, and the cells
between each gate's clock pin and the tree:

.. code-block:: text

   gate                                        enable slack  between the gate and the tree
   u_result_merge.u_dma_gate                   -59.1 ps      2 delay cells (BUFx4, L) of the tree stage, then a leaf buffer
   clone_1_u_list_fetch.u_high_gate            -54.4 ps      2 delay cells, then a leaf buffer
   u_list_fetch.u_high_gate                    -21.8 ps      a leaf buffer behind a BUFx16f wire buffer
   u_list_fetch.u_low_gate                     -1.3 ps       the same leaf buffer
   u_list_fetch.u_read_address_gate            +493.5 ps     the same leaf buffer
   u_list_fetch.u_write_address_gate           +479.6 ps     the same leaf buffer
   u_ingress.u_post_gate                       +597.0 ps     a leaf buffer

- The DMA output registers (``dma_data``) are the latest of all because the tree stage's ``delay_late_gates`` put
  two delay cells, about 50 ps at SS, in front of their gate: its enable (``load`` in ``rmc_result_merge``) depends
  combinationally on the ``dma_ready`` input, whose budget is 450 ps, and the path runs through wire and
  buffers, about 390 ps from the port to the gate (the result merge is in the west column). With the two cells the enable still misses by 59.1 ps, so
  taking them out would trade port skew for setup. The remedy lies in the RTL (an enable that does not depend on
  ``dma_ready`` in the same cycle, for example a skid stage on the DMA link) or in the floorplan (the gate beside the
  DMA pins); neither was tried.
- The AXI4 write data gates (``u_low_gate``, ``u_high_gate`` and its clone) have no enable slack to give, so an
  earlier clock for them needs their enable paths repaired first.
- The address gates and the posting gate have about 0.5 ns of enable slack. Their registers come late only through
  the depth of their own sub-trees, so these three gates can be hung higher in the tree at no cost to their
  enables; the earlier probe that moved gates (runs/nikau_rmc_eco.rst) moved all six at once and did not converge.
