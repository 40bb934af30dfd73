Top, first pass to GDS
======================

The top (43,388 cells of its own at synthesis, 16,151 flops, seven chains of 2,307 and 2,308) was built in the build
folder that sign-off reads, on the committed floorplan: a core of 678.0 x 339.1 um, the four slices in a 2 x 2 array
around the spine, a west column of 108 um for the reorder buffer's RAMs and an east column for the staging RAMs.

Placement
---------

The first placement of this floorplan stopped in detailed placement (DPL-0036). Port registers were held in regions
along their pins' edges after global placement, and the north region filled the top 32 um of the 8 um wide channel
between the northern slices. 92 cells that global placement had put there, none of them port registers, found no
legal site within the placer's reach, most at x 313 to 318 um, y 337 to 341 um. The regions were dropped
(``PORT_STRIP_UM`` unset). Placement then gave:

==========================================  =========  =========  ==========
Slice views                                 WNS (ps)   TNS (ps)   Area
==========================================  =========  =========  ==========
from the placed slice (ideal clock)         +1.3       0.0        53%
from the slice after its tree and hold      +5.9       0.0        53%
==========================================  =========  =========  ==========

Clock tree
----------

The views of the placed slice cannot serve the tree. With the slice's clock unbuffered, its Liberty gave the ``clk``
pin 3,557 fF and a ``max_clock_tree_path`` of 3,642 ps, and the tree builder balanced the top's registers against it
with 5,630 delay buffers (insertion of 12 to 13 ns). The tree was therefore built on views written from the slice's
tree stage (``VIEW_STAGE=cts``), whose ``clk`` pin has 10.1 fF and a ``max_clock_tree_path`` of 333.6 ps at the slow
corner. These views come from estimated wires, not from the routed slice.

The builder put the four slices and the 114 clock gates on one macro tree and the registers on another, and inserted
234 delay buffers so that the registers arrive about as late as the slices' own flops. 61 clock gates whose enable
missed setup were clocked later by 112 delay cells. The RAM clock pins were hung 9.1 to 15.5 ps ahead of the
registers' mean of 746.8 ps. Figures at the end of flow/cts_hold.tcl (flow mode, scan enable free):

.. code-block:: text

   wns -241.2 ps
   tns -44292.3 ps
   hold -8821.7 ps
   clock slow: 16049 sinks, insertion 358.0 to 829.1 ps, skew 471.2 ps
   clock fast: 16049 sinks, insertion 238.6 to 557.0 ps, skew 318.4 ps
   Design area 122444 um^2 53% utilization.

The sinks include the four slices' clock pins, which are among the earliest (358 ps at the slow corner), and behind
each the slice adds its own 262 to 346 ps. The slices' flops thus arrive at 620 ps or later and the top's registers
up to 829 ps, above the 590 ps allowed across both levels. The worst setup paths in the flow mode run from the ``scan_en`` port to the list
fetch queues' scan enables. In the functional mode setup was -151.5 ps and hold -737.3 ps. The hold misses are scan
inputs of AXI4-Lite registers fed from ``clk`` registers: the ``lite_clk`` latency reads 1,242 ps at the fast corner,
where ``clk`` reaches the launching flops at 451 ps. The hold misses of -8.8 ns in the flow mode are of the same
kind, from ``scan_en``.

Global and detailed route
-------------------------

At a layer adjustment of 0.25 the global route ended without overflow after seven extra iterations (1,021,945 um,
usage 8.3%, 12.9% on M2). The route stage's repair ran for 15 minutes in its first electrical repair and incremental
route and was stopped. For this pass the global route was made again without repair and detailed routing followed
with six iterations, both by hand with the committed stage scripts (``ROUTE_ITERATIONS`` set to 6 for the run).

==========  ===========
Iteration   Violations
==========  ===========
0           18,781
1           2,063
2           1,244
3           22
4           2
5           2
6           0
==========  ===========

Detailed routing took 41 minutes on six threads and ended clean (898,742 um, no antenna violation; the kit has no
antenna rules). Fill, netlist, extraction and GDS followed by hand with the committed final stage scripts, on the
routed slice's views (``VIEW_STAGE=final``), since make would have placed the top again for the new views.

Final stage
-----------

Figures of flow/final_report.tcl on the extracted wires, functional mode, with the routed slice's views:

.. code-block:: text

   wns -197.0 ps
   tns -26439.7 ps
   hold -721.7 ps
   hold tns -79003.6 ps
   clock slow: 16049 sinks, insertion 317.4 to 807.4 ps, skew 490.0 ps
   clock fast: 16049 sinks, insertion 219.0 to 543.6 ps, skew 324.6 ps
   Design area 122444 um^2 53% utilization.
   stream: build/nikau_rmc/final.gds, 232 cells

Filling the empty columns took 3,525,928 filler cells, which make the final database 927 MB and the GDS 458 MB.

.. image:: nikau_rmc_final.png

Slices and RAMs are grey, flops blue, logic green, buffers orange, clock gates and pins red. The logic sits in the
spine between the slices; the west and east columns hold little besides their RAMs.
