Clock gate enables and a balanced tree at the top
=================================================

The top's tree stage missed setup, hold and its clock targets on every build, and the record before this one
(nikau_rmc_top_timing.rst) traced most of it to the tree: registers behind clock gates came about 107 ps after the
ungated ones, the gates whose enables missed setup got delay cells that made them later still, and hold repair put
in over 8,000 buffers. The runs below were made on the signed-off slice's final views, from the floorplan or the
placement through the tree stage and the global route, at 4 to 6 threads a run. Setup is the slow corner alone as
the flow's global route reports it, and the functional mode unless the text says otherwise. Clock figures are the top's registers at the slow corner in the tree stage's
summary, after hold repair, unless the table says otherwise.

Causes
------

On the top of commit a651ac1, 48 of the 51 gates that the tree stage delayed were the dispatch queues' entry gates.
Their enables were the ingress's push decisions, which cross the slice select, the order check and the room
multiplexer, and missed the gates' setup by 60 to 126 ps. The rest were the result merge's queue, header and DMA gates
(enables from the merge's grant and from ``dma_ready``), the list fetch's write data gates (from the arbitration) and
the ingress's held-entry gate.

With the tree builder's latency balancing, on the dispatch mend below, the registers of the tree (16,386 clock pins,
before any gate delay) came within 517.4 to 616.7 ps, a skew of 99.3 ps, against 384.5 to 583.8 ps (199.2 ps) without
it. A balanced tree clocks every gate well before its registers, so each late enable then missed by more: the list
fetch's low gate by 270.1 ps, with 703 endpoints failing and 35 gates delayed by 68 cells. The same balanced flow on
the 14-entry queues missed by 554.4 ps at that gate.

Hold repair at the tree stage found 10,338 endpoints short without balancing. On the fast corner alone, before the
repair, 3,634 data pins (worst -90.0 ps) and 1,937 scan inputs (worst -115.9 ps) missed, between early ungated and
late gated registers. The repair's 6,834 buffers took the setup total from -677 ps to -45,903 ps.

Changes
-------

- Dispatch queues (commit 5efc104): the entry gates open from a registered window, in every cycle in which the tail
  entry or the one after it is free after the last edge. The ingress pushes only into such room, so a push lands only
  in an open entry, and an entry clocked without a push is free.
- Dispatch queues of 14 entries (commit 98e25ab), for the throughput goal (bench_throughput.rst).
- The remaining late gates (merge of commit cd38d03): the result queues and the result merge's header entries take
  the same kind of window, the ingress's held-entry data is clocked with the link's ready, and the DMA and AXI4 write
  data registers take data enables in place of their gates. No gate of the top takes its enable from a handshake input
  or an arbiter's grant any more (121 gates, 47,276 cells). The RTL checks every window in simulation (commit c4ff165).
- Latency balancing in the tree builder (flow/nikau_rmc.mk).

Runs
----

========================================  ===========  ==========================  ==============  ===========  ==================
Run                                       Placement    Tree stage, after its       Clock at SS     Hold repair  Global route
                                                       repair (after hold)
========================================  ===========  ==========================  ==============  ===========  ==================
dispatch window, flow without balancing   -86.1        -131.4 (-135.2,             383.7 to 628.0  6,834        -242.9, TNS
(44,668 cells)                                         TNS -45,903)                                buffers      -113,745
and gates fed from earlier tree nets      as above     -136.2 (-146.0,             383.7 to 649.3  7,449        -242.9, TNS
                                                       TNS -175,249)                                            -303,889
and a slew margin of 30% at placement     -101.9       -148.9 (-156.3,             383.9 to 705.6  8,277        -202.8, TNS
                                                       TNS -140,256)                                            -268,956
dispatch window, balanced                 as first     -270.1 before repair; the   517.4 to 616.7  not run      not run
                                                       repair stopped              before delays
14-entry queues and window, balanced      -122.2       -329.2 (-291.6,             412.9 to 558.8  9,515        -279.4, TNS
(46,538 cells)                                         TNS -204,339)                               buffers,     -404,221
                                                                                                   hold +0.9
all gates mended, balanced                -113.2       -124.9 (-225.6,             385.6 to 528.3  8,168        -268.2, TNS
(47,276 cells)                                         TNS -60,060)                                buffers,     -95,892
                                                                                                   hold +2.5
the same placement, without balancing     as above     -211.9 (-210.2,             384.1 to 580.2  8,092        -276.4, TNS
                                                       TNS -55,749)                                buffers,     -102,150
                                                                                                   hold +0.5
========================================  ===========  ==========================  ==============  ===========  ==================

On the mended RTL no gate was delayed without balancing, and two were with it (the list fetch's response gates, by
81.4 and 50.5 ps, whose enables come from the beat registers and the sampled ``mrsp_ready``). Balancing is kept: on
the same placement the tree stage read -124.9 ps against -211.9 ps before hold repair, the registers came within
388.5 to 529.7 ps against 384.7 to 579.5 ps before the gates' delays, and the global route read -268.2 ps against
-276.4 ps. After the tree, 17,248 of the top's 17,641 clock pins lie within 50 ps of the mean at SS (352 early, 41
late).

Both mended runs meet hold after the tree stage's repair, with 8,092 to 8,168 buffers. The figures in parentheses
are the tree stage's summary, which is timed in the flow mode, with ``scan_en`` free, and so reads setup worse than
the functional mode: the same repair run in the functional mode on the balanced run's tree put in 8,163 buffers and
left -149.4 ps in its summary in that mode (TNS -27,154 ps, hold +2.5 ps, both corners loaded) and -120.0 ps in its report of the slow corner, and its global route read the same -268.2 ps. Before the
repair, at the fast corner alone, 3,632 of the misses are scan inputs and 736 data pins, and the counts are the same
in the functional mode, since the scan flops' hold checks at SI do not depend on SE. The chains are stitched by
location before the tree, so neighbours in a chain can be clocked far apart. ``rst_n`` into the
handshake registers, -242.9 ps without balancing on the first run, reads -22.2 ps on the balanced one, since the port
registers now sit at the mean. The worst paths left in the functional mode are the list fetch's arbitration from ``m_axi_awvalid`` through the grant
into the AXI4 write data registers' data enables and data (-268.2 ps at the global route), ``rst_n`` into the
handshake registers, and the dispatch windows from the header and posting pin registers (about -100 ps at
placement). The flow mode adds the staging RAM's slot select ``beat_slot_read`` into ``mrsp_data`` through buffers
that drive 115, 37 and 84 loads at 145 to 163 ps of slew (-225.6 ps in the tree stage's summary), a path that the
functional mode's reports do not show. In the picture of the balanced run's placement (nikau_rmc_place_gates.png) the list fetch's logic lies
in two groups, at the east end of the spine by the request queues and along the east edge by the AXI4 pins, about
250 um apart, and the arbitration and its 128-bit data multiplexer cross that distance within the cycle.

A step that fed late gates from earlier tree nets through a buffer beside each gate (57 gates) did not converge: the tree's levels
stand about 70 ps apart, and in its fourth round 41 of 45 gates moved again. It is not kept.

Not run
-------

Detailed routing, the ECO and sign-off were not run on any of these layouts, since none was near setup at its global
route. The power of the registers that are now clocked in every free cycle, and of the data enables, was not
measured.
