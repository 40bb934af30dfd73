Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, working concrete cases through it. Findings R1 to R10 come from that review. Findings S1 to S5 come from a second review of the plan as fixed. Finding M1 was shown by the message model of the ordering protocol. Findings C1 to C4 record later changes of the architecture, each with the failing case that led to it. Findings C5 to C10 come from a review of the change that lets ``MISS_TRACKERS`` run from 17 to 24, made from the documents alone, without the RTL. Findings C11 to C15 come from a review, from the documents alone, of the change that gives every clock gate of the top an enable from registers and the dispatch queues 14 entries. Every finding below was shown with a failing case. The plan, :doc:`interface` and :doc:`integration` carry the fixes, except where a row says that a finding is not mended or is left to the NIC.

The tests are the testbench's runs, named by their plusargs. The scripts are the project's own scripts on the routed levels. The testbench runs on the RTL in Verilator, where all twelve runs pass, and the message and pipeline models pass in ``make model``. On the gate-level netlists of the first pass (runs/signoff.rst), every run that tests R1 to R9 passed on the slice's synthesized and routed netlists in sign-off's gate simulation, with the top as RTL; only the BIST run with an injected fault failed there, because the bench's fault hook did not recognise the renamed RAM instances. With the hook fixed, all 24 gate-level runs pass in the slice's whole run of its second pass, the faulted BIST run among them, and all 24 pass in the top's whole run on the first pass's top netlist, with the slices as RTL. The flat timing and the clock insertion and skew scripts ran on the first pass and failed (runs/signoff.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 29 18 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Run
   * - R1
     - A header read its tag word at edge 4 and wrote the consume at edge 6, so a header two cycles later in the same slice met that write on the single port. With a posting taking a read and a write as well, the port was 80 to 100% busy on the sustained workload, which gave 810 to 950 headers per 1,000 cycles.
     - serious
     - Live valid bits are kept in per-set flops, so a consume writes no RAM. Valid bits and ranks are rewritten at placement or refill, tag writes wait in a buffer behind reads, and each slice has an eight-entry dispatch queue. The port load is 0.75.
     - ``+test=workload`` (headers per 1,000 cycles), assertion of at most one tag RAM access a cycle
     - RTL, all runs pass
   * - R2
     - Headers on one key at cycles 0 to 3 were held two stages each. They ran at one every three cycles, and the fourth left 17 cycles after it was accepted.
     - minor
     - The pending tag word and the per-set flops are forwarded into the compare stage, and there is no hold.
     - ``+test=latency`` (back-to-back headers on one set, one result a cycle)
     - RTL, all runs pass
   * - R3
     - Eight postings on key K were accepted and a ninth was refused and kept by the host. A hit made room, a tenth was accepted into the overflow, and the next header matched the tenth ahead of the ninth. In a second case the host posted P before it had seen an unexpected record on the key, and a later header matched P.
     - serious
     - A refused posting or an unexpected header diverts its set, and every posting on a diverted set is refused until the host has returned the set's records through RELEASE.
     - ``+test=diversion`` (both sequences), ``make model`` (message model)
     - RTL, all runs pass
   * - R4
     - A hit on key A started a refill. A hit on cached key C in the same set was chained behind it and waited for host memory, and the reorder buffer stalled every later header.
     - serious
     - Only operations that need the overflow, or whose fingerprint equals that of a pending tracker's key, are chained. A refill counts the free ways again when its segment arrives.
     - ``+test=overflow`` (hit during a refill of its set within 12 cycles), ``make model``
     - RTL, all runs pass
   * - R5
     - Ready was registered across the slice edge with no buffer. With A and B on set 5 followed by C and D, the spine stage sent C and D before it saw ready fall, and C overwrote the held B.
     - serious
     - The receiving end of every valid/ready pair has a skid buffer of three entries, bypassed when empty.
     - ``+test=random +stress=1`` (random ``dma_ready`` and memory readiness, skid buffer assertions that nothing is dropped)
     - RTL, all runs pass
   * - R6
     - A seed written while postings were held left a posting in its old set, so its key then missed. A new overflow base made the engine fetch foreign memory as postings. A BIST run left overflow counts at 4, so a new posting was refused or wrote over the oldest slot.
     - serious
     - A write of a seed or of the overflow base, and every BIST run, end with the clear that follows the core reset, which discards every posting.
     - ``+test=clears`` (a posting, a seed write and a lookup, then a posting into the overflow, a BIST run and a new posting)
     - RTL, all runs pass
   * - R7
     - The core reset alone dropped a read that the AXI4-Lite slave had accepted, and the master waited for RVALID for ever.
     - serious
     - Both AXI ports are in the core reset's domain, and the NIC resets their masters and interconnect with ``rst_n``. ``s_axil_aresetn`` alone resets only the AXI4-Lite channel.
     - ``+test=reset_core``, ``+test=reset_lite`` (each in mid-traffic, with an access in the first cycle after the reset)
     - RTL, all runs pass
   * - R8
     - A write-back returned SLVERR while host memory still held two postings of the segment. A chained header then fetched one of them and matched it a second time.
     - serious
     - After a fatal error no AXI request is issued, every unmatched header completes with kind error, and every unplaced posting returns as a posting error record.
     - ``+test=axi_error`` (SLVERR on a write-back with a chained header behind it)
     - RTL, all runs pass
   * - R9
     - ENABLE written to 1 during a BIST run was accepted, and postings then disturbed the March sequence.
     - minor
     - A CONTROL write during a BIST run or a clear returns SLVERR, and the links accept nothing during a run.
     - ``+test=bist``, ``+test=registers``
     - RTL, all runs pass
   * - R10
     - An early RAM clock of 60 ps left 40 ps for every other skew term, while flop spread alone takes 25 to 40 ps on this kit.
     - serious
     - The RAM clock is at most 25 ps early, one delay cell on each RAM input covers the rest of the 55 ps hold, and the 100 ps skew budget is written as a sum of terms.
     - clock insertion and skew script, both levels flat
     - second pass after the first ECO, slow corner: 55,793 clock pins from the top's ``clk`` port up to 647.6 ps, skew 243.5 ps, both missed (first pass 582.2 to 1,232.9 ps, skew 650.7 ps); the latest are the AXI4-Lite registers behind the clock divider, the earliest the list fetch's ungated registers (runs/signoff.rst). The terms measured on the top's third build at the slow corner: RAM clock pins -11.8 to -3.9 ps from the register mean at the tree stage (budget 25 ps early), so 7.9 ps between the top's RAMs (budget 15 ps); flop spread within the top 387.5 to 648.6 ps after the final stage (261.0 ps, budget 30 ps), of which 107 ps lie between the means of the ungated and the gated registers at the tree stage; flop spread within the slice 261.5 to 351.6 ps (90.2 ps, budget 30 ps); the slices' flops centred 3.7 ps after the top's register mean at the tree stage (budget 20 ps); the slices' RAMs against their flops and OCV on unshared branches not measured apart (runs/nikau_rmc_third_pass.rst, runs/nikau_rmc_clock_trials.rst, runs/rmc_slice_eco.rst). The two flop spreads alone exceed the 100 ps budget.
   * - S1
     - After a RELEASE, a later posting on key K was placed in the cache while the host still held an earlier refused posting on K, and the next header on K matched the later posting.
     - serious
     - A host rule in the specification. While the host holds a refused posting on K, it keeps every later posting on K in its own list.
     - ``+test=diversion`` (host model keeps the rule, directed sequence), ``make model``
     - RTL, all runs pass
   * - S2
     - A posting P was still on the posting link when a header on its key went unexpected. The host took the record and returned it, the count reached zero before P arrived, P was placed, and the unexpected message never met P.
     - serious
     - The POSTINGS_ACCEPTED and POSTINGS_DONE registers and a host rule: the RELEASE that brings a set's count to zero waits until every posting sent before the last record was taken has been accepted and the two counts are then equal. Part of a count may be returned at any time, so a slice held at a count of 32 cannot wait for ever on a posting in its own queue.
     - ``+test=diversion`` (RELEASE with a posting in flight), ``make model``
     - RTL, all runs pass
   * - S3
     - With one diversion count for a whole slice, steady traffic always leaves some record outstanding, so the count never reaches zero. No diverted set is released, and diversion spreads to every set.
     - serious
     - A 6-bit count for each set, returned set by set through RELEASE.
     - ``+test=diversion`` (one set diverted under steady traffic while the others keep placing), ``+test=workload``
     - RTL, all runs pass
   * - S4
     - The RAMs' read data is unknown in scan, so the compare and select logic fed by the RAMs cannot be controlled and is not testable.
     - serious
     - In scan mode each collar drives its RAM's read data from its observation flops.
     - ``scripts/collar_scan.sh`` (in scan mode the read data follows the observation flops), scan flush script
     - yes, the collar check passes and refuses a collar without the bypass
   * - S5
     - The slice's 16-bit count could wrap after enough unreturned records and release its diverted sets early.
     - serious
     - A slice stops taking operations while any of its sets has a count of 32 or more. That leaves room for the operations already inside it, so a 6-bit count never wraps.
     - ``+test=diversion`` (a set driven to 32 without RELEASE, HOLD, resumption after RELEASE, nothing lost)
     - RTL, all runs pass
   * - M1
     - With every operation of a slice held at a count of 32, the host returned a record only after every posting that it had sent before it took the record had finished. In the message model, scaled down to a hold at a count of 2, two unexpected headers held the slice while a posting sent before the host took their records waited in front of it. That posting could not finish, so no record was returned and the slice never resumed.
     - serious
     - The host may return part of a set's count at any time while one record of the set stays unreturned. Only the RELEASE that brings the count to zero waits until POSTINGS_ACCEPTED covers the postings sent before the set's last record was taken and POSTINGS_DONE has then been read equal to it.
     - ``make model`` (variant ``hold_all`` gives the deadlock), ``+test=diversion`` (a posting queued behind the hold at 32, partial RELEASE, the last RELEASE after POSTINGS_DONE)
     - model and RTL, both pass
   * - C1
     - The three-entry skid buffers of R5 assumed a round trip of three transfers. A ready decided at one edge governs the sender's valid two edges later, which is pushed two edges after that, so with ready high in four consecutive cycles four transfers still arrive after it falls, and the fourth overflowed the buffer.
     - serious
     - Buffers that use a ready rule keep four entries free. The request port uses credits instead (``req_ready`` is one credit for each operation taken from the slice's eight-entry input buffer), the top's response queues have 8 entries and are ready while at most 4 are held, and the dispatch queues have 14 entries.
     - ``+test=random +stress=1`` (overflow assertions of every buffer), ``+test=workload``
     - yes
   * - C2
     - The workload run gave 920 headers per 1,000 cycles. Each posting took a second, empty stage A slot for its data write, the two-entry tag write buffer stalled stage A, and the response and dispatch queues dropped ready before they were full.
     - serious
     - A posting writes its data RAM in stage B into a free way, and stage C places it there. The tag write buffer has four entries with at most one a set. The queues are sized as in C1.
     - ``+test=workload`` (1,000 with seeds 1 to 10), ``make model`` (pipeline model)
     - yes
   * - C3
     - A posting in stage B found every way live because a header in stage C was consuming one. Stage C then placed it in the freed way, and its data write met the data read of the operation in stage B.
     - serious
     - Stage B stays empty behind a posting that finds its set full, and behind a completion, both of which write their data in stage C. The ways that stage C places in a cycle count as live in stage B, so a posting never writes a live way.
     - ``make model`` (data RAM assertions of the pipeline model)
     - yes
   * - C4
     - The slice synthesized to 41,237 cells with 16 miss trackers, against the plan's 24,000.
     - serious
     - ``MISS_TRACKERS`` is 8, the low end of the range. The slice is about 39,000 cells and stays far above the plan, because the per-set state, trackers and segment buffer alone exceed it. No fix within the statement of work brings it to 24,000.
     - slice synthesis in the run table
     - yes
   * - C5
     - With 24 trackers the interconnect allows this master 32 transactions, reads and writes together. Slice 0 issues reads 0 to 23 and slice 1 reads 0 to 7. Slice 0 stages reads 0 to 15, and ``m_axi_rready`` falls for its read 16. Each segment that slice 0 takes lets read 16 in and a new read take the freed place, so the limit is reached again, and the write-back that slice 0 must send before it takes its next segment is never accepted. The engine stops.
     - serious
     - Mended in the list fetch (commit 67585fd, ``rtl/rmc_list_fetch.sv``). Every segment read has a staging slot of its own at every tracker count. Above 16 trackers a slice has 32 slots, in a second bank of each staging RAM, so ``m_axi_rready`` is high outside a core reset and the host rules and NIC conditions for such builds are withdrawn.
     - test: see the test plan
     - no run yet
   * - C6
     - With 24 trackers slice 0 has 16 segments staged and not taken, and the next beat is its own. ``dma_ready`` is low and the record queue is full, so the result merge takes no response and slice 0's response queue has no room. Stage A takes no tracker completion, the write-back is not sent, no staged segment is taken, and ``m_axi_rready`` stays low. A DMA engine that reads host memory through the same path and waits for that read before it raises ``dma_ready`` waits for ever. At 16 trackers or fewer ``m_axi_rready`` is always high.
     - serious
     - Mended with C5 (commit 67585fd, ``rtl/rmc_list_fetch.sv``). ``m_axi_rready`` no longer waits for a slice to take a staged segment, so it does not depend on ``dma_ready``, and the NIC needs no buffering of this master's read data.
     - test: see the test plan
     - no run yet
   * - C7
     - Host memory that keeps every host rule but answers writes as late as reads (1,500 cycles) stops the engine. The list fetch's write count reaches its cap of 15 and its places are freed only in write order, when the ``MRSP_DONE`` of the oldest write reaches its slice. That slice's segment buffer holds a segment and takes no response while its write-back waits for a place, and the other busy slices' write-backs wait as well. At 8 trackers three busy slices reach it and at 24 trackers two, as does random traffic with slow host memory at 24.
     - serious
     - Mended in the list fetch (commit 67585fd, ``rtl/rmc_list_fetch.sv``). A write holds its place under the cap from its write address to its write response. Its ``MRSP_DONE`` is then owed to its slice, one bit for each tracker, and is sent whenever that slice's response link is free, whatever the other slices do. A slice's completions go out by tracker number, not in write order.
     - test: see the test plan
     - no run yet
   * - C8
     - The rule for ``m_axi_rready`` was not exact. Read literally, with reads t to t + 14 of slice 0 staged and beat 0 of read t + 15 transferred, read t + 15 was not yet staged, so the next two beats could be taken, and beat 0 of read t + 16 would go into the slot of read t, which had not been taken. The word "taken" was not defined.
     - minor
     - Made exact in :doc:`interface` at first. With the mend of C5 (commit 67585fd) ``m_axi_rready`` no longer falls outside a core reset, and the rule is withdrawn.
     - test: see the test plan
     - no run yet
   * - C9
     - The plan said that stage A takes nothing while the trackers have no room, and only the hold was limited to new operations. Read so, above 16 trackers a refill tracker with 15 parked behind it could never inject its completion, and the slice would stop.
     - minor
     - The plan states that only new operations wait for tracker room and the hold, that releases, replays and completions go on, and that new operations in stages A to C count as parked against the limit of 15. The RTL already did this.
     - ``+test=random +stress=1`` and ``+test=overflow`` at 17, 20, 22 and 24 trackers
     - RTL, all counts pass
   * - C10
     - Figures were given at one tracker count only. The integration notes gave 96 segment reads, which holds only at 24 trackers, and the open point on operations past the hold gave 12, which holds only at 8. At 24 trackers it is 28, so a count can reach 60 against 63.
     - minor
     - :doc:`integration` and :doc:`interface` give both as functions of ``MISS_TRACKERS`` (4 x ``MISS_TRACKERS`` reads, ``MISS_TRACKERS`` + 4 operations) with their values at 24.
     - none yet. ``+test=diversion``, which drives a count to 32, runs at 8 trackers only
     - no run
   * - C11
     - The plan put the whole link pin registers and held entries behind gates enabled by ``rx_ready`` and ``post_ready``. With ``rx_ready`` low through a core reset, the clear and ENABLE at 0, no reset would reach their valid flags, and an operation taken as ENABLE fell would be pushed again in every cycle.
     - serious
     - A wording fault. The valid, occupancy and pointer registers sit on the ungated clock with their resets, and only data and slice registers sit behind these gates. The plan's table of the top's clock gates now names the data registers only.
     - ``+test=reset_core`` (core reset in traffic). No run clears ENABLE while operations wait in the held entries
     - partly
   * - C12
     - The plan said that an operation enters its dispatch queue when the queue has room. If room counted the pop of the same cycle, a push into a full queue would land in the entry being emptied, whose gate the window register had closed, and the operation would be lost while the popped one was sent twice.
     - serious
     - A wording fault. Room is counted after the last edge, and a pop in the same cycle adds none, which the plan now says. The window registers follow the same count, and each dispatch queue checks in simulation that every push lands in an open entry.
     - every testbench run, with the RTL's checks on
     - yes
   * - C13
     - The plan said that the two free entries at the tail are clocked. With 13 entries held, the entry after the tail is the head, and clocking it with the second write's data would overwrite the oldest operation.
     - minor
     - A wording fault. Only those of the two entries that are free after the last edge are clocked, and at 14 held none is.
     - every testbench run, with the RTL's checks on
     - yes
   * - C14
     - The plan put the spine stage behind the gate enabled by the pop. A transfer is every cycle with valid high, so ``req_valid`` behind that gate would stay high and repeat one header.
     - minor
     - A wording fault. ``req_valid`` sits on the ungated clock with its reset, and the gate clocks the stage's data registers only.
     - ``+test=latency``, ``+test=workload``
     - yes
   * - C15
     - The plan's units table still gave twelve-entry dispatch queues, and the throughput section did not say what a window of the workload run is.
     - minor
     - The units table gives fourteen entries, and the throughput section names the nine windows of 10,000 cycles.
     - ``+test=workload``
     - yes

The slice input ``cfg_enable`` was removed, because the top closes the links while ENABLE is 0, so it had no effect.

The review of the change for more than 16 trackers also worked these cases through without showing a fault: the AXI4 rule for RREADY, reads without IDs, a non-OKAY response while read data waits, either reset while read data waits, the hold at 32 with parked trackers, each slice keeping as many fetches in flight as it has trackers, and the counts 17, 20 and 24.

Two risks were noted without a failing case. About 1,050 wires cross the middle of the spine, on 58% of its M4 and M6 tracks, and the flat timing script and the first global route judge it. The top's IR share of 2.0% depends on logic power that is not yet known, and the IR sum script judges it at the first power run.
