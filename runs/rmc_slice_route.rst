Slice routing
=============

The slice of the RTL with data enables on the tag write buffer (40,737 cells, 9,751 flops, four chains of 2,437 and
2,438) was placed, given its clock tree and hold repair, and globally routed.

Clock tree and hold
-------------------

The tree used SLVT buffers and clock gates sized to ICGx2 (flow/stages.mk). Figures at the end of flow/cts_hold.tcl,
estimated wires:

.. code-block:: text

   wns -31.0 ps
   tns -569.1 ps
   hold 4.9 ps
   clock slow: 9756 sinks, insertion 273.8 to 403.2 ps, skew 129.3 ps
   clock fast: 9756 sinks, insertion 163.5 to 242.3 ps, skew 78.7 ps

Setup repair after the tree reached -7.9 ps (three data RAM ce_in endpoints, from the stage C decision through the
forwarded tag word). Hold repair at the fast corner in the flow mode, which keeps the scan paths, then inserted 2,689
buffers, most on scan paths between clusters of the tree, and took setup back to -31.0 ps. 45 clock gates whose enable
missed setup by less than 50 ps were clocked 25 or 50 ps later. Four RAM clock pins sit 11 to 14 ps ahead of the
registers' mean, and data RAM 3 sits 39.6 ps behind it: no tree net within 100 um of its pin edge arrives early
enough, and the correction that picks an earlier net found none. Its inputs took their hold from repair instead.

Global route
------------

The first global route at a layer adjustment of 0.25 left overflow after its first pass and was still in its extra
iterations after six minutes (13 of 50), so it was stopped. A route with ``-allow_congestion`` and five iterations
showed where:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              490460        205802           41.96%             2 /  0 / 188
   M3              676543        325685           48.14%             0 /  3 / 42
   M4              520893        189992           36.47%             3 /  1 / 944
   M5              575179        175096           30.44%             1 /  6 / 699
   M6              436173        160129           36.71%             2 /  1 / 280
   Total          2699248       1056704           39.15%             8 / 11 / 2153

Usage is 39% overall. The overflowing cells, one to three tracks each, lie over data RAM 1 and along its pin edge
(x 60 to 80 um, y 40 to 140 um), with a few at the tag RAM's lower pin edge. Data RAM 1 stands between the pair
channel, where the data collars and key comparators are, and the tag channel, where the tag RAM's collar and the tag
pipeline are, so the tag word and the data RAM enables cross it on M5 and M6, the only layers above a RAM.

==========================================  ========  =====  =====  =====  =====  =======
Global route, five iterations               M2        M3     M4     M5     M6     total
==========================================  ========  =====  =====  =====  =====  =======
adjustment 0.25                             188       42     944    699    280    2,153
adjustment 0.15                             0         2      80     205    71     358
0.25, none over the RAMs on M5 and M6       135       44     542    750    747    2,218
==========================================  ========  =====  =====  =====  =====  =======

A region adjustment over the RAMs counted their area twice in the resources and did not help. The slice now routes at
an adjustment of 0.15 with the full 50 iterations. The floorplan cause stands: the crossing of data RAM 1 is set by
the RAM row's order (D0 MY, D1 R0, tag R0, D2 MY, D3 R0), and turning the tag RAM so that its pins face a pair
channel, or giving the tag channel the tag pipeline's own share of the width, would take that traffic off the RAM.
