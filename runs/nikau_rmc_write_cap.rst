Run C: the list fetch's write completions and staging slots, and port registers on the register mean
=====================================================================================================

Run C is the top of commit d742cc8, laid out once from synthesis to GDS on the signed-off slice's final views, at 6
threads up to the global route and 8 after it. Its RTL differs from run B's (nikau_rmc_path_mends.rst) in the list
fetch alone, and its flow in one step of the tree stage.

Causes and changes
------------------

- Write places (commit 67585fd). The list fetch gave each write a place under its cap of 15 when the write was
  issued, and freed the places in write order only when the oldest write's ``MRSP_DONE`` reached its slice. That
  transfer waited while the slice streamed segment data or took no response, and a slice whose segment buffer holds a
  segment takes none until its write-back is accepted, which needs a place. With host memory answering writes 145
  cycles or more after their last beat, three slices with eight misses each stopped for good (``+test=late_writes``:
  18 of 48 headers answered on commit 1becca2). A write now holds its place from its address to its write response,
  and its completion is then owed to its own slice, one bit a tracker, and sent whenever that slice's response link
  is free.
- Staging slots (commit 67585fd). Above 16 trackers the list fetch staged 16 segments a slice but let a slice have
  ``MISS_TRACKERS`` reads outstanding, and lowered ``m_axi_rready`` until a slot was free. A slot is freed by a take
  that needs the slice's write-back accepted, so an interconnect that holds 32 transactions of this master, reads and
  writes together, stopped the engine (``+test=shared_limit`` at 24 trackers: 25 and 26 of 56 headers answered in
  two of four rounds on commit 1becca2). Every read now has a slot of its own: 32 a slice above 16 trackers, in a
  second bank of each staging RAM, so ``m_axi_rready`` stays high outside a core reset. The design at 8 trackers keeps
  its two staging RAMs.
- Port registers on the register mean (commit 5289074). On run B the tree clocked the AXI4 handshake registers 106 ps
  before the register mean from which the ``rst_n`` budget counts (setup -129.0 ps at sign-off) and the staging
  collar's input registers 83 ps after it (port register skew 83.4 ps against 50 ps). The tree stage now traces the
  registers on every port's paths, the reset, test and AXI4-Lite ports aside, and brings each group more than 20 ps
  off the mean back to it: a buffer of its own on the tree net whose measured arrival fits, or delay cells for an early
  group behind a clock gate. On run C it found 1,047 port registers in 22 groups off the mean and left them within
  -18.6 to +34.9 ps of it at the tree stage (report ``cts_port_registers.txt``: 6 group buffers, 33 delay cells).
  Tried first on run B's placement, the same step left late groups on the east edge at up to +99.9 ps, since the tree
  nets within its reach there were late themselves; on run C's tree they were not.

Run
---

==========================  ==========================================  ==========================================
Stage                       Run B (commit c8330eb)                      Run C (commit d742cc8)
==========================  ==========================================  ==========================================
Synthesis                   47,059 cells                                46,960 cells
Placement                   -74.3 ps                                    +0.3 ps
Tree stage, after setup     -143.3 ps, TNS -1,322 ps                    +0.1 ps, TNS 0
repair
Hold repair at the tree     8,128 buffers; -196.3 ps after it           8,980 buffers; -411.4 ps after it
stage                                                                   (TNS -61,179 ps), hold -89.3 ps
Clock at SS after hold      488.2 to 631.0 ps (skew 142.8 ps)           487.9 to 613.3 ps (skew 125.4 ps)
repair
Global route                -160.2 ps, TNS -27,509 ps                   -188.5 ps, TNS -24,702 ps
Detailed route              0 violations, 24 minutes                    0 violations, 25 minutes
After the ECO round         -128.0 ps, TNS -3,784 ps, hold -49.8 ps     -70.1 ps, TNS -891 ps, hold -83.8 ps
(final report)
Final cells, SLVT share     65,288, 9.3%                                66,821, 8.9%
Clock at SS, final          639.5 ps, skew 149.0 ps, both levels        638.3 ps, skew 143.3 ps, both levels
                            (``scripts/clock_tree.tcl``)                (``scripts/clock_tree.tcl``)
==========================  ==========================================  ==========================================

Placement and the tree stage are timed with the slow corner alone on placement parasitics. The figure after hold
repair, the global route's and the final report's load the slow and fast corners together, which gives ``lite_clk``
the other corner's latency up to the divider's gate (nikau_rmc_top_timing.rst): the final report's own worst setup
path at the slow corner alone is +6.8 ps (the list fetch's beat select into ``mrsp_data``), and its hold paths at the
fast corner are within -1.9 ps, against its summary's -70.1 and -83.8 ps.

At the global route the worst paths were ``scan_in[16]`` into the scan input of ``dma_data[18]`` (-188.5 ps), whose
chain begins at the west column about 600 um from its pin on the south edge, the AXI4-Lite address registers into the
OVF_BASE registers through hold buffers, and the list fetch's beat select into ``mrsp_data``. The global route missed
the stage's 30 ps gate and was taken as passed by hand, as for runs A and B, so that the ECO round could be judged.

.. image:: nikau_rmc_place_c.png
   :alt: run C after placement

.. image:: nikau_rmc_final_c.png
   :alt: run C, final

Sign-off
--------

A whole ``signoff run`` of run C (runs/signoff.rst) ended ``SIGNOFF FAIL nikau_rmc (not signed off): 25 passed;
failed: levels; open: slack, clocks, electrical``. ``levels`` failed only on its stale pending row. Against run B:

==========================  ==========================================  ==========================================
Check                       Run B                                       Run C
==========================  ==========================================  ==========================================
Setup, SS                   -129.0 ps, 153 endpoints                    met (+6.8 ps)
Hold, FF, func              -48.8 ps, 109 endpoints                     -2.0 ps, 10 endpoints
Hold, shift, FF             -48.7 ps, 127 endpoints                     -31.8 ps, 23 endpoints
Slew over 320 ps, SS        5 pins                                      17 pins
Port register skew, SS      83.4 ps, 180 of 1,092 registers             74.4 ps, 32 of 1,092 registers
Clock pin slew, TT          102.4 ps on 1 pin                           passes
==========================  ==========================================  ==========================================

The port register step leaves out the ``scan_in`` and ``scan_out`` ports, whose registers sign-off counts; the
latest of the 32 is ``slice_scan_in[14]``. The remaining hold misses (``m_axi_rdata`` into the staging collar at FF,
``s_axil_rready`` into ``s_axil_rvalid`` in shift) and the 17 slow nets lie on the routed database and are the work of a
scripted ECO stage on it, which has not been written.

Not done
--------

- The chains are stitched by location before the tree, and chain 16 begins 600 um from its ``scan_in`` pin; nothing
  in the flow brings a chain's first flop to its pin.
- The figure after the tree stage's hold repair (-411.4 ps) was read only with both corners loaded, so how much setup
  the 8,980 hold buffers cost at the slow corner alone is not known.
