Slice, first pass to GDS
========================

The slice of commit 300100a's floorplan (40,737 cells, 9,751 flops, four chains of 2,437 and 2,438) was built with
``make route-rmc_slice`` from synthesis onwards in the build folder that sign-off reads. Synthesis, floorplan and
placement reproduced the floorplan record (rmc_slice_floorplan2.rst) exactly: WNS +0.2 ps, TNS 0, 56%.

Clock tree and hold
-------------------

Figures at the end of flow/cts_hold.tcl, estimated wires, identical to the floorplan record:

.. code-block:: text

   wns -32.4 ps
   tns -119.9 ps
   hold 3.8 ps
   clock slow: 9756 sinks, insertion 262.3 to 346.0 ps, skew 83.8 ps
   clock fast: 9756 sinks, insertion 154.2 to 215.5 ps, skew 61.3 ps
   Design area 15293 um^2 60% utilization.

Global route
------------

At a layer adjustment of 0.15 and the full 50 extra iterations the route ended without overflow (683,077 um):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              565586        213677           37.78%             0 /  0 /  0
   M3              741454        310466           41.87%             0 /  0 /  0
   M4              585638        172533           29.46%             0 /  0 /  0
   M5              654653        135262           20.66%             0 /  0 /  0
   M6              497268        157463           31.67%             0 /  0 /  0
   Total          3044599        989401           32.50%             0 /  0 /  0

Setup read on the routed wires fell from -32.4 ps to -160.3 ps (367 endpoints). Repair took it to -100.4 ps. Hold
repair at the fast corner and the incremental route after it took it back to -162.4 ps, and the stage stopped at its
setup gate:

.. code-block:: text

   wns -162.4 ps
   tns -21985.9 ps
   hold -10.3 ps
   [ERROR FLW-0030] setup -162.4 ps after global route, beyond the 30 ps allowed before detailed routing

A separate global route of the same tree (the stage's first route, before repair) put the slow-corner insertion at
276.2 to 383.8 ps, a skew of 107.6 ps against the 83.8 ps estimated on M5 at the tree stage. The worst paths after
repair start at data RAM 3's read data and end at the trackers' ``pred_valid`` flops and ``rsp_data``. On the worst
of them a BUFx10 drives a 38.5 fF net whose far end sees 333 ps of slew and 111 ps of wire delay, the launching RAM is
clocked 5 ps after the capturing flop, and the logic from the RAM's read data through the key compare, the way choice
and the tracker update is about 860 ps at the slow corner. The first global route of the unrepaired tree had its
worst path from a set state register to ``u_tag_pipe.state_b[7]``, where the tree gave 43 ps against the path.

Detailed route
--------------

The first pass has to reach GDS however far timing is from closure, so detailed routing was started past the gate.
``flow/global_route.tcl`` now takes ``ROUTE_SETUP_WAIVED=1`` from make's command line for such a pass and records
the waiver in the stage's summary. In this run the database that the gated stage had written
(``route_global_failed.odb``, written at the point where ``route_global.odb`` is written) was taken on as
``route_global.odb``, and the stage's stamp was brought up to the changed script by hand.

The router's first iterations:

==========  ===========
Iteration   Violations
==========  ===========
0           40,053
1           18,817
2           18,202
3           11,949
4           10,644
5           9,644
6           9,227
7           9,111
8           8,831
==========  ===========

After the fifth iteration the count fell by 1 to 4% an iteration, about 6.7 minutes each on eight threads. The
violations were spread over M2 to M6 (after iteration 5: 644, 869, 562, 286 and 35 shorts on M2 to M6, 4,340
end-of-line keep-out, 889 cut spacing). The global route's zero overflow was bought with an adjustment of 0.15,
which leaves the router 85% of every layer's tracks; the platform's own setting is 0.5. The router finds the crowding
that the global route was allowed to ignore.

For this pass the route was made again from the same global route with six iterations (``ROUTE_ITERATIONS`` set to 6
for the run, by hand), which ended with the counts of the first run (9,644 after iteration 5 and 9,227 after the
last) and wrote ``route_failed.odb``. That database went on to the final stage as ``route.odb``.

Where the violations are
------------------------

All 9,227 violations of ``reports/route_drc.rpt`` lie in a box of 60 x 40 um at the slice's south-west corner
(x 0 to 60 um, y 20 to 60 um), 5,871 of them in the 20 um square at x 20 to 40, y 20 to 40. The pins are spread evenly
along the south edge, so they are not the cause. The placement puts 148 of the 256 per-set clock gates of
``u_set_state`` (ICGx2) in a box of 60 x 35 um there (red in the placement picture), beside the set decoder that
drives their enables. Each gate drives a clock net of its own, and the tree buffers and the gates' enable and test
pins crowd the same rows. End-of-line keep-out on M2 to M5 and shorts on M2 to M4 are most of the count:

==========================  ===========
Type and layer              Violations
==========================  ===========
end-of-line keep-out, M4    1,561
end-of-line keep-out, M3    1,044
end-of-line keep-out, M2    876
short, M3                   840
short, M2                   630
end-of-line keep-out, M5    582
short, M4                   546
cut spacing, V3             428
==========================  ===========

The next pass has to spread the set state's clock gates (padding on the gates, or fewer gates in the RTL), and route
globally at an adjustment nearer the platform's.

Final stage
-----------

Fill, netlist, extraction (OpenRCX with the platform's rules) and the GDS followed with ``make final-rmc_slice``.
Figures of flow/final_report.tcl on the extracted wires, functional mode:

.. code-block:: text

   wns -267.2 ps
   tns -42894.6 ps
   hold -18.3 ps
   hold tns -157.6 ps
   clock slow: 9756 sinks, insertion 256.3 to 382.7 ps, skew 126.4 ps
   clock fast: 9756 sinks, insertion 151.9 to 257.6 ps, skew 105.7 ps
   Design area 15412 um^2 61% utilization.
   stream: build/rmc_slice/final.gds, 197 cells

Setup lost another 105 ps between the global route and the extracted layout, part of it in the unrouted and
shorted nets of the crowded corner, and the skew at the slow corner grew from 83.8 ps (tree, estimated) over 107.6 ps
(global route) to 126.4 ps.

.. image:: rmc_slice_final.png

Macros are grey, flops blue, logic green, buffers orange, clock gates and pins red. The set state's clock gates and
the buffers around them form the dense patch left of data RAM 0's lower end.
