Top sixth build: routed on the signed-off slice, with and without the ECO
=========================================================================

The top's placement and tree on the signed-off slice's final views (runs/nikau_rmc_tree_stage.rst, ``rst_n``
between the receive and posting links, commit 46c5e1b) were routed with the committed flow. The stages were run by
hand with make's level settings (``make run-nikau_rmc THREADS=12 ROUTED=... CMD='openroad ... flow/STAGE.tcl'``),
since the signed-off slice's ECO stamp predates the ECO's threshold step and ``make`` would run the slice's ECO
again before the top. The checkout was commit d9f3a2d, whose flow files are those of the build.

Routing
-------

``flow/global_route.tcl`` at 12 threads, 4 minutes 34 seconds: no overflow on any layer (M2 12.4%, M3 9.8%, M4
10.6% of resources), 993,655 um of wire on 61,479 nets. Setup at SS after global route, with the flow's estimates:
-167.0 ps (TNS -6,558 ps), worst ``u_slice0``'s ``scan_out[2]`` to the top's ``scan_out[2]``, then ``rst_n`` into
``rx_ready`` (-159.4 ps), ``post_ready`` (-151.5 ps), ``m_axi_awvalid`` and ``m_axi_arvalid`` (-140.5 and -140.3 ps),
and the list fetch's write count into a clone of its high gate (-122.7 ps). The flow's gate of 30 ps before detailed
routing was waived with ``ROUTE_SETUP_WAIVED=1`` for this pass, which is to be judged whole.

``flow/detail_route.tcl`` at 12 threads, 19 minutes (16 minutes 27 seconds in the router): clean after seven
iterations (17,190, 1,965, 996, 43, 6, 6 and 0 violations), no antenna violation, 870,387 um of wire.

Final stage without the ECO
---------------------------

``flow/final.tcl`` and the final stage's reports on ``route.odb`` (``ROUTED=route``), 8 threads, 20 minutes. The
flow's summary on the extracted wires, with both corners loaded (``reports/final_summary.txt``):

.. code-block:: text

   wns -46.7 ps
   tns -1543.3 ps
   hold -221.9 ps
   hold tns -6605.7 ps
   clock slow: 16061 sinks, insertion 375.6 to 639.5 ps, skew 263.9 ps
   clock slow: 4 block clock pins at 244.1 to 244.8 ps, their flops at 451.6 to 569.2 ps by the views; both levels 375.6 to 639.5 ps, skew 263.9 ps
   clock fast: 16061 sinks, insertion 257.6 to 429.6 ps, skew 172.0 ps
   clock fast: 4 block clock pins at 155.3 to 155.7 ps, their flops at 288.8 to 385.1 ps by the views; both levels 257.6 to 429.6 ps, skew 172.0 ps
   Design area 126946 um^2 53% utilization.

On the extracted wires setup is 120 ps better than the global route's estimate: 21 endpoints fail, the worst
``rst_n`` into ``rx_ready`` (-46.7 ps) and ``post_ready`` (-37.0 ps), and the AXI4-Lite ``request_write`` register
into the ``base`` registers (-38.8 ps and seven more within 10 ps of it). The listed hold misses are the east staging
collar's observation flop into ``mrsp_data[255]`` (-37.3 ps) and the posting-link inputs into ``g_dispatch[0]``'s
``posting_data`` (-33.6 ps); the summary's -221.9 ps is the flow's two-corner session, in which a divided clock gets
the slow latency up to its divider at the fast corner too (the ``lite_clk`` registers). The electrical report lists
239 violations at the corners loaded, the worst the input buffers of the east edge (``input587/A`` 625.9 ps of slew
against 320 ps). Cells: 60,779 standard cells, 7.3% SLVT (``reports/final_vt.txt``). Picture:
runs/nikau_rmc_final6.png.

The slow input pins are the AXI4-Lite write data inputs (``s_axil_wdata[0]`` to ``[31]``), whose pins sit at the
north edge in the channel between ``u_slice0`` and ``u_slice1`` (x about 356 to 364 um): their input buffers were
placed in the spine, about 146 um below the pins (``input587`` at 360.5, 202.5 um for the pin at 359.9, 349.1 um,
read from ``route.odb``), so the port's driving cell drives the whole channel wire.

The ECO
-------

A copy of the routed build folder was taken through one ECO round, the ECO's threshold step and the final stage, as
the ECO stage's recipe runs them (``flow/eco_round.sh`` with ``ECO_BASE=route ECO_ROUND=1 ECO_HOLD_MARGIN_PS=3`` and
the hold sessions of ``flow/stages.mk``, then ``flow/extract.tcl`` and ``flow/eco_vt.tcl``), at 5 threads beside the
whole sign-off of the build without it, from a checkout of commit d9f3a2d. It took 1 hour 15 minutes to
``eco.odb``.

On the extracted wires at the start (three corners loaded): setup -46.7 ps on 79 endpoints, 239 slew violators, 68
clock pins over 55 ps at TT. The electrical steps grew 122 drivers and split 46 long nets with a buffer (among them
the AXI4-Lite write data wires above). The port register step put 113 BUFx4 (L) delay cells in front of the clock
pins of 315 port registers that came more than 30 ps ahead of the register mean (546.2 ps at SS), leaving none early;
134 port registers stay more than 30 ps late (518.3 to 660.4 ps at SS in all). The setup repair began at -92.7 ps
(``dma_data[4]``, after the delay cells) and ended at -26.9 ps on ``rx_ready`` (100 cells resized, 63 of them to a
faster threshold flavour, 22 pin swaps). The hold sessions:

.. code-block:: text

   session              before                                   after
   slow+fast, func      -61.9 ps, 1,598 failing, setup -5.6 ps    -7.8 ps, 4 failing, 1,944 cells
   slow+typical, func   -4.5 ps, 3 failing                        -4.5 ps, 3 failing, 0 cells
   fast, lite           -28.0 ps, 14 failing                      +3.1 ps, 23 cells
   typical, lite        +11.7 ps                                  no change
   fast, shift          -168.8 ps, 255 failing                    +3.0 ps, 410 cells
   typical, shift       +6.6 ps                                   no change
   slow, shift          +9.2 ps                                   no change

The ECO route routed every net again: clean after five iterations (18,283, 1,888, 973, 24 and 0 violations), 39
minutes 34 seconds at 5 threads. The flow's summary on its extracted wires (``reports/eco_after_summary.txt``):
setup +2.8 ps with no endpoint failing, hold -178.0 ps on 281 endpoints (the two-corner session), 32 slew violators,
no capacitance or fanout violator, 32 clock pins over 55 ps at TT (worst 130.4 ps). The threshold step moved three
cells (``input4`` R to SL, ``rebuffer24969`` L to SL) and took setup to +5.6 ps.

The final stage on ``eco.odb`` (``ROUTED=eco``, 5 threads, 21 minutes), the flow's summary:

.. code-block:: text

   wns 5.6 ps
   tns 0.0 ps
   hold -178.0 ps
   hold tns -5769.7 ps
   clock slow: 16061 sinks, insertion 394.2 to 642.6 ps, skew 248.4 ps
   clock slow: 4 block clock pins at 252.6 to 256.1 ps, their flops at 460.1 to 580.6 ps by the views; both levels 394.2 to 642.6 ps, skew 248.4 ps
   clock fast: 16061 sinks, insertion 261.1 to 439.3 ps, skew 178.1 ps
   clock fast: 4 block clock pins at 157.4 to 160.8 ps, their flops at 290.8 to 390.1 ps by the views; both levels 261.1 to 439.3 ps, skew 178.1 ps
   Design area 127244 um^2 53% utilization.

63,431 standard cells, 7.1% SLVT. The listed hold misses are the east staging collar's ``observe_next[218]`` from
``m_axi_rdata[218]`` (-16.5 ps) and dispatch queue 1's entries (-12.2 ps). This is the first top on the signed-off
slice whose setup is met in the flow's report. Picture: runs/nikau_rmc_final_eco6.png.

Sign-off of the build without the ECO (unfinished)
--------------------------------------------------

``signoff run signoff/nikau_rmc.toml -j 8 --record`` from a checkout of commit 0303ca6 (the flow of d9f3a2d), on the
routed build without the ECO, started at 04:01 UTC. The machine was replaced about 2 hours 25 minutes in, which ended
the run: it gave no verdict and wrote no row of runs/signoff.csv. The checks it had reported by then:

.. code-block:: text

   PASS  lock, size, design, structure, equiv, bench (15 of 15), coverage, gatesim (24 of 24), placement, mutants,
         crossings, power, grid, parasitics, corners, ir, lvs (7 of 7)
   PASS  drc          3 of 3; the deck ran on 490 of the die's 2,450 windows, and 513,794 markers in 17 rules of
                      the kit's stock blocks were not judged
   OPEN  rtl          the tool: row's figures again: 31 of 621 outputs, 11,970 of 15,900 registers and 719 of
                      2,126 macro inputs differ; 664 registers of the RTL and 327 of the netlist find no partner
   OPEN  electrical   slew over 320 ps on 231 pins at SS, 120 at TT, 112 at FF; worst input587/A, 625.9 ps (SS);
                      worst at FF place17914/A, 504.3 ps
   OPEN  slack        setup -48.4 ps at SS in func and bist (rst_n into rx_ready, 48 endpoints); hold in func
                      -34.5 ps at SS (post_data[119] into g_dispatch[0]'s posting_data, 37 endpoints), -33.5 ps at
                      TT (69), -37.3 ps at FF (the east staging collar's observe[1] into mrsp_data[255], 447);
                      hold in shift -128.1 ps at SS (78), -113.0 ps at TT (109), -108.4 ps at FF (498), worst
                      s_axil_arvalid into arvalid_pin

Not reported when the run ended: routing (its checker had begun tile 17), clocks, sdc, constrained, exceptions,
levels, goals, faults and record. The mutant survivors are those of the earlier runs (tb/README.rst). The DRC passed
on the same sample rule set whose ``M4.S.2`` markers the third build had; the slice under this build has the grid's
strap offset.

The shift-mode hold misses are the AXI4-Lite inputs into their port registers, which the ECO's shift session repairs
(-168.8 to +3.0 ps in the flow's fast session above); the functional hold misses at FF are those the ECO's
slow+fast session works on. The setup miss is the flow's ``rst_n`` path, 1.7 ps worse in sign-off than in the flow.

The project's scripts on the same build (from the same checkout):

- ``scripts/check_targets.py nikau_rmc``: 52 passed, 0 failed; the 23 chains of the assembled design hold 2,301 to
  2,477 flops, 7.6% apart.
- ``scripts/vt_mix.py`` on the final database: 4,421 SLVT cells of 60,779, 7.3% (at most 25%), PASS.
- ``scripts/scan_flush.py``: PASS, every one of the 23 chains flushed and checked at its scan output, 10 minutes.
- ``scripts/four_state.sh``: PASS on the RTL and on the routed netlists, 400 cycles, no control output unknown after
  reset.
- ``scripts/bist_netlist.sh``: PASS on the synthesized and the routed netlists; the faulty run names
  ``u_slice1.g_data_ram[1]`` bit 7.
- ``scripts/rtl_equiv.sh`` was started and its result was not read before the machine was replaced.
- ``scripts/clock_tree.tcl``, ``scripts/flat_timing.tcl`` and ``scripts/ir_sum.py`` were not run on this build.

Sign-off of the build after the ECO (not obtained)
--------------------------------------------------

``signoff run --only parasitics,slack,clocks,electrical,corners`` on the ECO's build, beside the whole run above:
at ``-j 5`` the kernel's out-of-memory killer ended OpenROAD (signal 9) in the bist mode's timing at SS, 45 minutes
in; at ``-j 2`` the run was ended with the machine. No sign-off figure exists for the top after the ECO; its figures
are the flow's (setup +5.6 ps above). The top's timing sessions in sign-off took 7 to 10 GB each, and the whole run
beside them reached 20 to 23 GB.
