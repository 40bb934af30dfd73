Top placement
=============

The top is placed from its derived floorplan. At 52% and 2:1, with the four slices counted at their full area
(201.852 x 136.080 um each in the third run), the core is 680.886 x 340.470 um and the die 685.206 x 344.790 um. The slices stand in a
2 x 2 array with a 12 um channel between the west and east pairs, north slices R0 and south slices MX, so every port
edge faces the spine, which is 68.3 um high. The rest of the width goes to the columns, split by the area of their
units: 61.8 um west (ingress, reorder buffer, result merge) and 203.4 um east (list fetch unit). The reorder buffer
RAMs stand beside the west slices at the mouth of the spine with their pins west, and the staging RAMs stand 20 um
from the east edge with their pins west. Pins: 391 on the west edge (M4 and M6), 714 on the east edge (M4 and M6),
109 on the north edge around clk at the centre (M5 and M7), and 42 scan and mode pins on the south edge.

The grid has M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 straps at 21.6 um, and M8 and M9 straps of 1.6 um at
25 um, which are the supply pins. Over the slices the M7 straps are the stubs from their M6 supply pins up to M8.
Cut pitches are 0.078 um on V6 and V7 and 0.114 um on V8.

The slices are timed by their views, written from the placed slice in one session per corner without driving cells.
The slice ties six outputs low (mreq_tracker[4], rsp_data[3], rsp_data[63:60]), which its view gives no arc, so the
top receives them as constants from the list written with the views. Without that, the eight registers that capture
mreq_tracker[4] and rsp_data[3] were unconstrained endpoints and the run stopped:

.. code-block:: text

   [ERROR FLW-0007] unconstrained endpoints:
   Warning: There are 8 unconstrained endpoints.
     u_list_fetch.g_skid[0].u_queue.in_data[138]$_DFF_P_/D
     u_result_merge.g_skid[0].u_queue.in_data[3]$_DFF_P_/D

Placements
----------

===========================  ==========================  ==========================  ==========================
Figure                       first                       second                      third
===========================  ==========================  ==========================  ==========================
top cells, flops             37,078, 12,835 (synthesis)  37,126, 12,835 (synthesis)  37,126, 12,835 (synthesis)
slice views from             slice, 10,682 flops         slice, 10,656 flops         slice, 10,653 flops
WNS before setup repair      -104.2 ps (141 endpoints)   -69.5 ps (20 endpoints)     -55.6 ps (65 endpoints)
WNS, TNS                     +2.1 ps, 0                  +1.6 ps, 0                  +0.5 ps, 0
standard cells (taps aside)  40,946                      41,035                      41,041
LVT, RVT, SLVT               45.0%, 50.5%, 4.5%          44.9%, 49.9%, 5.2%          44.9%, 49.8%, 5.2%
design area                  122,991 um2, 52%            121,685 um2, 53%            121,725 um2, 53%
scan chains 16 to 19         3,209, 3,209, 3,209, 3,208  3,209, 3,209, 3,209, 3,208  3,209, 3,209, 3,209, 3,208
slew misses                  26, up to 113 ps over 320   3, up to 71 ps over 320     1, 24 ps over 320
===========================  ==========================  ==========================  ==========================

In the first run the worst paths were rst_n from the west edge to the AXI4 handshake flops at the east edge (+2.1 ps)
and the merged bready and rready register to its output pins (+2.1 ps). Its slew misses were long wires left by setup
repair in the central channel, between the AXI4-Lite pins and the registers in the spine. Electrical repair now runs
again after setup repair, which left three misses.

In the second and third runs, which used the committed scripts, the worst paths are AXI4 write data registers to
their pins (third run: m_axi_wdata[63], +0.5 ps; second run shown):

.. code-block:: text

   Startpoint: m_axi_wdata[79]$_DFF_P_
   Endpoint: m_axi_wdata[79] (output port clocked by clk)
   111.2 ^ m_axi_wdata[79]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   ...   three buffers
   417.6 v _36557_/Y (INVx1_ASAP7_75t_R)
   420.0   output external delay (of 1,000 ps, with 30 ps uncertainty)
   1.6     slack (MET)

The register is not next to its pin: the placer draws it toward the list fetch logic, which sits in the spine. The
rst_n paths to the AXI4 handshake flops now have +11.7 ps.

A global route of the second placement (flow/congestion.tcl, M2 to M7, layer adjustment 0.25) found no overflow, and
so did the third (make congestion-nikau_rmc, 7.60% of the resources used), so the 68 um spine needs no widening:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             3448211        450672           13.07%             0 /  0 /  0
   M3             4381228        390385            8.91%             0 /  0 /  0
   M4             3357969        346147           10.31%             0 /  0 /  0
   M7             2268715         20415            0.90%             0 /  0 /  0
   Total         18864822       1432989            7.60%             0 /  0 /  0

Most of the top's logic, the list fetch unit included, is placed in the spine, next to the slice ports. The east
column holds little more than the AXI4 pin registers and the staging RAMs, because the 2:1 outline gives it far more
area than its logic needs.

.. image:: nikau_rmc_place.png

Macros are grey, flops blue, logic green, buffers orange, clock gates and pins red.

Placement of the current RTL
----------------------------

The RTL with dispatch queues of 12 entries, response queues of 8 and seven top scan chains synthesizes to 43,385 cells
(16,151 flops). It was placed on the placed slice's views, in the floorplan of the first placement (a 62 um west
column), from commit 123ba8c:

.. code-block:: text

   wns 1.2 ps
   tns 0.0 ps
   Design area 120722 um^2 53% utilization.

The picture above is this run. The floorplan with the 108 um west column and the port-register strips has been
through a floorplan only, not yet through placement.
