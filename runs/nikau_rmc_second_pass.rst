Top, second pass to GDS
=======================

The second pass builds the top on the slice of its third pass (RTL of commit 7bf555e), with the views written from
the routed and extracted slice, one corner in each session. The slice was rebuilt from the committed files in the
build folder that sign-off reads, with ten threads, and gave the third pass's figures again (placement +38.7 ps,
tree +25.3 ps, global route +23.6 ps, final -40.0 ps setup and -11.1 ps hold at 15,483 um2). The slice's views give
its flops 206.7 to 313.5 ps behind its ``clk`` pin at the slow corner. The top's flow is that of commit 9c189df.

Power grid
----------

The first pass's whole run measured a static drop of 41.7 mV on VDD (5.95%), worst inside the slices at x 209.9 um.
Each slice draws its current near its middle, and there the M6 straps ran up to 10.7 um to the nearest M7 strap of
the top's 21.6 um pitch. The grid was changed to M7 every 5.4 um over the slices and every 10.8 um elsewhere, M8
every 6.25 um, and M8 and M9 straps 2.0 um wide (the widest the deck allows) at 1.0 um spacing, which the deck's
M8.S.8 rule asks of long wires. The feed points of ``signoff/nikau_rmc.power.toml`` were regenerated for the moved
M9 straps by ``scripts/power_sources.py`` (392 points).

The grid was chosen on estimates of ``analyze_power_grid`` on the floorplan, with each slice drawing 44.6 mW (its
own sign-off power) and each RAM 3 mW. The script that made them was not kept, so these figures cannot be
repeated from the repository. The whole run below measures the chosen grid.

======================================================================  ==========
Grid                                                                    Worst drop
======================================================================  ==========
first pass: M7 at 21.6 um, M8 and M9 1.6 um wide at 25 um               40.7 mV
M7 at 10.8 um, 5.4 over the slices, M8 and M9 2.0 um at 12.5 and 25 um  18.4 mV
the second row with M9 at 12.5 um                                       14.4 mV
the second row with M7 at 2.7 um over the slices                        16.0 mV
the second row with M8 at 6.25 um (chosen)                              9.8 mV
======================================================================  ==========

Placement
---------

Synthesis gave 43,388 cells and 16,151 flops (LVT 38.0%, RVT 52.3%, SLVT 9.8%). The core is 690.4 x 345.3 um at
a starting utilization of 52.0%. Placement ended at 53% (125,521 um2 with the macros) with seven chains of 2,307
and 2,308 flops. Setup with ideal clocks was -19.4 ps (TNS -89.4 ps), on 23 paths from the ``rst_n`` port to the
handshake registers of the ports (``m_axi_arvalid``, ``m_axi_awvalid``, ``rx_ready``, ``post_ready``), which take
the raw ``rst_n`` by design and stand at the east edge, about 680 um from the port.

.. image:: nikau_rmc_place2.png

Slices and RAMs are grey, flops blue, logic green, buffers orange, clock gates and pins red. The logic gathers in the
spine and in the west column beside the reorder buffer's RAMs; the list fetch sits by the east staging RAMs.

Clock tree
----------

The tree was built as in runs/nikau_rmc_clock_tree.rst, now on the routed slice's views. End of
``flow/cts_hold.tcl`` (flow mode, both corners loaded):

.. code-block:: text

   wns -120.5 ps
   tns -2671.3 ps
   hold -62.8 ps
   clock slow: 16045 sinks, insertion 377.1 to 615.2 ps, skew 238.1 ps
   clock slow: 4 block clock pins at 226.3 to 226.9 ps, their flops at 432.9 to 540.4 ps by the views; both levels 377.1 to 615.2 ps, skew 238.1 ps
   clock fast: 16045 sinks, insertion 249.5 to 411.4 ps, skew 161.9 ps
   clock fast: 4 block clock pins at 151.8 to 152.5 ps, their flops at 284.7 to 372.8 ps by the views; both levels 249.5 to 411.4 ps, skew 161.9 ps
   Design area 126916 um^2 53% utilization.

The trunk reached the slices' pins at 226 ps, so that the middle of their flops lies 1.2 ps from the register mean
of 483.4 ps. The RAM clock pins stand 14.8 to 1.3 ps ahead of that mean. Six pins broke the slew limit of 320 ps
after the tree (worst 347.8 ps at SS). The option ``-balance_levels`` was tried on the tree builder and is obsolete
in this OpenROAD (CTS-0132), so it changed nothing.

Of the 40 worst setup paths (20 in each clock group), 23 run from the ``rst_n`` port to the handshake registers of
the ports (``m_axi_arvalid``, ``m_axi_awvalid``, ``post_ready``, ``rx_ready``, the AXI4-Lite ready and valid
registers, ``lite_phase`` and the divider's gate). The rest are the AXI4-Lite read data registers behind
``response_data`` (-82.4 ps, ``lite_clk``), the list fetch's ``beat_slot_read`` into
``mrsp_data`` (-75.5 ps) and ``dma_ready`` into the result merge's counters (-29.5 ps). The first path:

.. code-block:: text

                      527.9  527.9   clock network delay (propagated)
                      400.0  927.9 v input external delay
                            1475.7   data arrival time
                      396.6 1396.6   clock network delay (propagated)
                      -30.0 1366.6   clock uncertainty
                            -120.5   slack (VIOLATED)

The input's budget is counted from the mean latency of the top's registers (527.9 ps), but the capturing register
is outside every clock gate and its clock arrives at 396.6 ps. Without latency balancing, the registers outside clock
gates arrive 110 to 150 ps ahead of the gated ones, and the wire of 538 ps from the west edge to the east edge then
misses. Had the capturing clock arrived at the mean, the path would have met by about 10 ps. The cause is the tree,
not the logic, and the fix belongs to the next pass's tree (a delay on the early leaf nets of the ungated registers).

Global and detailed route
-------------------------

The route stage's global route ended without overflow after six extra iterations (994,673 um, usage 7.9%, 12.4% on
M2, 0.9% on M7). Its repair then stalled as in the first pass: ``repair_design`` put a wire buffer (``wire32738``)
where the legalizer found no free site within its reach of 500 sites and 100 rows (DPL-0036), and after 15 minutes
it had not printed its first progress line, with the process in the router's pin access for the instances that the
repair had moved. The stage was stopped. The flow now has ``ROUTE_REPAIR=0`` at the top, so that the tree stage's
netlist is routed as it is, and the global route, detailed route and final stage were run again by hand with the
committed scripts (``make do-nikau_rmc`` and ``make run-nikau_rmc``, twelve threads), since ``make`` would first
have routed the slice again for the changed global route script. The setup gate before detailed routing was
waived (``ROUTE_SETUP_WAIVED=1``). After the global route, in the functional mode:

.. code-block:: text

   wns -166.4 ps
   tns -7426.8 ps
   hold -74.1 ps
   setup limit of 30 ps waived

The worst paths are those of the tree stage, now on routed wires: ``rst_n`` to ``post_ready`` and ``rx_ready``
(-166.4 ps), ``m_axi_arvalid`` and ``m_axi_awvalid`` (-113.9 ps), and ``m_axi_bready`` into the reorder buffer's
``done`` flags (-90.8 ps). The worst hold, -24.7 ps at FF, is inside the list fetch's queues.

Detailed routing was clean after seven iterations in 45 minutes on twelve threads (871,693 um, no antenna violation).
The logs of these hand runs are ``global_route.log`` and ``detail_route.log`` in the level's log folder.

==========  ===========
Iteration   Violations
==========  ===========
0           18,282
1           2,153
2           1,135
3           31
4           5
5           5
6           0
==========  ===========

Final stage
-----------

Figures of ``flow/final_report.tcl`` on the extracted wires, functional mode:

.. code-block:: text

   wns -75.0 ps
   tns -1072.4 ps
   hold -62.8 ps
   hold tns -2796.2 ps
   clock slow: 16045 sinks, insertion 355.3 to 570.4 ps, skew 215.0 ps
   clock slow: 4 block clock pins at 194.8 to 197.8 ps, their flops at 401.5 to 511.4 ps by the views; both levels 355.3 to 570.4 ps, skew 215.0 ps
   clock fast: 16045 sinks, insertion 237.9 to 384.9 ps, skew 147.0 ps
   clock fast: 4 block clock pins at 127.1 to 130.2 ps, their flops at 260.0 to 350.4 ps by the views; both levels 237.9 to 384.9 ps, skew 147.0 ps
   Design area 126916 um^2 53% utilization.
   stream: build/nikau_rmc/final.gds, 232 cells

The extracted wires read better than the global route's estimate. The worst setup path now runs from a dispatch
queue's ``header_data`` to ``rx_ready`` and ``post_ready`` (-75.0 ps), then from ``scan_in`` ports into the slices
(-46.5 ps) and the AXI4-Lite register block (-31.5 ps). The worst hold at FF is at the east staging RAM's inputs
from its collar's ``observe_next`` registers (-34.0 ps) and from ``post_data`` ports into the dispatch queues
(-29.3 ps). Every insertion lies under the 590 ps allowed, but the skew across both levels is 215.0 ps against
100 ps. Without the route stage's repair, 198 pins break the slew limit of 320 ps at SS (worst 596.8 ps at
``input568/A``, an input buffer far from its port). The cells are 37.4% LVT, 54.1% RVT and 8.4% SLVT (60,071 cells
with the tree, repair and tap cells). The final database holds 3,660,538 filler cells (958 MB), and the GDS is
465 MB.

.. image:: nikau_rmc_final2.png
