Top timing at the tree stage and the global route
=================================================

The last top layout on the RTL of commit c6b1b5f (rtl_mends_layout.rst) missed setup at every stage and its
clock checks. Its databases were read again, six changes to the flow were judged by runs from the floorplan or the
placement through the tree stage and the global route, and two of them are kept. Every run used 4 threads in all
(one to three a run), the synthesized netlist of that layout and the signed-off slice's final views. Where a figure
is given for the slow corner alone, it comes from a session with only that corner loaded, as sign-off times it; the
flow's own summaries after the tree load both corners.

Causes
------

The flow read the ``lite_clk`` crossings wrongly. With the slow and fast corners in one session, OpenSTA takes
``lite_clk``'s latency up to the divider's gate from the other corner. On the trial's tree-stage database the path
from ``rst_n`` into ``s_axil_rvalid`` reads -129.7 ps with both corners and -7.6 ps with the slow corner alone, the
capture clock arriving at 317.0 ps in place of 439.8 ps:

.. code-block:: text

   both corners   42.5 2302.6 ^ clkbuf_3_2_0_clk/Y ... 2317.0 ^ s_axil_rvalid$_SDFFE_PN0P_/CLK   -129.7 slack
   slow alone     28.9 2200.6 ^ clkbuf_3_2_0_clk/Y ... 2439.8 ^ s_axil_rvalid$_SDFFE_PN0P_/CLK     -7.6 slack

The tree stage's setup repair began on such paths (-188.7 ps at ``u_registers.data_held``), the global route's
``lite_clk`` group read -177.1 ps, the final report's -65 ps on the AXI4-Lite handshake registers is the
same reading, and its hold of -117.8 ps is the mirror of it at the fast corner (scan inputs of
``u_registers.wdata_pin``). Its hold repair stopped on that endpoint at -190.5 ps after 8,874 buffers, so that the
``clk`` scan paths into the dispatch queues were left 53.8 ps short at the fast corner.

The slices' scan outputs missed their 0.40 ns budget (-73.0 ps at the tree stage, -158.2 ps at the global route and
-78.9 ps after the ECO at ``scan_out[11]``) because the north and south pin groups were centred on the die, 28 um
east of the central channel, where no cell can stand under the pins. The path from ``u_slice2``'s scan output ran
west along the spine, down the west column and 216 um east along the south edge to its output buffer at the
channel's foot, that last wire taking 209 ps with 631 ps of slew, and the pin itself stood 31 um further east over
``u_slice3``.

The remaining misses come from the tree. Only 7,504 of the 16,333 top registers lie within 50 ps of the mean
(530.1 ps at SS on the trial's tree stage): the ungated registers sit about 110 ps ahead of those behind gates, and
the 54 gates whose enables missed setup were clocked later by 106 delay cells, which moved the mean after the
divider, the RAMs and the slices' trunk had been aimed at it. The ungated port registers capture early:
``m_axi_awvalid`` at 432.9 ps, 134 ps ahead of the budget's reference, which with about 570 ps of buffered wire across
the 696 um die gives the -147.6 ps from ``rst_n``; ``dma_ready`` into ``u_result_merge.header_tail`` and
``m_axi_rvalid`` into ``rvalid_pin`` are the same case. The posting counter (``u_ingress.post_valid_pin`` into
``u_registers.postings_accepted[31]``) has a ripple of twelve OR gates (about 600 ps) after 84 ps of wire from the
west column, and its capture register came 163 ps before its launch after the ECO (-59.1 ps). The divider's gate
is clocked at 345.2 ps, 131 ps ahead of the ``lite_clk`` registers behind it, which themselves sit 54 ps ahead of
the ``clk`` mean, and the regular ICG needs 58 to 154 ps of enable setup at SS, so ``rst_n`` gets about 285 ps after
its 400 ps budget (-109.4 ps at the tree stage). Late port
registers (333 more than 50 ps after the mean at SS) are those behind gates with delay cells, the latest the AXI4
write data behind ``u_list_fetch.u_high_gate`` and ``u_low_gate`` and the DMA output registers; their enables
(``take_beat``, ``take_spill``) follow the AXI4 handshake registers in the same cycle.

Changes
-------

- North and south pins at 0.2 um over the central channel (commit da20b66). The slices' scan outputs went from
  -73.0 to +20.5 ps at the tree stage and left the global route's 20 worst paths (the 20th at -58.5 ps).
- The tree stage's setup repair and the global route's report and gate on the slow corner alone (commit d1d57f1).
  The ``lite_clk`` crossings read -7.5 ps at the tree stage and +2.8 ps at the global route of the new floorplan.

Judged and not kept, on the new floorplan's placement unless named:

- SLVT clock gates (``ICGx2_ASAP7_75t_SL``, 32 to 91 ps of enable setup). At the tree stage 33 gates needed 60
  delay cells against 49 and 91, the latest register came 13.9 ps earlier, setup after the repair read -161.5 ps
  against -184.2 ps and the hold repair finished at +2.4 ps; but after hold repair setup read -172.7 ps with a total
  of -2,161 ps against -1,400 ps, and the global route -236.5 ps (TNS -18,671 ps) against -225.5 ps (-4,377 ps).
- Port registers brought up to the mean at the tree stage with the ECO's step. No port register stayed more than
  50 ps early (287 before) and setup after hold read -159.3 ps, but ``m_axi_awvalid``, now later, launches the write
  channel's gate enables and data registers, and the global route read -233.8 ps (TNS -23,430 ps); the hold repair
  stopped after 242 buffers (-98.4 ps at ``u_registers.wdata_pin[14]`` with both corners).
- Latency balancing in the tree builder (without ``-no_insertion_delay``), on the trial's placement: setup after the
  tree stage's repair -175.8 ps (TNS -22,394 ps, both corners) against -129.4 ps (-2,399 ps), the gates' enables
  worst, since the registers that launch them came later.

Figures
-------

Setup at SS and hold at FF are the slow or fast corner alone, in the functional mode; the flow's summaries with
both corners are in parentheses. Port registers are counted more than 50 ps from the mean at SS. The trial's
placement report reads -49.1 ps (126,125 um2), where its record gives +4.7 ps.

============================  ===================  ====================  =========  ===============  ===========  ==================
Run                           Placement            Tree stage            Hold, FF   Clock at SS      Port early,  Global route
                                                                                                     late
============================  ===================  ====================  =========  ===============  ===========  ==================
trial                         -49.1, -731.9        -148.3, -1,084.7      -53.8      392.2 to 612.6   287, 333     (-224.8, -9,520.0)
                                                   (-147.6, -12,484.0)
trial placement, committed    as trial             -148.0, -1,242.0      n/r        401.3 to 624.1   287, 333     n/r
flow, before hold repair
pins over the channel, slow   -134.1, -8,297.2     -188.8, -1,399.9      -123.6     397.9 to 673.3   284, 385     -225.5, -4,377.3
corner alone (kept)                                (-189.6, -5,847.0)
and SLVT gates                as above             -172.7, -2,161.0      +2.4       397.0 to 659.4   287, 385     -236.5, -18,671.2
and port registers at mean    as above             -159.3, -1,799.2      -46.4      396.9 to 659.3   0, 385       -233.8, -23,429.8
============================  ===================  ====================  =========  ===============  ===========  ==================

Every global route had no overflow (about 995,000 um of wire). The kept flow's worst paths at the global route are
``rst_n`` into ``m_axi_awvalid`` and ``m_axi_arvalid`` (-225.5 and -209.9 ps), ``m_axi_awvalid`` into the high
gate's enable (-142.8 ps), ``m_axi_rvalid`` into ``rvalid_pin`` (-126.1 ps) and ``rst_n`` into ``post_ready``
(-117.2 ps). Picture of the placement with the pins over the channel: nikau_rmc_place_timing.png.

The placement of the new floorplan is worse than the trial's on paths that do not touch the moved pins (``rst_n``
into ``m_axi_awvalid`` -134.1 ps with ideal clocks, the trial's not in its worst list), so its tree stage trails the
trial's; one placement of each kind does not separate the move from the placement's own variation.

The divider and posting counter mends
-------------------------------------

Two of the causes above were mended in the RTL (commit a651ac1): the divider's gate opens on the registered
``lite_phase`` alone, so ``rst_n`` no longer reaches its enable, and the accepted-posting pulse is registered beside
the posting counter before the increment. The top of that RTL (44,485 cells) was taken from the floorplan through
the global route with the kept flow at 6 threads, on the signed-off slice's final views (commit a651ac1):

.. list-table::
   :header-rows: 1

   * - Stage
     - Kept flow, RTL of commit c6b1b5f
     - RTL of commit a651ac1
   * - Placement, setup (ideal clocks)
     - -134.1 ps, TNS -8,297.2 ps
     - +1.4 ps, 125,991 um2 at 53%
   * - Tree stage, setup after its repair, slow corner alone
     - -188.8 ps (after hold repair)
     - -62.7 ps, TNS -350.7 ps (before hold repair)
   * - Tree stage, the flow's summary after hold repair
     - (-189.6 ps, TNS -5,847.0 ps)
     - -114.1 ps, TNS -8,843.6 ps, hold -169.7 ps
   * - Clock at SS
     - 397.9 to 673.3 ps
     - 362.0 to 618.1 ps, skew 256.1 ps; slices' flops 439.4 to 527.5 ps by their views
   * - Global route, slow corner alone
     - -225.5 ps, TNS -4,377.3 ps
     - -127.5 ps, TNS -4,590.0 ps, no overflow, 998,734 um

Neither mended path is among the global route's worst any more. The worst are now ``m_axi_rvalid`` into
``u_list_fetch.rvalid_pin`` (-127.5 ps) and ``m_axi_rlast`` into ``rlast_pin`` (-104.1 ps), port registers that
capture early, the east staging RAM into ``mrsp_data`` (-97.1 ps), and ``rst_n`` into ``post_ready``,
``m_axi_arvalid``, ``rx_ready``, ``m_axi_wvalid`` and ``lite_phase`` (-94.9 to -75.5 ps). The tree stage's hold repair
put in 8,452 buffers and stopped short of its margin, as on the kept flow. The flow's gate of 30 ps stopped the run
before detailed routing. How much of the gain comes from the two mends and how much from this placement alone is
not separated, since each RTL was placed once. Picture of the placement: nikau_rmc_place_rtl_timing.png.

Not run
-------

Detailed routing, the ECO and sign-off were not run on any of these layouts. The ECO's setup repair and the final
report still load three and two corners together and so misread the ``lite_clk`` crossings; that change is not
made. A hold repair at the tree stage with ``lite_clk``'s crossings left to one-corner sessions, as the ECO's hold
sessions do, was tried on the kept flow's tree stage and is not kept: it stopped at ``m_axi_wstrb[0]``'s scan input
(-122.2 ps after 8,626 buffers, against -183.2 ps at ``u_registers.wdata_pin[14]`` after 8,799), a register behind
the list fetch's delayed gates. ``scripts/bist_netlist.sh`` was not run. Since ``flow/load.tcl``, ``flow/cts.tcl`` and
``flow/global_route.tcl`` changed, ``make`` reruns the slice's tree and route stages too.
