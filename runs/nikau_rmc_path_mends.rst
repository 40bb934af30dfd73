Path mends at the top: write data stage, overflow base, scan outputs and slice select
=====================================================================================

The record before this one (nikau_rmc_gate_enables.rst) left the top of commit cd38d03 at -268.2 ps at its global
route, led by the list fetch's arbitration into the AXI4 write data registers. The runs below were made on the
signed-off slice's final views, from synthesis through the global route at 6 to 8 threads a run, and then through
detailed routing and the ECO where the table says so. Setup is the slow corner in the functional mode unless the text
says otherwise. The global route stage of the top repairs nothing (``ROUTE_REPAIR=0`` in flow/nikau_rmc.mk): its
figures are those of the tree stage's netlist on global-route parasitics, and the repair comes in the ECO after
detailed routing. Both runs below missed the stage's 30 ps gate before detailed routing, and were routed past it by
hand (the global-route database taken as passed), so that the ECO could be judged on them.

Causes and changes
------------------

- List fetch write data (commit 5a98c81). At the global route of commit cd38d03, ``m_axi_awvalid`` at the east edge
  reached the arbitration in the east column's middle over 117 ps of wire, and the grant's data select and enables
  went back to the AXI4 write data registers at the pins over another 100 to 109 ps (-268.2 ps, 256 endpoints). The
  write data registers now load from the request stage, a cycle after the grant: the grant's select ends in 132
  stage registers beside the request queues, and the pin registers take two clock gates whose enables come from the
  stage registers. ``m_axi_wvalid`` rises in the same cycle as the beat's data, as before.
- Overflow base (commit 5a98c81). ``base_high_next`` took a 48-bit increment of the register block's ``base`` through
  the spine (-97.2 ps on placement parasitics). OVF_BASE changes only while the engine is disabled and idle, and each
  write is followed by a clear of 256 cycles, so the list fetch takes it into a register of its own and forms the carry
  over two more cycles. An RTL check holds every request's address to a base that both registers have taken; it fails
  on a copy of the RTL whose middle carry stage leaves out the increment (the registers run, seed 12).
- Scan outputs (commit 74f374b). The slices' ``scan_out`` pins drove ``scan_out[15:0]`` without a register, over the
  channel to the south edge (-75.8 ps at placement of commit 5a98c81, -77.1 ps at sign-off on the trial top). The top
  now registers them beside the pins; flow/scan_heads.py makes each register the last element of its slice's chain, as
  it makes the ``slice_scan_in`` registers the first.
- Slice select (commit c8330eb). The ingress computed each link's slice select from its pin register, so the key's fold
  began every path into the dispatch windows and the entry gates' enables (up to -125.0 ps on placement parasitics at
  the global route of commit 5a98c81, 4,284 endpoints). The select is now computed on the way into the pin register and
  registered beside it.
- Hold repair at the tree stage (commit c52dcfe) leaves paths within 100 ps of setup alone. On the tree of commit
  5a98c81 it had put a 127 ps delay cell on ``u_ingress.posting_pin_data[64]``, shared by a short path and the dispatch
  window logic. Rerun on the same tree stage (run A2), the setting changed the global route from -246.4 to -212.0 ps
  and left hold at -49.6 ps for the ECO, against -13.9 ps: a small gain, since most of the tree stage's loss is not
  the hold repair's.

Runs
----

=========  ============  =========  ===============  ==============  ===========  ===============  ================
Run        RTL           Placement  Tree stage,      Clock at SS     Hold repair  Global route     After detailed
                                    after setup      after hold                                    route and ECO
                                    repair
=========  ============  =========  ===============  ==============  ===========  ===============  ================
A          5a98c81,      -75.8      -44.9, TNS       487.6 to 637.5  8,354        -246.4, TNS      -162.8, TNS
           46,950 cells             -3,766           (skew 149.9)    buffers      -356,560         -1,859; hold
                                                                                                   -46.5
A2         as A          as A       as A             as A            8,140        -212.0, TNS      not run
                                                                                  -351,796
B          c8330eb,      -74.3      -143.3, TNS      488.2 to 631.0  8,128        -160.2, TNS      -128.0, TNS
           47,059 cells             -1,322           (skew 142.8)    buffers      -27,509          -3,784; hold
                                                                                                   -49.8
=========  ============  =========  ===============  ==============  ===========  ===============  ================

Placement and the tree stage are timed on placement parasitics with the slow corner alone; the global route on its own
parasitics with both corners loaded. The clock columns are the tree stage's summary after hold repair. Placement's
worst path in B is ``m_axi_bready`` into ``m_axi_rready``: with at most 16 trackers both registers are high outside a
core reset, synthesis makes them one, and the pins stood in different groups; commit e1c0efe puts ``m_axi_rready``
beside ``m_axi_bready``, after run B was placed.

At the global route of B the worst paths are the list fetch's beat select (``beat_slot_read`` into ``mrsp_data``,
-160.2 ps: a select with a fanout of 256 and a wire of 189 ps to the spine stage of a west slice, which the ECO's
slew repair buffers), ``rst_n`` into the AXI4 and AXI4-Lite handshake registers (-85 to -103 ps; the pin stands on the
west edge as the architecture places it, about 700 um from the AXI4 registers on the east edge), and ``dma_ready``
into the DMA output registers' data enable.

The register tree's root net came one level deeper than on commit cd38d03 (path depth 6 to 7 against 5 to 6), and
the register mean rose from 455.2 ps to 539.0 and 544.0 ps; the latest registers are the east staging collars'
``observe_next`` (about 630 ps), which take ``m_axi_rdata`` and are therefore port registers.

Detailed routing and the ECO
----------------------------

Both runs went on with the committed stages after the global route (detailed route, one ECO round with the hold
sessions of flow/eco_rounds.mk, the threshold step, fill, final reports and the stream), at 6 threads for A and 8 for
B. Detailed routing ended with no violations in both, in 32 and 24 minutes; the ECO's own route in about 25 minutes.
The last column is the final stage's report: both corners, the functional mode, extracted wires.

On B, the ECO changed or added 1,474 cells. Its slew repair buffered the long wires that led the global route, so the
list fetch's beat select, the scan outputs and the link paths no longer miss. What is left at the final report:

- ``rst_n`` into the AXI4 handshake registers on the east edge, -128.0 ps at ``m_axi_awvalid`` (then ``m_axi_arvalid``
  -95.5 ps and ``m_axi_wvalid`` -84.3 ps). The wire from the west pin takes about 580 ps, and the register is clocked
  at 445.5 ps, 106 ps before the mean of 551.5 ps from which the port budget counts; at the mean it would miss by
  about 22 ps. The same registers break the clocks check's 50 ps band.
- ``dma_ready`` into the DMA output registers' data enable, -39.9 to -45.3 ps over 128 registers: the ready is used in
  the cycle it arrives.
- ``rst_n`` into the AXI4-Lite handshake registers, -2.3 to -14.6 ps.
- Hold -49.8 ps at the fast corner from ``m_axi_rdata`` into the east staging collar's ``observe_next`` registers
  (minimum input delay 0, registers clocked after the mean).

Pictures: nikau_rmc_place_b.png (placement of B), nikau_rmc_final_b.png (B after the ECO and fill).
