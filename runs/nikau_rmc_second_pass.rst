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
