Nikau-RMC interface specification
=================================

Nikau-RMC matches arriving message headers against receives that the host has posted. Headers arrive on the receive link, postings on the posting link, and one result for each header leaves on the DMA link, in header arrival order. Postings that cannot be held are returned on the DMA link as refusal records. Lists that overflow the on-chip cache are kept in host memory, which the engine reads and writes over an AXI4 master. Software controls the engine over an AXI4-Lite slave.

Everything at the ports is synchronous to ``clk`` (1.0 GHz). The AXI4-Lite slave runs on ``lite_clk``, which is ``clk`` divided by two inside the block and published at the ``lite_phase`` output.

Ports
-----

Links
~~~~~

Each link is a valid/ready pair. A transfer takes place at a rising edge of ``clk`` at which both valid and ready are high. A sender must hold valid and the data stable until the transfer.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, synchronous to ``clk``
   * - ``rx_valid``, ``rx_ready``
     - in, out
     - 1, 1
     - receive link handshake
   * - ``rx_data``
     - in
     - 128
     - header
   * - ``post_valid``, ``post_ready``
     - in, out
     - 1, 1
     - posting link handshake
   * - ``post_data``
     - in
     - 128
     - posting
   * - ``dma_valid``, ``dma_ready``
     - out, in
     - 1, 1
     - DMA link handshake
   * - ``dma_data``
     - out
     - 128
     - result or refusal record
   * - ``lite_phase``
     - out
     - 1
     - high in the ``clk`` cycle that ends with a rising edge of ``lite_clk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     - test mode: RAM read data from the collars' observation registers
   * - ``scan_in``, ``scan_out``
     - in, out
     - 23, 23
     - scan chains: bits 4s to 4s+3 belong to slice s, bits 16 to 22 to the top's seven chains

Host memory master (AXI4)
~~~~~~~~~~~~~~~~~~~~~~~~~

The master has no ID signals, so every channel is in order. Addresses are 64 bits and data 256 bits. Only the signals below exist. AxPROT, AxCACHE, AxLOCK, AxQOS and user signals are not driven.

``m_axi_rready`` and ``m_axi_bready`` are high outside a core reset at every tracker count (``MISS_TRACKERS``, 8 to 24, default 8), because every segment read has a staging slot of its own. The engine has at most one segment read outstanding for each miss tracker, 4 x ``MISS_TRACKERS`` in all (32 at the default, 96 at 24). It has at most 15 writes whose write address has been presented and whose write response has not yet been transferred.

.. list-table::
   :header-rows: 1

   * - Channel
     - Signals
   * - write address
     - ``m_axi_awvalid``, ``m_axi_awready``, ``m_axi_awaddr[63:0]``, ``m_axi_awlen[7:0]``, ``m_axi_awsize[2:0]``, ``m_axi_awburst[1:0]``
   * - write data
     - ``m_axi_wvalid``, ``m_axi_wready``, ``m_axi_wdata[255:0]``, ``m_axi_wstrb[31:0]``, ``m_axi_wlast``
   * - write response
     - ``m_axi_bvalid``, ``m_axi_bready``, ``m_axi_bresp[1:0]``
   * - read address
     - ``m_axi_arvalid``, ``m_axi_arready``, ``m_axi_araddr[63:0]``, ``m_axi_arlen[7:0]``, ``m_axi_arsize[2:0]``, ``m_axi_arburst[1:0]``
   * - read data
     - ``m_axi_rvalid``, ``m_axi_rready``, ``m_axi_rdata[255:0]``, ``m_axi_rresp[1:0]``, ``m_axi_rlast``

Register slave (AXI4-Lite)
~~~~~~~~~~~~~~~~~~~~~~~~~~

``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_awaddr[11:0]``, ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``, ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_bresp[1:0]``, ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_araddr[11:0]``, ``s_axil_rvalid``, ``s_axil_rready``, ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]`` and the channel reset ``s_axil_aresetn`` (active low). Every one of them is sampled and driven at rising edges of ``lite_clk``. Outside scan shift, ``lite_clk`` rises at every rising edge of ``clk`` at which ``lite_phase`` is sampled high, and at no other. In a core reset ``lite_phase`` is high in every ``clk`` cycle from E to E0 (under Each reset alone), so every edge after E up to and including E0 is a rising edge of ``lite_clk``. Edge E is one only when ``lite_phase`` was high in the cycle before it.

Register port clock
~~~~~~~~~~~~~~~~~~~

``lite_clk`` is not a port. It is ``clk`` gated on every second cycle inside the block, and ``lite_phase`` gives its phase at the boundary. The NIC clocks its AXI4-Lite master either on ``clk`` with every register of the master enabled by ``lite_phase``, or on a 500 MHz clock divided from ``clk`` whose rising edges are aligned with ``lite_phase`` to those of ``lite_clk``.

.. list-table::
   :header-rows: 1

   * - Signals
     - Clock
     - Input delay
     - Output delay
   * - ``s_axil_*``
     - ``lite_clk``, 2.0 ns
     - 1.0 ns
     - 1.0 ns
   * - ``lite_phase``
     - ``clk``, 1.0 ns
     -
     - 0.40 ns

The first rising edge of ``clk`` at which ``rst_n`` is sampled high is a rising edge of ``lite_clk``, and from then on every second edge is. In scan shift ``lite_clk`` equals ``clk``.

Formats
-------

A key is the 80-bit triple of context, source and tag.

.. list-table:: Header (``rx_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - tag
   * - 63:32
     - source
   * - 79:64
     - context
   * - 103:80
     - message id
   * - 127:104
     - length

.. list-table:: Posting (``post_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - 79:0
     - key, as in the header
   * - 95:80
     - posting sequence
   * - 127:96
     - buffer handle

.. list-table:: Result and record (``dma_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - kind
   * - 5:4
     - slice
   * - 13:6
     - set
   * - 15:14
     - zero
   * - 39:16
     - message id (zero in a posting record)
   * - 63:40
     - length (zero in a posting record)
   * - 79:64
     - context (zero in a posting record)
   * - 95:80
     - posting sequence of the matched or returned posting (zero for unexpected and error results)
   * - 127:96
     - buffer handle of the matched or returned posting (zero for unexpected and error results)

.. list-table:: Kinds
   :header-rows: 1

   * - Code
     - Name
     - Record of
     - Meaning
   * - 1
     - hit
     - header
     - matched a posting held in the cache
   * - 2
     - overflow hit
     - header
     - matched a posting fetched from host memory
   * - 3
     - unexpected
     - header
     - no posting on the key; the set is diverted
   * - 4
     - refused
     - posting
     - not held; the set is diverted
   * - 5
     - error
     - header
     - not matched because of a fatal AXI error
   * - 6
     - posting error
     - posting
     - not placed because of a fatal AXI error

Hashing
-------

Every key maps to one slice, one set and one fingerprint. Here k[i] is bit i of the key, and byte j is k[8j+7:8j].

.. list-table::
   :header-rows: 1

   * - Value
     - Bits
     - Function
   * - slice
     - 2
     - bit 0 is the XOR over j = 0 to 9 of k[8j + (j mod 8)], bit 1 the XOR of k[8j + ((j + 3) mod 8)]
   * - set
     - 8
     - XOR of the ten key bytes and the slice's seed
   * - fingerprint
     - 24
     - k[23:0] XOR k[55:32] XOR k[79:56]

The 34 bits have rank 34 over the key, so the keys of one slice reach all 256 sets and all fingerprints.

Matching
--------

The engine keeps, for every set of every slice, an ordered list of at most eight postings, oldest first, and a count of diverting records. The first four postings of a list are held in the cache, the rest in the set's overflow segment in host memory (while a fetch runs, some of the first four may still be in host memory). Postings and headers take effect in the order in which they were accepted. When a posting and a header are accepted in the same cycle, the posting takes effect first.

A posting on key K in set S:

1. After a fatal AXI error, it returns as a posting error record.
2. Otherwise, when the diversion count of S is not zero, it is refused.
3. Otherwise, when the list of S holds eight postings, it is refused.
4. Otherwise it is appended to the list, and produces no record.

A refusal adds one to the diversion count of S.

A header on key K in set S:

1. After a fatal AXI error, it completes with kind error.
2. Otherwise, when the list of S holds a posting on K, the oldest such posting is removed from the list, and the result is a hit or an overflow hit that carries its posting sequence and buffer handle. The kind is hit when the posting was in the cache and overflow hit when it was fetched from host memory. On an engine that has been idle, the first four postings of the list are in the cache.
3. Otherwise the result is unexpected, and the diversion count of S rises by one.

The kind of a match follows from the position of the matched posting in its list when the header takes effect. A posting at position 5 to 8 is in host memory, and the result is an overflow hit. A posting at position 1 to 4 gives a hit, except while a fetch of S is under way, when it may give either kind. A fetch of S is under way from the header that starts it (a miss while the overflow holds postings, or a hit that frees a way while it does) until the fetched postings are in the cache and the segment, where it changed, has been written back.

A posting on S that is accepted while a fetch or a spill of S is under way waits until it has finished, which for a fetch is when the postings that it moves have been written into their ways. The waiting posting is checked against the diversion count and the list length when it takes effect, not when it is accepted. A RELEASE of S, or a hit on another key of S, that completes while the posting waits can therefore decide whether it is refused (order free). A posting that finds a free way while the overflow of S holds postings, because a hit freed the way while the posting waited, first fetches the segment. The oldest overflow postings move into the free ways, and the posting is then appended at the end of the list, in a way that is still free or else in the overflow through the write-back. Later headers on its key match it in list order.

A set is diverted while its count is not zero. Headers on a diverted set still match its postings. The host takes each unexpected and refused record into its own lists and then writes the set's count back to RELEASE, which subtracts it. A count never falls below zero. When any set of a slice reaches a count of 32, that slice stops taking operations from its dispatch queue until every count of the slice is below 32 again, so that no count can wrap. Operations for the other slices go on. Once the slice's dispatch queue is full, a link stops accepting when its next operation is for that slice.

Host rules
~~~~~~~~~~

The engine's ordering guarantee holds when the host keeps these rules:

- While the host holds a refused posting on key K, it keeps every later posting on K in its own list and does not send it.
- The host may return part of a set's count to RELEASE at any time, as long as at least one record of the set stays unreturned. The last record that the host has taken for a set is returned only while no posting is inside the engine. The host sees that point by pausing its postings until POSTINGS_ACCEPTED covers every posting that it has sent, and then reading POSTINGS_DONE equal to POSTINGS_ACCEPTED. The pause is needed for correctness, because postings finish out of order across sets (a posting can wait behind a fetch), so POSTINGS_DONE alone does not show that a given posting has finished. A set stays diverted while its count is above zero, so a posting still on the link is refused, and a slice held at a count of 32 resumes as soon as the host has returned part of the count.
- The host does not write overflow segments while the engine is enabled.

The host also keeps these rules of operation, which the engine does not check:

- Every unexpected and refused record is returned to RELEASE, with the slice and set that it carries, and no more is returned for a set than the host has taken for it. A set whose records are not returned stays diverted, and at a count of 32 its slice stops.
- SEEDS, OVF_BASE_LO and OVF_BASE_HI are written, and BIST is started, only after ENABLE has been cleared and STATUS reads IDLE 1, CLEARING 0 and BIST_BUSY 0.
- OVF_BASE points to 65,536 bytes of host memory (4 slices x 256 sets x 64 bytes), aligned to 64 bytes, that nothing else writes while the engine is enabled. The region needs no initial contents, because the engine reads a segment only after it has written it since the last clear.
- After a clear the host treats every posting that it sent before as discarded and every diversion count as zero, and it returns no record taken before the clear.
- After STATUS.FATAL is set the host asserts ``rst_n`` before it uses the engine again.

Results
~~~~~~~

Header results leave in header arrival order. Refusal and posting error records are not ordered against header results. When both kinds wait, the DMA link alternates between them. Posting records of one slice leave in the order in which the slice produced them, so the records of one set leave in posting order. A diverting record has been added to its set's count before it is transferred on the DMA link. A hit on an idle engine leaves at most 12 cycles after its header was accepted: the header is accepted at edge 0, and the result is transferred at edge 12 at the latest, with ``dma_ready`` high.

Host memory layout
------------------

The overflow segment of set S in slice L is 64 bytes at OVF_BASE + (L x 256 + S) x 64. Slot n (0 to 3) holds a posting in bytes 16n to 16n+15, little endian, with the oldest overflow posting in slot 0. Which slots hold postings is known only to the engine. The engine issues these requests:

.. list-table::
   :header-rows: 1

   * - Request
     - Burst
     - Use
   * - segment read
     - ARLEN 1, ARSIZE 5, ARBURST INCR, at the segment address
     - a header finds no posting in the cache while the overflow holds some, or a way has been freed
   * - spill write
     - AWLEN 0, AWSIZE 5, INCR, at the segment address + 32 x (n / 2), strobes on bytes 16 x (n mod 2) to 16 x (n mod 2) + 15
     - a posting appended to the overflow at slot n
   * - write-back
     - AWLEN 1, AWSIZE 5, INCR, at the segment address, strobes on the slots that hold postings
     - the segment after a fetch, compacted toward slot 0, with a posting that waited for the fetch appended

A request on a segment waits for every earlier write to that segment to receive its response. Any response other than OKAY is fatal.

Fatal errors
~~~~~~~~~~~~

After a non-OKAY response on any read or write, STATUS.FATAL is set. The engine issues no further AXI request, though bursts already under way complete. Every header not yet matched completes with kind error, every posting not yet placed returns as a posting error record, and both input links stop accepting until the core reset.

Registers
---------

Registers are 32 bits wide at word addresses. A write honours its byte strobes. Bits that the table does not name read as zero, and writes to them have no effect. A write that is not allowed at that time returns SLVERR and changes nothing. An access to any other address returns SLVERR, and a read of it returns zero.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - CONTROL
     - RW
     - 0
     - bit 0 ENABLE: the links accept traffic. A write during a clear or a BIST run returns SLVERR
   * - 0x04
     - STATUS
     - RO
     - 0
     - bit 0 ENABLE, bit 1 IDLE (no operation accepted and unfinished, no memory request outstanding; a clear keeps the engine busy), bit 2 CLEARING, bit 3 BIST_BUSY, bit 4 BIST_DONE, bit 5 BIST_PASS, bit 6 FATAL, bit 7 HOLD (some slice has stopped for its diversion counts)
   * - 0x08
     - BIST_CONTROL
     - WO
     - 0
     - bit 0 START. Allowed when ENABLE is 0 and the engine is idle and not clearing or running BIST
   * - 0x0C
     - BIST_FAIL
     - RO
     - 0
     - one bit a RAM, set when it failed the last run: bit 5L is the tag RAM of slice L, bits 5L+1 to 5L+4 its data RAMs 0 to 3, bit 20 the header RAM, bit 21 the completion RAM, bits 22 and 23 the staging RAMs 0 and 1 (above 16 trackers each of the two covers both banks of its staging RAM)
   * - 0x10
     - SEEDS
     - RW
     - 0
     - byte L is the seed of slice L. Allowed when ENABLE is 0 and the engine is idle and not clearing or running BIST; starts a clear
   * - 0x14
     - OVF_BASE_LO
     - RW
     - 0
     - bits 31:6 of the overflow base; bits 5:0 read as zero. Allowed and followed by a clear as for SEEDS
   * - 0x18
     - OVF_BASE_HI
     - RW
     - 0
     - bits 63:32 of the overflow base. Allowed and followed by a clear as for SEEDS
   * - 0x1C
     - RELEASE
     - WO
     - 0
     - bits 7:0 set, bits 9:8 slice, bits 21:16 count to subtract. Always allowed; ignored during a clear
   * - 0x20
     - POSTINGS_ACCEPTED
     - RO
     - 0
     - postings accepted on the posting link, modulo 2^32
   * - 0x24
     - POSTINGS_DONE
     - RO
     - 0
     - postings placed, refused or returned as errors, modulo 2^32
   * - 0x28
     - BIST_CYCLES
     - RO
     - 0
     - ``clk`` cycles of the last BIST run, from the START write to BIST_DONE. It counts up during a run

An address whose bits 1:0 are not zero is not a register address. A write to a read-only register returns SLVERR, and a read of a write-only register returns zero with OKAY. In a write of BIST_CONTROL or RELEASE, a byte whose strobe is low is taken as zero. An allowed write of SEEDS, OVF_BASE_LO or OVF_BASE_HI starts a clear whatever its strobes. The slave serves one write and one read at a time, and takes the write address and write data in either order.

The reset column gives the value while ``rst_n`` is low. STATUS.CLEARING reads 1 during the clear that follows the reset. STATUS.IDLE is 1 when every accepted header's result and every record has been transferred on the DMA link, no operation waits in the engine, and no memory request is outstanding. A clear keeps the engine busy: IDLE can read 0 while CLEARING is 1 and for up to 4 cycles after it falls. A RELEASE keeps the engine busy until its slice has applied it, at most 12 cycles after its write response. IDLE can read 0 in that time, and a write that needs an idle engine can return SLVERR. STATUS.FATAL is cleared only by ``rst_n``.

A write of START clears BIST_DONE, BIST_PASS, BIST_FAIL and BIST_CYCLES, and BIST_PASS is meaningful only while BIST_DONE is 1. POSTINGS_ACCEPTED and POSTINGS_DONE are reset only by ``rst_n`` and keep counting across clears. A posting is counted in POSTINGS_DONE once it has been checked against its set's diversion count and placed in the cache, appended to the overflow, refused or returned as an error. A read returns the value of a register at some cycle between the read's acceptance and its response.

Resets, clears and modes
------------------------

``rst_n`` resets the whole design, including the AXI4-Lite channel logic, and starts a clear. It is held low for at least two rising edges of ``clk``, because the AXI4-Lite channel logic can take it at the second. An AXI4-Lite or AXI4 access in flight is abandoned without a response, so the NIC resets the masters and the interconnect behind these ports whenever it asserts ``rst_n``. ``s_axil_aresetn`` alone resets only the AXI4-Lite channel logic: an access in flight is abandoned, the reset itself changes no register, and the next access after its release is served normally. A write whose address and data were both accepted before the reset has taken effect, though its response is lost.

A clear takes 256 cycles. It empties every set (valid bits, overflow counts and diversion counts), so every posting is discarded. It follows the core reset, every BIST run, and every write of SEEDS, OVF_BASE_LO or OVF_BASE_HI. While ``rst_n`` is low, during a clear, during a BIST run, while ENABLE is 0, and after a fatal error, ``rx_ready`` and ``post_ready`` are low.

A BIST run tests all 24 RAMs at once (26 above 16 trackers, where each staging RAM has a second bank) with March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0) over 256 addresses, first with a solid and then with a checkerboard background. It ends with BIST_DONE, sets BIST_PASS when no RAM failed, and then clears the engine. A run takes under 40,000 cycles.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - ``clk`` 1.0 ns, ``lite_clk`` 2.0 ns
   * - bist
     - 0
     - 0
     - as func, with the collars selected by a BIST run
   * - shift
     - 1
     - 1
     - ``clk`` 10 ns, every clock gate open

Each reset alone
~~~~~~~~~~~~~~~~

Edge E is the first rising edge of ``clk`` at which ``rst_n`` is sampled low, and edge E0 the first at which it is sampled high again.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` asserted in mid-traffic
     - From E, ``rx_ready``, ``post_ready``, ``dma_valid``, ``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_arvalid``, ``m_axi_bready`` and ``m_axi_rready`` are low. ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid`` and ``s_axil_rvalid`` are low from the first rising edge of ``lite_clk`` at which ``rst_n`` is sampled low. That edge is E when ``lite_phase`` was high in the cycle before E, and the edge after E otherwise. A transfer at that edge on the receive or posting link, on AXI4 or on AXI4-Lite is discarded, and a DMA transfer at E counts as delivered. A header accepted before E whose result has not been transferred gets no result, every posting is discarded, and a BIST run stops with its registers at 0
   * - ``rst_n`` low
     - No port accepts a transfer, and ``lite_phase`` is high in every cycle from E to E0
   * - first cycles after ``rst_n``
     - A clear starts at E0 and STATUS.CLEARING reads 1 for its 256 cycles. ENABLE is 0, so the links accept nothing until ENABLE is written 1 after the clear. The AXI4-Lite slave serves every access presented from E0 on. A write of CONTROL during the clear returns SLVERR and a RELEASE has no effect. No AXI4 request is issued before an operation needs one
   * - ``s_axil_aresetn`` asserted in mid-traffic
     - From the first rising edge of ``lite_clk`` at which it is sampled low, ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid`` and ``s_axil_rvalid`` are low. A transfer at that edge is discarded, and an access in flight is abandoned without a response. The registers keep their values, and the links, the AXI4 master, a BIST run and a clear go on
   * - first cycles after ``s_axil_aresetn``
     - The channel is idle at the first rising edge of ``lite_clk`` at which ``s_axil_aresetn`` is sampled high, and an access presented from then on is served normally. A write whose address and data were both accepted before the reset acts before the second such edge, and ``s_axil_awready`` and ``s_axil_wready`` stay low until it has acted
   * - both resets together
     - as ``rst_n`` alone

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or resource, or states that their order is free.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A header and a posting accepted in one cycle
     - The posting takes effect first. On one key the header can match that posting
   * - Operations on one set
     - They take effect one at a time in acceptance order, at up to one a cycle, and their results are those of the list rules above. A posting that waits for a fetch or a spill of its set takes effect when that has finished, and a hit on a cached key does not wait, so it can take effect before a posting or a header that waits for a fetch or spill (order free). The kind of a match and the waiting posting are given under Matching
   * - Operations on different sets or slices
     - Their order changes no result. Header results leave in arrival order and the posting records of one slice in the slice's order. The order between header results and posting records is free
   * - ``dma_ready`` held low
     - Results and records wait. When the reorder buffer or the record queue is full, the links stop accepting. Nothing is lost
   * - A posting and a RELEASE of its set
     - A posting accepted after the write response of the RELEASE is checked against the reduced count. For a posting accepted before the response either count is allowed, and this includes a posting that waits for a fetch of its set
   * - A RELEASE and a new diverting record of its set at the same time
     - Both take effect. With a count c and a RELEASE of n, the count becomes c + 1 - n when n is at most c. When n is larger than c, it becomes 0 or 1 (order free)
   * - A RELEASE larger than the count
     - The count becomes 0, the write returns OKAY, and the excess is not kept
   * - A RELEASE during a clear or a BIST run
     - The write returns OKAY and has no lasting effect, because every count is 0 after the clear
   * - The hold at 32
     - When a record brings a count of a slice to 32, the slice stops taking operations and STATUS.HOLD reads 1. The operations inside the slice finish normally and can raise counts further, never to 63. Operations for the other slices go on. Once the held slice's dispatch queue is full, each link stops accepting when its next operation is for the held slice. Once RELEASE has brought every count of the slice below 32, HOLD falls and the slice resumes. No operation is lost, repeated or reordered
   * - A CONTROL write that clears ENABLE during traffic
     - From the write response on, ``rx_ready`` and ``post_ready`` are low. Operations accepted before finish normally, and STATUS.IDLE reads 1 when they have
   * - A CONTROL write that sets ENABLE
     - The links may start to accept before or after the write response (order free)
   * - A write of CONTROL during a clear or a BIST run
     - SLVERR, no change
   * - A write of SEEDS, OVF_BASE_LO, OVF_BASE_HI or BIST_CONTROL.START while ENABLE is 1, the engine is not idle, or a clear or a BIST run is under way
     - SLVERR, no change. This includes a second such write during the clear that the first one started
   * - An allowed write of SEEDS, OVF_BASE_LO or OVF_BASE_HI
     - The register changes and a clear starts. STATUS.CLEARING reads 1 from the write response until the clear has ended
   * - An allowed write of START
     - STATUS.BIST_BUSY reads 1 from the write response until BIST_DONE is set. BIST_BUSY falls and CLEARING rises in the same cycle
   * - A read and a write of one register presented in one ``lite_clk`` cycle
     - Order free. The read returns the old or the new value
   * - Two memory requests on one segment
     - The later one waits until every earlier write to the segment has had its response. Requests on different segments go out in any order
   * - A non-OKAY response on AXI4
     - STATUS.FATAL is set. Each header accepted and not yet given a result completes exactly once, with its normal result or with kind error (free for each header). Each posting accepted and not yet counted in POSTINGS_DONE takes effect normally or returns as a posting error record (free for each posting). Every transfer accepted after the response completes as an error. No AXI4 request is presented for the first time more than one cycle after the edge at which the response is transferred. A request already presented is held until it is accepted, and its burst completes. ``m_axi_bready`` and ``m_axi_rready`` stay high, so every outstanding response is taken. A later error response has no further effect. A slice that is held at a count of 32 finishes its queued operations, as errors, once RELEASE has brought its counts below 32
   * - A clear or a BIST run and traffic
     - Neither meets an operation, because both start only on an idle engine with ENABLE at 0 (or after ``rst_n``). The links accept nothing until ENABLE is written 1 after the clear

Open points
-----------

These points are not yet decided.

- The largest number of operations that can still add a record once a count of their slice has reached 32 must be below 32, so that no count reaches 63. It is estimated at ``MISS_TRACKERS`` + 4 (one operation in each tracker, two in stages A and B, and two taken before the hold is registered), which is 12 at 8 trackers and 28 at 24, so a count can rise to 60 at 24 trackers. The limit of parked trackers above 16 does not change it, because a tracker holds one operation at a time. It is not yet shown by a test, and the run that drives a count to 32 (``+test=diversion``) is made at 8 trackers only.
- The number of cycles between a non-OKAY response and the fall of ``rx_ready`` and ``post_ready`` is not fixed.
