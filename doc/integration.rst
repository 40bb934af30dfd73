Integration notes
=================

Nikau-RMC is the NIC's match engine, one hard block ``nikau_rmc`` of 696.3 x 350.5 um in ASAP7 that contains four hardened ``rmc_slice`` partitions. It takes headers from the receive pipeline and postings from the host on two 128-bit links, returns one result for each header to the DMA engine, keeps overflow lists in host memory through an AXI4 master, and is controlled through an AXI4-Lite slave. Ports, formats, registers and behaviour are specified in :doc:`interface`, and the floorplan and clocking in :doc:`plan`.

Port timing
-----------

Every top port is registered next to its pin, ``scan_out[15:0]`` too: a register beside each pin takes a slice's scan output and is the last element of that slice's chain. Budgets count from the mean clock arrival at the ``clk`` port registers. The clock tree puts the ``lite_clk`` registers on that mean as well, so the ``s_axil_*`` budgets count from the same edge as those of the other ports. Minimum delays are 0 ns, every input is driven as by ``BUFx2_ASAP7_75t_R``, and every output carries 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input and output delay
   * - ``rx_*``, ``post_*``
     - west
     - ``clk``
     - 0.40 ns
   * - ``dma_*``
     - west
     - ``clk``
     - 0.45 ns
   * - ``m_axi_*``
     - east
     - ``clk``
     - 0.55 ns
   * - ``s_axil_*``
     - north
     - ``lite_clk``
     - 1.0 ns of 2.0 ns
   * - ``rst_n`` (west), ``lite_phase`` (north), ``scan_en``, ``scan_mode`` (south)
     -
     - ``clk``
     - 0.40 ns
   * - every port in shift
     -
     - ``clk`` at 10 ns
     - 4.0 ns

The clock enters at the middle of the north edge. Its insertion delay from the ``clk`` pin to every flop and RAM clock pin is at most 590 ps, with skew within 100 ps, so the receive pipeline and host interface can be balanced to that figure. The present layout, which is not signed off, misses both. Traced through both levels with the signed-off slice, its 56,190 clock pins see 397.8 to 657.7 ps at SS, 67.7 ps over 590 ps, with a skew of 260.0 ps against 100 ps, and 265.7 to 454.0 ps at FF (runs/rtl_mends_layout.rst). The NIC balances to that measured insertion.

Clocks
------

``clk`` runs at 1.0 GHz in operation and BIST and at 100 MHz in scan shift. The AXI4-Lite slave runs on ``lite_clk``, which is ``clk`` divided by two inside the block. ``lite_clk`` is not a port. Its phase is given at the ``lite_phase`` output, which is high in the ``clk`` cycle that ends with a rising edge of ``lite_clk``.

The NIC clocks its AXI4-Lite master in one of two ways:

- on ``clk``, with every register of the master that drives or samples ``s_axil_*`` enabled by ``lite_phase``
- on its own 500 MHz clock divided from ``clk``, whose rising edges are aligned to those at which ``lite_phase`` is sampled high

In a core reset ``lite_phase`` is high from the first edge that samples ``rst_n`` low to the first that samples it high, and ``lite_clk`` rises at every edge in between and at the last. The first edge is a ``lite_clk`` edge only when ``lite_phase`` was high before it, so a master enabled by ``lite_phase`` sees the same edges as the slave, in a reset too. There are no asynchronous crossings inside the block, and none is needed at its boundary.

Resets
------

``rst_n`` is the core reset, active low and synchronous to ``clk``. It resets the whole block, including the AXI4-Lite channel, and it is held low for at least two ``clk`` cycles, because the AXI4-Lite channel sees it at the first edge when ``lite_phase`` was high before it and at the second otherwise. An AXI4 or AXI4-Lite access in flight is abandoned without a response, so the NIC resets these with ``rst_n``:

- the AXI4-Lite master and the interconnect between it and ``s_axil_*``
- the AXI4 interconnect and slave path behind ``m_axi_*``, with every transaction of this master outstanding there
- the DMA engine's wait for results, because a header accepted before the reset gets no result
- the host's match state, because every posting is discarded and every diversion count is zero after the reset

``s_axil_aresetn`` resets only the AXI4-Lite channel. Matching, the AXI4 master, a BIST run and a clear go on, and the registers keep their values. It may be asserted with the NIC's AXI4-Lite master reset alone.

Host memory path
----------------

``m_axi_rready`` and ``m_axi_bready`` are high outside a core reset at every tracker count, because every segment read has a staging slot of its own. Read data and write responses for this master are therefore taken at the first edge at which they are valid, and the block places no condition on the interconnect's transaction limits or read data buffering. At most 4 x ``MISS_TRACKERS`` segment reads (32 in this build, 96 at 24 trackers) and 15 writes are outstanding at once, as :doc:`interface` gives under Host memory master.

Bring-up
--------

1. Hold ``rst_n`` low, then release it.
2. Wait until STATUS reads CLEARING 0.
3. Write OVF_BASE_LO, OVF_BASE_HI and SEEDS, each with ENABLE at 0. Every one of these writes starts a clear, so STATUS is read until CLEARING is 0 before the next write.
4. Write CONTROL with ENABLE 1.

A write that is not allowed returns SLVERR and changes nothing. The overflow region is 65,536 bytes, aligned to 64 bytes, and needs no initial contents.

Match protocol on the host
--------------------------

The host keeps the rules given under Host rules in :doc:`interface`. In practice the driver works as follows:

- It counts the postings that it sends, and for every unexpected or refused record that it takes, it notes the record's slice and set and the number of postings sent so far.
- It returns records for a set by writing RELEASE with the slice, the set and a count of at most 63. It may return all but one of a set's records at any time. It returns the last one only after POSTINGS_ACCEPTED has covered every posting sent before that record was taken and POSTINGS_DONE has then been read equal to POSTINGS_ACCEPTED, pausing its postings for as long as that takes.
- While it holds a refused posting on a key, it keeps every later posting on that key in its own list.
- It does not write the overflow region while ENABLE is 1.
- When STATUS.HOLD stays at 1, some set has 32 records that have not been returned. Matching on that slice resumes once they are.

BIST
----

A BIST run tests all 24 RAMs at once with March C- at 1.0 GHz and reports pass or fail for each RAM. It is started from AXI4-Lite:

1. Write CONTROL with ENABLE 0.
2. Read STATUS until IDLE is 1, CLEARING is 0 and BIST_BUSY is 0.
3. Write BIST_CONTROL with START (bit 0) at 1.
4. Read STATUS until BIST_DONE is 1. BIST_PASS is then 1 when every RAM passed.
5. Read BIST_FAIL for the failing RAMs and BIST_CYCLES for the length of the run.
6. Wait until STATUS reads CLEARING 0, because the run ends with a clear that discards every posting.
7. Write CONTROL with ENABLE 1 and post again.

A run takes under 40,000 cycles, and the testbench measures 5,139 on the RTL. A build with more than 16 trackers has a second bank of each staging RAM, which the same run tests, and bits 22 and 23 each report both banks of their RAM.

.. list-table:: BIST_FAIL (0x0C)
   :header-rows: 1

   * - Bits
     - RAM
   * - 5L, for slice L = 0 to 3
     - tag RAM of slice L
   * - 5L+1 to 5L+4
     - data RAMs 0 to 3 of slice L
   * - 20
     - header RAM of the reorder buffer
   * - 21
     - completion RAM of the reorder buffer
   * - 22, 23
     - staging RAMs 0 and 1

Scan
----

The block has full scan with clock gating. Every flop is a scan flop whose output inverts, and every clock gate is transparent while ``scan_en`` is high. Each RAM's collar observes the RAM's inputs in scan and, while ``scan_mode`` is high, drives the RAM's read data from its observation flops.

.. list-table:: Scan ports
   :header-rows: 1

   * - Port
     - Bits
     - Use
   * - ``scan_mode``
     - 1
     - high throughout a scan test
   * - ``scan_en``
     - 1
     - high to shift, low to capture
   * - ``scan_in``, ``scan_out``
     - 23, 23
     - bits 4s to 4s+3 are the four chains of slice s, bits 16 to 22 the top's seven own chains

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - ``clk``
   * - func, bist
     - 0
     - 0
     - 1.0 GHz
   * - shift
     - 1
     - 1
     - 100 MHz

The 23 chains, four in each slice and seven in the top, are within 10% of each other in length. The chain lengths and the inversion parity of each chain are given in the scan description of the hand-off (to be measured).

Hand-off views
--------------

``make`` builds these views for each level, where ``<level>`` is ``rmc_slice`` or ``nikau_rmc``.

.. list-table::
   :header-rows: 1

   * - View
     - Path
   * - GDS
     - ``build/<level>/views/<level>.gds``
   * - LEF
     - ``build/<level>/views/<level>.lef``
   * - Liberty, for the slow and fast corners
     - ``build/<level>/views/<level>_<corner>.lib``
   * - Netlist
     - ``build/<level>/views/<level>.v``
   * - SPEF, for the slow and fast corners
     - ``build/<level>/views/<level>_<corner>.spef``
   * - SDC, one for each mode
     - ``build/<level>/views/<level>_<mode>.sdc``
   * - Scan description
     - ``build/<level>/views/<level>_scan.def``

The views come from the routed database. Figures that rest on the RAMs' typical-only models are estimates.
