Nikau-RMC design plan
=====================

Nikau-RMC is the match engine of the NIC. Arriving message headers are matched against receives that the host has posted, and one result for each header leaves for the DMA engine in arrival order. Posted receives are held in a set-associative cache of four slices, backed by an overflow store in host memory that the engine reads and writes over an AXI4 master. The design is one top level, ``nikau_rmc``, with four instances of one hardened partition, ``rmc_slice``. It is built in ASAP7 at 1.0 GHz.

What is seen at the top ports and registers is specified in :doc:`interface`, and the notes for the NIC are in :doc:`integration`.

Operation
---------

A key is the 80-bit triple of context, source and tag. Every key maps by hash to one slice and one set, so every posting and every header on a key meets in one set of one slice, in the order in which they were accepted. Each set keeps an ordered list of at most eight postings. The oldest four are held in the four ways of the cache, and the others in the set's overflow segment in host memory.

A posting is placed in a free way when its set has one and the set's overflow is empty. Otherwise it is appended to the overflow segment. A posting on a set that already holds eight postings is refused and returned to the host as a record. An accepted posting produces no record.

A refused posting or an unexpected header diverts its set. Each set has a 6-bit count of the diverting records it has produced, and the set is diverted while its count is not zero. Every posting on a diverted set is refused, so a posting that the host holds is never overtaken by a later one in the cache. Headers on a diverted set still match the postings the set holds, which are older than anything the host holds. The host subtracts from a set's count through the RELEASE register once it has taken the records into its own lists. A slice stops taking operations from its input buffer while any of its sets has a count of 32 or more, and its dispatch queue then fills. The operations already inside the slice can add at most about 30 to a count, so a count never reaches 63 and never wraps.

A header looks up its set. A fingerprint hit is confirmed against the full key, and the oldest confirmed way wins. The way's live valid bit is cleared (the posting is consumed) and the result is a hit. When no way matches and the overflow is empty, the result is unexpected. When no way matches and the overflow holds postings, a miss tracker fetches the segment, matches its oldest posting on the key, moves the oldest remaining postings into free ways and writes the rest back compacted toward slot 0. The header then completes as an overflow hit or as unexpected.

A set's cached postings are always older than its overflow postings. A hit that frees a way while the overflow holds postings starts a refill tracker, so a set is either full in the cache or has an empty overflow, except while a tracker runs. While a tracker owns a set, a later operation on that set takes a tracker of its own, chained behind the first, when it needs the overflow (a miss while the overflow holds postings, or a posting that must spill) or when its fingerprint equals that of a pending tracker's key. A chained tracker starts when its predecessor has completed, after the predecessor's last write has had its response. A header that is confirmed in the cache on another key completes at once. A refill counts the free ways again when its segment arrives. When a header and a posting are accepted in the same cycle, the posting is ordered first.

The tag RAM has one port and no write mask. The live valid bit of each way is kept in per-set flops, so a consume writes no RAM, and the RAM's valid bits and ranks are rewritten at the next placement or refill of the set. A posting reads the tag word in stage A like a header, and its rewritten word waits in a write buffer of four entries, which holds at most one word for each set. A later write to a set whose word is waiting replaces that word. A buffered word is written in a cycle in which stage A reads nothing. The tag word and placed ways of stage C and the buffered word of the set are forwarded into the fingerprint compare of stage B, so operations on one set follow each other at full rate without a hold.

Header results leave in arrival order through a 128-entry reorder buffer. Refusal records are not ordered against header results. An AXI error response on any read or write is fatal. From then on no AXI request is issued, every header not yet matched completes with kind error, every posting not yet placed returns as a posting error record, and both input links stop accepting until the core reset.

Formats
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Bits
     - Fields
   * - Header (``rx_data``)
     - 128
     - tag [31:0], source [63:32], context [79:64], message id [103:80], length [127:104]
   * - Posting (``post_data``)
     - 128
     - key [79:0], posting sequence [95:80], buffer handle [127:96]
   * - Data RAM word
     - 128
     - the posting as received
   * - Tag RAM word
     - 128
     - way w in [27w+26:27w] with fingerprint (24 bits), valid (1) and rank (2), zero in [127:108]
   * - Overflow segment
     - 512
     - slots 0 to 3 of one posting each, oldest in slot 0, at OVF_BASE + (slice x 256 + set) x 64
   * - Completion record (``rsp_data``)
     - 64
     - kind [3:0], set [11:4], posting sequence [27:12], buffer handle [59:28], zero [63:60]
   * - Header RAM word
     - 64
     - context (16), message id (24) and length (24) of the header, written at acceptance
   * - Result (``dma_data``)
     - 128
     - as specified in :doc:`interface`

The set index is the XOR fold of the key's ten bytes, XORed once with the slice's 8-bit seed. It is the remote-set function of "UUC: Uniformly Utilised Last Level Cache of Modern Multicore Processors" (section 3.C, equation 2) without its home-set term, so the rule that inverts the low index bit on a collision with the home set does not apply. The slice select (2 bits) and the fingerprint (24 bits) are other GF(2)-linear functions of the key, given in :doc:`interface`. The 34 bits have rank 34 over the 80 key bits, so the keys of one slice reach all 256 sets and all fingerprints. A slice select that is a fold of the same bytes would reach only 64 sets in each slice, and a test shows that this does not happen.

Units
-----

.. list-table:: Top (``nikau_rmc``, about 16,000 cells)
   :header-rows: 1

   * - Unit
     - Function
   * - Ingress
     - registers both links, computes the slice select, allocates a reorder-buffer entry for each header and orders a same-cycle posting first
   * - Reorder buffer
     - 128 entries in two 128x64 RAMs. The header RAM is written at acceptance, the completion RAM when the slice's completion record arrives. Retirement reads both at the head, one entry a cycle
   * - Dispatch
     - one fourteen-entry queue for each slice (bypassed when empty) with eight credits for the slice's input buffer, and a spine stage in front of each slice
   * - Result merge
     - takes one slice response a cycle (round robin, with backpressure) and alternates header results and posting records on the DMA link when both wait
   * - List fetch unit
     - takes slice memory requests, issues the AXI4 bursts, stages segments in two 64x256 RAMs (four above 16 trackers), streams them to the slice and reports write completion
   * - BIST controller
     - March C- with solid and checkerboard backgrounds on all 24 RAMs at once, broadcast to the collars, one fail bit for each RAM
   * - Registers
     - AXI4-Lite channel logic on ``lite_clk``. The registers themselves are in the core domain
   * - Clock divider
     - toggle flop and clock gate that give ``lite_clk`` and ``lite_phase``

.. list-table:: Slice (``rmc_slice``, planned at 24,000 cells)
   :header-rows: 1

   * - Unit
     - Function
   * - Input
     - input register and eight-entry input buffer of the request port, input register and skid buffer of the memory response port, set index
   * - Tag pipeline
     - stage A takes an operation, reads the tag RAM and selects the set's per-set state. Stage B makes four fingerprint compares with forwarding and drives the data RAM enables, reading the candidate ways of a header or writing a posting into a free way
   * - Data pipeline
     - stage C makes four 80-bit compares, selects the oldest match by rank and decides the operation
   * - Write-back
     - tag write buffer of four entries (at most one a set), tag and data writes of placement and refill
   * - Set state
     - for each of 256 sets four live valid bits, a 3-bit overflow count and a 6-bit diversion count, in registers behind one clock gate for each group of 16 sets, with a data enable for each set
   * - Miss trackers
     - ``MISS_TRACKERS`` trackers (8 to 24, default 8, set in ``rmc_slice_pkg``) that fetch and write back segments and park chained operations
   * - Output
     - completion and memory request ports, status flops
   * - Collars
     - five RAM wrappers with BIST collars

Hit pipeline
------------

Edge 0 is the rising edge of ``clk`` at which ``rx_valid`` and ``rx_ready`` are both sampled high.

.. list-table::
   :header-rows: 1

   * - Edge
     - Where
     - Work
   * - 0
     - top, west
     - header registered at the pin
   * - 1
     - top, west
     - slice select, reorder-buffer allocation and header RAM write, dispatch queue (bypassed when empty)
   * - 2
     - top, spine
     - spine stage drives ``req_*``
   * - 3
     - slice
     - input register. Stage A (input buffer bypassed when empty) takes the header and drives the set index to the tag RAM address
   * - 4
     - slice
     - tag RAM read and per-set state registered. Stage B compares the fingerprints and chooses the ways, which drive the data RAM enables and addresses in the same cycle
   * - 5
     - slice
     - data RAM read. Stage C makes the 80-bit key compare and the oldest-match select
   * - 6
     - slice
     - response register, live valid bit cleared in the per-set state
   * - 7
     - top, spine
     - response stage
   * - 8
     - top, west
     - completion RAM write, or bypass when the entry is at the head
   * - 9 to 10
     - top, west
     - retirement read and ``dma_data`` register

A hit is transferred on the DMA link at edge 11 at the latest, one edge inside the limit of 12. The collars are multiplexers and taps on the RAM pins and add no register. The testbench measures 11 cycles on an idle engine (``+test=latency``, RTL in Verilator).

Slice pipeline
--------------

Stage A takes one operation a cycle, in the order release, tracker injection (replay or completion), new operation from the input buffer. It reads the tag word of the operation's set and selects the set's per-set state (live valid bits, overflow count, diversion count). The write of stage C in the previous cycle is still on its way into the per-set flops, so it is forwarded into the selection, and the write of stage C in the current cycle is forwarded into the register of stage B. Stage B compares the fingerprints against the newest tag word of the set, which is the word that stage C writes in the same cycle, else the set's word in the write buffer, else the RAM word. The ways that stage C places in the same cycle count as live. A header reads the data RAMs of its candidate ways. A posting writes its data into the first free way. The data of a free way is never read, so this write is safe when stage C then refuses, spills or chains the posting. Stage C takes every decision from its registered per-set state, places a posting into the way that stage B wrote, and pushes the rewritten tag word into the write buffer.

A completion of a tracker writes its moved postings into the data RAMs in stage C, and so does a posting that found every way of its set live in stage B (a header ahead of it freed one). Stage B stays empty behind either, which costs one cycle. Stage A takes nothing during a clear or a BIST run. A release reads no tag word and is taken in any other cycle in which one waits. A replay or a completion is taken only while the tag write buffer has a free entry and the response queue has room, and not in the empty slot behind a completion or a full-set posting. A new operation from the input buffer waits for the same and, in addition, while the trackers have no room or the slice holds (a diversion count at 32). Releases, replays and completions therefore go on while new operations wait, so a tracker with others parked behind it can always complete. The hold stops the slice taking operations from its input buffer, and credits then stop the dispatch queue.

The trackers have room for a new operation while more trackers are free than there are new operations in stages A to C, because each of these may still take one. Above 16 trackers they also need the parked trackers (those that wait behind an earlier operation of their set) and the new operations in stages A to C, each counted as parked, to number at most 15 with the new operation. A replay never parks again. The room flag is registered from the trackers' state one cycle ahead, and a tracker freed at that edge counts only from the next cycle. The operations of one set are served one host memory access at a time, so a longer chain would only delay the operations behind it, and the trackers beyond 16 are left for fetches on other sets.

Throughput
----------

A header and a posting each take one stage A slot, and a posting's tag write takes one more tag RAM cycle in a cycle without a read. At one header and one posting a cycle, spread evenly over four slices, each slice's stage A is loaded to 0.5 and its tag port to 0.75. Same-set sequences need no hold because of the forwarding. The workload run holds ``rx_valid`` and ``dma_ready`` high for 10,000 cycles with one posting a cycle and reports the headers accepted per 1,000 cycles, which must be 1,000.

.. list-table:: Workload run (``+test=workload``, RTL in Verilator, dispatch queues of 14 entries)
   :header-rows: 1

   * - Windows
     - Headers per 1,000 cycles, worst window
   * - workload, seeds 1 to 5
     - 1,000
   * - bursts with uniform keys, seeds 6 to 45 (the run that sign-off reads)
     - 1,000
   * - bursts with uniform keys, seeds 101 to 140
     - 995.8 (seed 136), a miss of the target

A burst of operations for one slice can still fill its dispatch queue. Only the link whose next operation is for that slice then stops, and it resumes as soon as the queue has room. The queues have 14 entries, the smallest even depth (two writes of a cycle take entries of opposite parity) with which each window of the workload run's first nine accepts a header in every cycle. Uniform keys do not keep to that: the bursts with the seeds 101 to 140 fall short at every depth tried, with a worst window of 999.0 at 16 entries, 998.5 at 18, 999.0 at 20 and 999.5 at 24, so a deeper queue alone does not meet the target, and the target is missed for some uniform key sequences. Before the present slice pipeline and flow control the run gave 920.

Memories and collars
--------------------

.. list-table::
   :header-rows: 1

   * - RAM
     - Macro
     - Wrapper
     - Size (um)
     - Count
     - Where
   * - Tag
     - ``fakeram_256x128``
     - ``rmc_sram_256x128``
     - 16.72 x 84.00
     - 1 a slice
     - slice
   * - Data
     - ``fakeram_256x128``
     - ``rmc_sram_256x128``
     - 16.72 x 84.00
     - 4 a slice
     - slice
   * - Header, completion
     - ``fakeregfile_128x64``, both clocks on ``clk``
     - ``rmc_rf_128x64``
     - 8.36 x 33.60
     - 2
     - top, west
   * - Segment staging
     - ``fakeram7_64x256``
     - ``rmc_sram_64x256``
     - 33.25 x 46.80
     - 2 (4 above 16 trackers)
     - top, east

Every macro has its pins on one side edge on M4. Read data appears in the cycle after a read, and a write returns the old word. With the enable low the read data is undefined, so it is used only in the cycle after a read. Simulation uses the project's own models of the three macros.

Each RAM sits inside a collar. The collar contains the BIST input multiplexers, which take the macro pins while ``bist_run`` is high, the read comparator with its sticky fail flop (cleared by the BIST_CLEAR operation), and a row of observation flops. The observation flops capture the write data XORed with the address and the enables, so the logic that drives the RAM is observed in scan. In scan mode (``scan_mode`` high) the collar drives the RAM's read data from these observation flops instead of the macro. The logic fed by the RAM is then controlled from the scan chains and testable in scan. In functional and BIST modes ``scan_mode`` is low and the bypass is inactive.

The RAMs have typical-only Liberty, so their timing is derated by 10% at every corner. Clock-to-output is 0.218 ns (0.24 ns derated), and setup and hold are 0.050 ns (0.055 ns derated). Figures that rest on these models are estimates.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
   * - ``clk``
     - port ``clk``
     - 1.0 ns in func and bist, 10.0 ns in shift
   * - ``lite_clk``
     - generated at the output of the divider's clock gate, edges 1, 2 and 5 of ``clk``
     - 2.0 ns in func and bist, a high pulse of 0.5 ns

The divider is a toggle flop that drives the enable of an ``rmc_clock_gate``. The toggle flop is set to 1 at every edge that samples ``rst_n`` low, so the gate opens at every edge of a core reset after the first, and the lite flops take the reset at the first edge when the phase was already high and at the second otherwise. The enable is the toggle flop alone, because ``rst_n`` from its pin, with its input delay of 0.40 ns, misses the gate's enable setup, which comes early since the gate is clocked about 130 ps ahead of the lite flops. In shift the gate's test enable, ``scan_en``, holds it open. ``lite_phase`` is the toggle flop. It is high in the ``clk`` cycle that ends with a rising edge of ``lite_clk``. The two clocks are synchronous and every path between them is timed.

``rst_n`` is synchronous and active low for the whole design, including the AXI4-Lite channel logic. ``s_axil_aresetn`` is synchronous to ``lite_clk`` and resets the AXI4-Lite channel logic only. Every flop has a synchronous reset or none (datapath), because the ASAP7 scan flops have no asynchronous reset. There is no asynchronous domain. The behaviour of each reset is specified in :doc:`interface`.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks and paths
   * - func
     - 0
     - 0
     - ``clk`` at 1.0 ns, ``lite_clk`` at 2.0 ns
   * - bist
     - 0
     - 0
     - as func, with the collars' BIST multiplexers selected by a BIST run
   * - shift
     - 1
     - 1
     - ``clk`` at 10 ns, every clock gate open, ``lite_clk`` equal to ``clk``

Slice ports
-----------

Every slice port is on the edge that faces the spine. Every input is captured by a flop in the slice before any logic, and every output comes straight from a flop. The spine side is registered in the same way.

A transfer is every cycle in which valid is high at the receiver's input register, and the receiver takes every one. The sender raises valid only while the ready that it sampled through its own input flop is high. A ready decided at one edge governs the sender's valid two edges later, and that transfer is pushed into the receiver's buffer two edges after that, so up to four transfers arrive after ready falls. The receiving buffers are bypassed when empty and add no latency.

.. list-table:: Flow control across the slice edge
   :header-rows: 1

   * - Port
     - Receiver
     - Rule
   * - ``req``
     - slice input buffer, 8 entries
     - credits. ``req_ready`` is high for one cycle for each operation that the slice takes from its input buffer. The top's dispatch queue starts with eight credits and sends only while it holds one
   * - ``rsp``
     - top response queue, 8 entries
     - ready while at most 4 are held
   * - ``mreq``
     - top request queue, 3 entries
     - ready only while the queue is empty and never in four consecutive cycles
   * - ``mrsp``
     - slice skid buffer, 4 entries
     - ready only while the buffer is empty

The top's dispatch queues have 14 entries and can fill completely. Each link of the ingress has its pin register and one held entry. The slice select is computed from the link's data on its way into the pin register and registered beside it, so that the paths into the dispatch windows start from a register rather than from the fold. An operation enters its slice's dispatch queue when the queue has room for it after the last edge and no older operation for the same slice waits on the other link, so the operations of one slice enter in arrival order, a posting ahead of a header of the same cycle. An operation that cannot enter waits in the held entry, and its link's ready is low from the next edge. Ready is high only while the link holds no operation after the edge, because one more transfer can arrive after it falls, and that transfer waits in the pin register. Operations for other slices go on meanwhile on the other link.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock and reset
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1, 1
     - operation handshake
   * - ``req_op``
     - in
     - 1
     - 0 header, 1 posting
   * - ``req_rob``
     - in
     - 7
     - reorder-buffer index of a header, 0 for a posting
   * - ``req_data``
     - in
     - 128
     - ``rx_data`` or ``post_data`` as received by the top
   * - ``rsp_valid``, ``rsp_ready``
     - out, in
     - 1, 1
     - completion handshake
   * - ``rsp_rob``
     - out
     - 7
     - the header's index, 0 for a posting record
   * - ``rsp_data``
     - out
     - 64
     - completion record, whose kind uses the DMA link's codes. A placed or spilled posting produces none
   * - ``mreq_valid``, ``mreq_ready``
     - out, in
     - 1, 1
     - memory request handshake
   * - ``mreq_op``
     - out
     - 2
     - 0 ``MREQ_READ``, 1 ``MREQ_SPILL``, 2 ``MREQ_WRITE_BACK``
   * - ``mreq_set``, ``mreq_tracker``
     - out
     - 8, 5
     - segment and tracker
   * - ``mreq_slot``, ``mreq_keep``
     - out
     - 2, 4
     - slot of a spill or write-back transfer, mask of the slots that hold postings
   * - ``mreq_data``
     - out
     - 128
     - posting of a spill, slot contents of a write-back
   * - ``mrsp_valid``, ``mrsp_ready``
     - in, out
     - 1, 1
     - memory response handshake
   * - ``mrsp_kind``
     - in
     - 2
     - 0 ``MRSP_DATA``, 1 ``MRSP_DONE``, 2 ``MRSP_ERROR``. ``MRSP_DONE`` and ``MRSP_ERROR`` carry ``mrsp_last`` 1 and ``mrsp_slot`` 0
   * - ``mrsp_tracker``, ``mrsp_slot``, ``mrsp_last``
     - in
     - 5, 2, 1
     - tracker, slot of a data beat, last beat
   * - ``mrsp_data``
     - in
     - 128
     - one slot of a segment
   * - ``bist_run``, ``bist_op``, ``bist_address``
     - in
     - 1, 2, 8
     - BIST broadcast (0 ``BIST_IDLE``, 1 ``BIST_WRITE``, 2 ``BIST_READ``, 3 ``BIST_CLEAR``)
   * - ``bist_background``, ``bist_compare``
     - in
     - 1, 1
     - 0 solid or 1 checkerboard, 1 for the inverted pattern
   * - ``bist_fail``
     - out
     - 5
     - bit 0 the tag RAM, bits 1 to 4 data RAMs 0 to 3
   * - ``cfg_seed``
     - in
     - 8
     - static between clears. The slice has no enable, because the top closes the links while ENABLE is 0
   * - ``cfg_clear``
     - in
     - 1
     - one-cycle pulse that starts the 256-cycle clear
   * - ``cfg_fatal``
     - in
     - 1
     - level. Every later operation completes as error without touching state or memory
   * - ``rel_valid``, ``rel_set``, ``rel_count``
     - in
     - 1, 8, 6
     - subtract from a set's diversion count with a floor of 0, ignored during a clear. A release takes effect before every operation that arrives on ``req`` at a later edge. An operation that arrives at the same edge or earlier may see either count
   * - ``stat_idle``, ``stat_clearing``
     - out
     - 1, 1
     - nothing inside the slice or buffered, clear running
   * - ``stat_hold``, ``stat_post_done``
     - out
     - 1, 1
     - some count at 32 or more, one pulse for each finished posting
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - scan. ``scan_out[22:16]`` is tied low in RTL and ``scan_out[15:0]`` registers the slices' scan outputs; the chains are stitched in layout

A read is one ``mreq`` transfer, answered by four ``MRSP_DATA`` transfers for slots 0 to 3 in order, the last on slot 3. The beats may have gaps but are never interleaved with another response of the same slice. A spill is one transfer, answered by one ``MRSP_DONE`` after the write response. A write-back is four transfers for slots 0 to 3 in order with the same ``keep``, answered by one ``MRSP_DONE`` after the write response. The top issues each slice's requests in order for each type and answers its reads in the same order. A slice never sends a request for a segment that has an earlier write outstanding.

The ``MRSP_DONE`` of a write is owed to its slice from the write response on, one bit for each tracker, and is sent as soon as that slice's response link is free, whatever the other slices do. When several are owed to one slice, the lowest tracker number goes first, so a slice's completions need not follow the order of its writes. After a fatal AXI error the top answers each outstanding and each later request of the slice with one ``MRSP_ERROR`` (last high) and issues no AXI request. A write issued after the error has no burst and is owed at once. A segment that is already streaming to the slice is sent in full first, and read data transferred after the error response reaches no slice.

The list fetch holds at most 15 writes outstanding. A write takes its place when its write address is presented and frees it at its write response, and a spill or write-back waits while all 15 places are taken. Because a place never waits for a slice to take a response, a slice that holds a segment for its write-back cannot stop the writes of the other slices.

Every segment read has a staging slot of its own, beat 0 of the segment in staging RAM 0 and beat 1 at the same address of RAM 1. With at most 16 trackers each slice has 16 slots, which fill the two 64x256 RAMs. Above 16 trackers each slice has 32 slots, and each staging RAM gets a second bank, which holds slices 2 and 3, so such a build has four staging RAMs. The list fetch keeps a read ring for each slice, with one entry for each slot, and the order of the reads across slices on AXI4 (64 reads, or 128 above 16 trackers). Read i of a slice is staged in slot i mod 16, or i mod 32 above 16 trackers. A slice has at most one read for each tracker, so its ring never fills, read data always finds a free slot, and ``m_axi_rready`` and ``m_axi_bready`` are high outside a core reset.

Slice port budgets
------------------

One set of budgets holds for all four instances. Both sides of every slice port are registered, and the top floorplan keeps every spine register within about 60 um of the slice pin it serves. The terms below are estimates from the kit's SS (0.63 V, 100 C) and FF library tables with 5% OCV, before extraction.

.. list-table:: Input path, spine register to slice input register
   :header-rows: 1

   * - Term
     - Side
     - ns
   * - spine register clock-to-output (``SDFHx1``, light load)
     - top
     - 0.10
   * - buffer and 60 um of M4 or M5 to the slice pin
     - top
     - 0.07
   * - clock arrival difference between the levels (20 ps mismatch and 10 ps OCV of the skew budget)
     - top
     - 0.03
   * - slice input buffer and input register setup
     - slice
     - 0.08
   * - setup uncertainty
     - slice
     - 0.03
   * - total, against the 1.0 ns period
     -
     - 0.31

.. list-table:: Output path, slice output register to spine register
   :header-rows: 1

   * - Term
     - Side
     - ns
   * - slice output register clock-to-output and pin buffer
     - slice
     - 0.14
   * - setup uncertainty
     - slice
     - 0.03
   * - 60 um of wire and a buffer to the spine register
     - top
     - 0.07
   * - spine register input buffer and setup
     - top
     - 0.08
   * - clock arrival difference between the levels
     - top
     - 0.03
   * - total, against the 1.0 ns period
     -
     - 0.35

The budget of 0.45 ns on each side covers the top's share of either path (0.20 ns in, 0.18 ns out) with at least 0.25 ns to spare, and leaves the slice 0.55 ns for a share of at most 0.17 ns. For hold, a spine register's data changes no earlier than about 0.05 ns after its clock at FF, which is 0.02 ns after the latest slice clock, so a minimum input delay of 0 ns is safe. The spine registers need data held for 0.03 ns after the slice's clock, given as a minimum output delay of -0.03 ns. Clock uncertainty is added by each level's own constraints.

.. list-table:: Slice port constraints (``clk``, every port except ``clk``)
   :header-rows: 1

   * - Mode
     - Period (ns)
     - Input max
     - Input min
     - Output max
     - Output min
   * - func, bist
     - 1.0
     - 0.45
     - 0.00
     - 0.45
     - -0.03
   * - shift
     - 10.0
     - 4.00
     - 0.00
     - 4.00
     - -0.03

The flat timing script measures the real cross-boundary paths on the assembled design. On the trial top of the mended RTL with the signed-off slice and the slices' RAM derate it gives setup -122.3 ps at SS (the slices' scan outputs) and hold -34.3 ps at SS, -31.7 ps at FF and -48.9 ps in shift (runs/rtl_mends_layout.rst). No top that passes sign-off has been measured.

Floorplan
---------

Slice
~~~~~

A slice holds five RAMs of 16.72 x 84.00 um, 5 x 1,404.5 = 7,022 um2, and about 24,000 cells at an average of 0.12 um2, 2,880 um2. At 54% utilization the core is 9,902 / 0.54 = 18,338 um2, and at 3:2 (width to height) it is 165.9 x 110.6 um, rounded to 166 x 111 um. A margin of 2.16 um (eight rows) on every side gives a slice outline of about 170 x 115 um (19,550 um2). These figures are corrected at the first synthesis.

The port edge is a long edge and faces the spine. The five RAMs stand upright (84 um high) in a row against the opposite edge of the core, which leaves a strip of about 26.6 um along the port edge for the input, trackers, set state and output logic. The data RAMs stand in facing pairs (MY and R0) with their pin edges across a channel that holds their two collars and key comparators. The tag RAM faces the back of data RAM 1 across a narrow channel for its pin escapes. A pair channel is 22 um wide, set by routing 2 x 266 M4 pins at a 0.288 um pitch into the collars, and the tag channel is 6 um, enough for the tag RAM's pin escapes and halos but not for logic. The rest of the core width goes to the two ends of the row, which open straight onto the port strip. Logic in one channel can reach another channel only over a RAM, on M5 and M6, since the RAMs' obstructions cover M1 to M4. When the channels were stretched to fill the row, about 3,000 um2 of logic that serves no RAM pin settled between the RAMs, and some 900 nets crossed data RAM 1, which overflowed the slice's first global route (runs/rmc_slice_floorplan2.rst).

.. list-table:: Slice RAM row, from west to east, at the synthesized core width of 195.2 um
   :header-rows: 1

   * - Item
     - Orientation
     - Width (um)
   * - west end
     -
     - 28.8
   * - data RAM 0
     - MY (pins east)
     - 16.72
   * - pair channel
     -
     - 22.0
   * - data RAM 1
     - R0 (pins west)
     - 16.72
   * - tag channel
     -
     - 6.0
   * - tag RAM
     - R0 (pins west)
     - 16.72
   * - gap (two halos)
     -
     - 4.0
   * - data RAM 2
     - MY (pins east)
     - 16.72
   * - pair channel
     -
     - 22.0
   * - data RAM 3
     - R0 (pins west)
     - 16.72
   * - east end
     -
     - 28.8
   * - total
     -
     - 195.2

The slice has 562 pins on its port edge, placed on M5 at an even pitch of 0.29 um in the order of the spine. The ``req`` and ``rsp`` pins come first from the west, then the configuration, release, status, BIST, reset and scan pins, and the ``mreq`` and ``mrsp`` pins take the east part. The clock pin is at the middle.

Top
~~~

The top holds four slice outlines (78,200 um2), RAMs of 2 x 8.36 x 33.60 + 2 x 33.25 x 46.80 = 3,674 um2 and about 16,000 cells at 0.12 um2 (1,920 um2), 83,794 um2 in all. At 52% utilization the core is 161,142 um2, and at 2:1 it is 567.7 x 283.9 um, rounded to 568 x 284 um.

The slices form a 2 x 2 array. North slices are placed R0 and south slices MX, so every port edge faces a horizontal spine across the middle. The east and west slices are separated by a plain channel of 12 um.

The spine's width follows from the wires that cross its middle. The ``req`` and ``rsp`` ports of the two east slices come from the west column (2 x 211 wires), and the ``mreq`` and ``mrsp`` ports of the two west slices come from the east column (2 x 291 wires). With the BIST broadcast to the top's RAMs and the status and control between the columns and the registers, about 1,050 wires cross the middle of the spine from east to west. M2 is left to the cells of the spine stages, so the crossing wires are counted on M4 (20.8 tracks an um) and M6 (15.6 tracks an um). At about 60% of these tracks the spine must be at least 1,050 / (0.6 x 36.5) = 48 um wide. The 2:1 outline leaves 284 - 2 x 115 = 54 um between the slice rows, and 50 um inside the 2 um halos of the slices, so the crossing wires take 58% of the spine's tracks. If the first global route overflows there, the spine is widened before anything else is tried.

.. list-table:: Top core, from north to south
   :header-rows: 1

   * - Item
     - Height (um)
   * - north slices
     - 115
   * - halo
     - 2
   * - spine
     - 50
   * - halo
     - 2
   * - south slices
     - 115
   * - total
     - 284

.. list-table:: Top core, from west to east
   :header-rows: 1

   * - Item
     - Width (um)
   * - west column
     - 108
   * - west slices
     - 170
   * - central channel
     - 12
   * - east slices
     - 170
   * - east column
     - 108
   * - total
     - 568

The two columns take what the slice array leaves, (568 - 2 x 170 - 12) / 2 = 108 um each, including the slices' halos. The top's die adds a margin of 2.16 um around the core. The west column holds the ingress, the reorder buffer with its two RAMs and the result merge next to the link pins, with the RAMs at the height of the spine. The east column holds the list fetch unit and the two staging RAMs next to the AXI4 pins. The dispatch queues and the spine and response stages lie in the spine, each stage within 60 um of its slice's pins. The registers, the BIST controller and the clock divider sit in the middle of the spine.

.. list-table:: Top pins
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - west
     - ``rx_*``, ``post_*``, ``dma_*``, ``rst_n``
     - 391 on 284 um, M4 and M6
   * - east
     - ``m_axi_*``
     - 714 on 284 um, M4 and M6
   * - north
     - ``s_axil_*``, ``lite_phase`` over the central channel, ``clk`` at the middle
     - 109 on 21.6 um, M5 and M7
   * - south
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out`` over the central channel
     - 48 on 9.4 um, M5 and M7

Every top port is registered next to its pin. The registers of ``scan_in[15:0]`` and ``scan_out[15:0]`` are the first and last elements of the slices' chains, their scan input on their data input's net, so each slice chain is two flops longer at the top. The north and south groups stand at a pitch of 0.2 um centred on the central channel, so that their buffers and registers sit in the channel's mouth. Centred on the die, 28 um east of the channel, they lay over ``u_slice1`` and ``u_slice3``, and the slices' scan outputs missed their 0.40 ns budget by up to 73.0 ps at the tree stage (runs/nikau_rmc_top_timing.rst). The AXI4-Lite wires cross the north slices on M7. On the west edge the receive, posting and DMA links follow each other from north to south, each bus in bit order, and ``rst_n`` sits between the receive and posting links, about 232 um from the south edge, nearest the AXI4-Lite handshake registers and the divider in the middle of the spine (runs/nikau_rmc_tree_stage.rst).

Layers
~~~~~~

Slice signals use M1 to M6, and the slice's grid is on M1, M2, M5 and M6, with its M6 straps as the supply pins. Top signals use M1 to M7, and M7 crosses the slices. The top's mesh is on M8 and M9, with M7 stubs down to the slice straps.

Clock plan
----------

The clock enters at the middle of the north edge, runs down the central channel to the middle of the spine and branches there as a balanced tree. One branch runs along the spine to the four slice clock pins at the middle of each port edge, and two run to the west and east columns. The top's tree is balanced against each slice's own insertion from its timing view. Clock buffers are LVT.

The insertion is estimated as the top's longest branch plus a slice's own tree. The longest top branch runs about 570 um from the root to a far corner of a column. In stages of about 100 um on M7, each about 40 ps for a strong LVT buffer at SS, it takes about 250 ps with its leaf level. A slice's tree runs from its pin about 200 um to the far corners of the RAM row, through the clock gates, in about 200 ps. The sum of 450 ps is below the cap of 590 ps and bounds the balanced figure from above, because the spine branches to the slice pins are shorter than the longest top branch.

Measured, the estimate does not hold (runs/nikau_rmc_clock_trials.rst, the top's third build at SS). The path from the north-edge pin to the tree's root in the middle takes about 190 ps with the tree's buffers, whether the builder's clock-net repair or a stem of the flow's own buffers carries it; the builder's H-tree over the whole die adds five levels of 46 to 50 ps; the registers behind clock gates come 107 ps after the ungated ones, since the builder hangs each gate as late as the registers beside it, and the delay cells in front of gates whose enables miss setup add up to 45 ps more. The top's registers reach 387.5 to 648.6 ps after the final stage, and a slice's own tree spans 261.5 to 351.6 ps behind its pin, so the flop spreads of the two levels alone are larger than the 100 ps budget. The tree builder now balances latency, which is possible because every gate of the top takes its enable from registers. At the tree stage of the top of commit cd38d03 the top's registers come within 385.6 to 528.3 ps at SS (skew 142.7 ps) and the slices' flops within 414.1 to 502.1 ps by their views (runs/nikau_rmc_gate_enables.rst), so the insertion is within its cap and the skew is not.

The registers on port paths must lie within 50 ps of the clock's mean at each corner (sign-off's clocks check). On the top's third build 416 of the 1,070 ``clk`` port registers were outside it at SS, on both sides (runs/nikau_rmc_eco.rst): the east staging collars' registers of ``m_axi_rdata`` on the ungated tree up to 160 ps early, and the registers behind six clock gates with deep sub-trees up to about 110 ps late (the DMA output registers, the AXI4 write data and address registers of the list fetch and the posting link's inputs). The ECO delays the early ones (commit 400fa35). The DMA output registers have since lost their gate and sit on the ungated tree with a data enable; the AXI4 write data registers lost theirs too and have them back, with enables from the list fetch's request stage registers. The address registers and the posting link's inputs still need their gates hung higher in the tree or shallower sub-trees, which the tree stage does not do yet. The AXI4-Lite registers, behind the divider's gate, come about 150 ps after the mean of ``clk``; in scan shift, where they run on ``clk`` and their inputs are budgeted against that mean with a minimum delay of 0, their input paths miss hold (109.4 ps at SS on the third build), and the same branch is the fix.

A balanced tree clocks each clock gate well ahead of the registers behind it, so a top gate takes its enable from a register or from a few gates behind registers, never from a handshake input or an arbiter's grant. Where a write is decided late, the entry that the next write can take is clocked from a window register in every cycle in which it is free, and a free entry clocked without a write holds nothing. Every valid, occupancy and pointer register sits on the ungated clock with its reset, and only data registers sit behind these gates. A write lands only in a free entry, because the ingress pushes only into room counted after the last edge (a pop in the same cycle adds none), a response queue's ready leaves room for every transfer in flight, and a header result comes only with the merge's credit of the cycle before. Simulation checks each of these in the RTL. Registers at the DMA pins are not free between writes, so they take a data enable instead of a gate. The AXI4 write data registers load from the list fetch's request stage a cycle after the grant, so their two gates take enables from the stage registers; the grant's arbitration and its data select end in the stage registers beside the request queues, and the stage to the pins has a cycle of its own.

.. list-table:: Clock gates of the top
   :header-rows: 1

   * - Gates
     - Registers
     - Enable
   * - ``u_ingress.u_rx_gate``, ``u_ingress.u_post_gate``
     - link pin data registers
     - ``rx_ready``, ``post_ready``
   * - ``u_ingress.u_header_held_gate``, ``u_ingress.u_posting_held_gate``
     - held entries' data and slice registers
     - ``rx_ready``, ``post_ready``, which are high only while the held entry is empty
   * - 14 in each ``u_dispatch``
     - dispatch queue entries
     - window register, those of the tail entry and the next that are free after the last edge
   * - ``u_dispatch.u_spine_gate``, one a queue
     - spine stage data registers
     - pop, from the count and credit registers
   * - 8 in each result merge response queue
     - response queue entries
     - window register, the free entry at the tail
   * - ``u_result_merge.g_record``, 4
     - posting record queue
     - push and tail, from the merged response registers
   * - ``u_result_merge.g_header``, 2
     - header result queue
     - window register, the free entry at the tail
   * - 3 in each list fetch request queue
     - request queue entries
     - input valid and tail registers
   * - ``u_list_fetch.u_read_address_gate``, ``u_list_fetch.u_write_address_gate``
     - ``m_axi_araddr``, ``m_axi_awaddr``, ``m_axi_awlen``
     - request stage registers and ``fatal``
   * - ``u_list_fetch.u_write_low_gate``, ``u_list_fetch.u_write_beat_gate``
     - ``m_axi_wdata`` low and high halves, ``m_axi_wstrb``, ``m_axi_wlast``
     - request stage registers
   * - ``u_list_fetch.g_response``, 4
     - ``mrsp_data``
     - beat registers and the sampled ``mrsp_ready``
   * - ``u_clock_divider.u_gate``
     - ``lite_clk`` registers
     - ``lite_phase``

The RAMs need 55 ps of hold (derated) at their inputs. Their clock pins may be clocked up to 25 ps early against their flops, and the rest is met with one delay cell on each RAM input, 3,448 inputs in all (20 x 138, 2 x 80 and 2 x 264). The paths into the RAMs are one register deep and can afford it in setup.

.. list-table:: Skew budget
   :header-rows: 1

   * - Term
     - ps
   * - early clock of the RAMs against their flops
     - 25
   * - flop spread within a level
     - 30
   * - spread between RAMs
     - 15
   * - mismatch between the levels
     - 20
   * - OCV on unshared branches
     - 10
   * - total, the limit
     - 100

The insertion and skew script measures both across the two levels on the routed designs: after the second pass's ECO, up to 647.6 ps with a skew of 243.5 ps (runs/signoff.rst).

Power grid and IR drop
----------------------

The limit of 3% static IR drop on each rail is shared as 2.0% for the top and 1.0% for a slice, because their drops add. Each RAM is assumed at 3 mW at full load, 15 mW a slice and 12 mW for the top's RAMs. The top is fed at points every 50 um along its M9 straps, which stand for the NIC's bumps. A slice's drop is measured from its M6 supply pins, and the top's from the feed points to the slice pins. The IR sum script adds the worst drops of the two levels: 2.232% on VDD and 2.036% on VSS for the signed-off slice with the trial top of the mended RTL (runs/signoff.rst), against 3%.

DFT
---

Every flop is a scan flop (``SDFHx1``, whose output inverts), and every clock gate has its test enable on ``scan_en``. The AXI4-Lite flops share the chains, because ``lite_clk`` equals ``clk`` in shift. The collars' observation flops are in the chains, and the scan-mode read bypass makes the logic on both sides of every RAM testable.

.. list-table:: Scan chains
   :header-rows: 1

   * - Top port bits
     - Chain
   * - 4s to 4s+3
     - the four chains of slice s (0 to 3)
   * - 16 to 22
     - the top's seven own chains

Each slice has four chains of F_s / 4 flops, where F_s is the slice's flop count, and the top has k chains of F_t / k flops, where F_t is the top's own flop count. Every chain must be within 10% of the others in length, so k is the whole number nearest to 4 F_t / F_s. The synthesized slice has 9,751 flops (chains of 2,437 and 2,438) and the top 16,151 (seven chains of 2,307 or 2,308, 5.4% shorter), so the top has seven chains. Four would be 66% longer than the slice's chains and six 10.4% longer. The counts are re-checked on every placed database by the chain check. Shift runs at 100 MHz, and the scan flush script shifts a pattern through every chain of the assembled netlists.

BIST
----

A run starts from a write of BIST_CONTROL and tests all 24 RAMs at once with March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0) over 256 addresses, first with a solid and then with a checkerboard background. The controller in the spine broadcasts one operation a cycle to the slices, whose input registers pass it to the five collars, and to the top's four collars. A RAM ignores addresses beyond its depth. Each collar compares the read data one cycle after the read and keeps a sticky fail bit. Above 16 trackers the second banks of the staging RAMs have collars of their own and are tested in the same run, and the fail bit of each staging RAM is the OR of its two banks.

A run takes 2 backgrounds x 10 operations x 256 addresses = 5,120 cycles of RAM operations, plus the BIST_CLEAR cycle at the start and a pipeline drain of a few cycles before the fail bits are read. The estimate was about 5,140 cycles against the limit of 40,000, and ``+test=bist`` measures 5,139 as BIST_CYCLES (RTL in Verilator). The 256-cycle clear that follows a run is not counted. The broadcast is registered on both sides of the slice edge and closes at 1.0 GHz like every other slice port.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Limit
   * - Slice cells
     - 24,000, synthesized at about 39,000 with eight trackers
     - 48,000
   * - Top cells, its own
     - 16,000
     - 32,000
   * - Assembled cells
     - 112,000 and 24 RAMs
     -
   * - Tag to data path
     - 240 ps RAM clock-to-output, about 350 ps of compare and select, 55 ps RAM setup and 30 ps uncertainty, 675 ps
     - 1,000 ps
   * - RAM input hold
     - 25 ps early RAM clock and one delay cell on each input
     - 55 ps derated
   * - Tag RAM port load
     - 0.75
     - 1.0
   * - Miss trackers
     - 8
     - 8 to 24
   * - BIST
     - about 5,140 cycles, 5,139 measured
     - 40,000 cycles
   * - Hit latency
     - edge 11, 11 cycles measured
     - 12 cycles
   * - Throughput
     - 1,000 headers per 1,000 cycles; 1,000 in the workload run's 45 windows, 995.8 in the worst of 40 other uniform key sequences (missed)
     - 1,000
   * - Clock insertion, skew
     - 450 ps, 100 ps as the sum of its terms
     - 590 ps, 100 ps
   * - Static IR drop
     - top 2.0%, slice 1.0%
     - 3% in all

Synthesis maps to RVT and LVT cells. SLVT cells are used only where repair needs them, and they may be at most 25% of the cells at each level and in the assembled design. LVT is unrestricted. A project script counts the mix: 13.5% SLVT of 54,477 cells in the signed-off slice of the mended RTL and 9.3% of 64,604 in the trial top (runs/rtl_mends_layout.rst). The assembled design has not been counted.

Verification and sign-off
-------------------------

The specification and a Python reference model come before the RTL. Two small Murphi models (``make model``) check the per-set ordering of postings, headers, trackers, refills, diversion and release, with AXI errors, at two keys, two ways and two overflow slots, and the slice pipeline's tag write buffer, forwarding and chaining cycle by cycle. The self-checking testbench at the top is written from the specification by an engineer other than the RTL's author. It models host memory as an AXI4 slave with variable latency and error injection, and its runs are listed in :doc:`design_review`.

The sign-off configurations are ``signoff/rmc_slice.toml`` and ``signoff/nikau_rmc.toml``. Project scripts measure flat timing across both levels, clock insertion and skew, utilization, the Vt mix, chain lengths and a scan flush, a four-state reset check, the IR sum across the levels, and the BIST run on the routed netlists. The testbench runs on the RTL and, through sign-off's gate-level runs, on each level's netlists; the scripts' runs on the routed levels are in runs/signoff.rst.

Status
------

``MISS_TRACKERS`` is 8, the low end of the range, because the statement of work lets it be set within 8 to 24 to bring a slice nearest its estimate of 24,000 cells. With eight trackers the slice synthesizes to 46,967 cells (commit c6b1b5f), so it stays far above the plan even at the low end. The flops of the per-set state (13 bits for each of 256 sets), the trackers and the segment buffer alone exceed the plan's cell estimate. The measured throughput, hit latency and BIST length come from the testbench on the RTL in Verilator, not from a netlist.

The layouts of both levels were built from the RTL of commit 7bf555e, with one later change for a report line: the top registers the scan inputs of the slices' chains (``slice_scan_in`` in ``rtl/nikau_rmc.sv``), because the 0.40 ns input budget, the wire to the slices and the slice's own input path did not fit in one cycle. Five faults against the specification were then mended in the RTL itself, each with a test of its own in the testbench (tb/README.rst): a register write taken before ``s_axil_aresetn`` was lost, a slice kept fewer segment fetches in flight than it has trackers, a burst to one slice stopped both links, a replayed header was given kind 2 for a posting that never left the cache, and ``MISS_TRACKERS`` above 16 did not elaborate. The present layout is built from that RTL (commit c6b1b5f, runs/rtl_mends_layout.rst).

Two report lines of the top have since called for RTL changes. Its ``scan_out[15:0]`` reached the pins from the slices without a register (the worst path at the top's third placement, -71.2 ps, runs/nikau_rmc_third_pass.rst, and -75.8 ps at the placement of commit 5a98c81): the top now registers them beside the pins. The list fetch's arbitration drove the AXI4 write data registers' enables across the east column (-268.2 ps at the global route of commit cd38d03): those registers now load from the request stage. The list fetch's ``beat_slot_read`` drives the ``mrsp_data`` beat mux with a fanout that the tree stage of a trial left at -215.1 ps.

The list fetch was changed after the present layout as well (commit 67585fd). It frees a write's place under the cap of 15 at the write response and gives every segment read a staging slot of its own at every tracker count. At 8 trackers the design keeps its 24 RAMs, and no layout has yet been built from this RTL.
