Layout of the mended RTL
========================

Five faults against the specification were mended in the RTL, and two checks that had been eased were restored.
Both levels were laid out again from the result (commit c6b1b5f, the slice's RTL of commit 0989fb8), on a machine
whose build folders had been lost, at 8 threads for the slice and 6 for the top.

The mends
---------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
     - Test
   * - A register write taken before ``s_axil_aresetn`` was lost in 6 of 9 cases
     - the channel reset cleared the held address and data and the write request before the core side acted
     - the channel reset clears ready, valid and read state only; a write with both halves taken acts and its response is dropped (commit 9c55d08)
     - ``+test=reset_lite``, every order of address and data, reset at t+1 to t+3
   * - A slice kept 8, 6, 6 and 5 segment reads in flight with 1 to 4 slices busy
     - admission took a new operation only while four trackers were free
     - admission counts the operations in stages A to C that can still take a tracker (commit 0989fb8); at most ``MISS_TRACKERS`` + 4 operations pass the hold at 32
     - ``+test=fetches``, 1,500-cycle reads
   * - A burst to one slice stopped both links for every slice
     - the ingress stopped while any dispatch queue lacked room
     - each link has a held entry and stops only when its own next operation cannot enter its slice's queue (commit debec29)
     - ``+test=workload`` over seeds 1 to 5 and a burst
   * - A replayed header matched a posting that had never left the cache as kind 2
     - the kind followed whether the header had missed at arrival
     - a bit a way in the tag word marks a posting moved in from the segment (commit 0989fb8)
     - ``+test=kinds``, the posting C of the problem sequence at 200 to 420 cycles
   * - ``MISS_TRACKERS`` 17 to 24 did not elaborate
     - a cast to 5 - ``$clog2(MISS_TRACKERS)`` bits
     - a constant mask of the tracker number, and a range check (commit 0989fb8); the top's case analysis and both sign-off lists of tied outputs follow the slice's default (commit 4303ac0)
     - ``tests/miss_trackers.sh`` at 9, 12, 16, 17 and 24

The eased checks: the top's tree now feeds the divider's gate from the tree net that puts the ``lite_clk``
registers on the ``clk`` registers' mean, so the register port's budgets count from the edge of the NIC's master
(commits 319d93e and 58f60e8), and the flat timing derates the slices' 20 ``fakeram_256x128`` instances as the slice
does (commit 4303ac0). Neither has been judged on a routed top.

A registered variant of the slice's admission flag (the same decision, 46,669 cells) was written after the slice's
layout had started and is not in the RTL.

Slice
-----

- Synthesis: 46,967 cells (46,357 before the mends), 9,935 clock sinks.
- Placement: setup +31.2 ps, 14,812 um2 at 56%.
- Tree: setup +30.5 ps, hold +1.1 ps; the clock at SS 266.6 to 335.3 ps (skew 68.8 ps), at FF 160.4 to 218.1 ps.
- Global route: no overflow, 728,024 um; setup -151.3 ps on the route's estimates before repair and +19.8 ps after it,
  hold +10.0 ps.
- Detailed route: clean after eight iterations (22,341, 3,761, 2,579, 98, 26, 22, 22, 0), 21 minutes 47 seconds.
- ECO: at the start, three corners extracted, setup -25.5 ps (23 endpoints), hold -6.2 ps (25), 155 slew violators, 43
  clock pins over 55 ps at TT (worst 79.8 ps). After the first round's route setup +3.8 ps, hold +3.5 ps, 2 slew
  violators, 6 clock pins over 55 ps (66.0 ps). The second round found setup met at +3.8 ps and repaired hold alone;
  after its route setup read -14.4 ps (9 endpoints), hold +3.3 ps. The threshold step moved 19 cells to a faster flavour:
  setup +12.8 ps, hold +3.3 ps.
- Final stage: 15,655 um2 at 59%; 54,469 cells, LVT 28.0%, RVT 58.5%, SLVT 13.5%; the clock at SS 256.2 to 334.7 ps
  (skew 78.5 ps), at FF 157.2 to 223.8 ps; four chains of 2,482 and 2,483 flops. Picture: rmc_slice_final_mends.png.

Its whole ``signoff run`` (``-j 6 --record``) was stopped after 11 minutes, once ``electrical`` had failed on
``port_buffers``: four BIST inputs (``bist_address[0]``, ``bist_compare``, ``bist_op[0]``, ``bist_op[1]``) met a flop
or a gate with no buffer. The slice buffers no port at placement, and on earlier builds hold repair had put a buffer
on each of these. Before it stopped, 15 checks had passed, among them slack (54 of 54), equiv, LVS, grid, crossings and
corners. The ECO's first round now buffers such inputs (commit ac1f7e0), and ``flow/eco_inputs.tcl`` applies the same
step to this build's ECO database as a scripted stage, followed by the ECO's legalization and route, the threshold
step, the final stage and the views (the commands are those of the Makefile's recipes, run in order). The first
version moved each port to a new net and left its loads on the net that bears the port's name; after its route
(setup +11.7 ps, hold +3.5 ps, the threshold step moving nothing) a second whole run passed 15 checks, electrical among
them, and failed ``structure``: the netlist names that net after the port, so the port and the buffer read as two
drivers of one net and the buffer's input as undriven. The port now keeps its net (commit e25beb4), and the stage
was run again from the ECO database without the buffers: clean after its route, setup +8.9 ps, hold +2.6 ps (the
route of every net again gave 2.8 ps less than the first time), the threshold step moving nothing; 54,473 cells,
SLVT 13.5%, 15,655 um2; the clock at SS 254.3 to 333.0 ps (skew 78.8 ps), at FF 156.1 to 222.4 ps.

The third whole run passed structure and slack (54 of 54) and failed ``electrical`` on slew at FF: 6 pins over
320 ps in every mode, worst ``place14443/A`` at 327.2 ps and ``_67512_/A2`` at 326.5 ps. The ECO's slew repair
grows drivers by the slow corner's slew, and the route of every net again had left these pins a few ps over at the
fast corner. The threshold step now also gives the drivers of pins over the slew limit at any corner a faster flavour
of the same footprint (commit 8f2ae6d). Run on this build's ECO database, it moved ``place15084`` from BUFx10 L to SL
in two passes, with setup +8.9 ps and hold +2.6 ps unchanged; the final stage, the stream and the views followed. A
fourth whole run (``-j 10 --record``) again passed structure, equiv, LVS, bench, coverage, crossings, macros, slack and
corners, and failed ``electrical`` on the same pins: ``place14443/A`` still reads 327.2 ps at FF and ``_67512_/A2``
324.3 ps. The faster flavour of the one driver it found did not reach these loads, whose slew comes from the wire. A
buffer that splits the net, with a route of its own, is the repair that remains; it was not run. The fourth run also
failed ``clocks``: 6 clock pins over 60 ps at TT, worst 66.1 ps at ``u_tag_ram.u_collar.observe[68]``, the six that
the ECO's report had over 55 ps. It ended SIGNOFF FAIL with 25 checks passed.

A scripted slew stage (``flow/eco_slew.tcl``, run by ``flow/eco_stage.sh slew`` at commit 1802931) then worked on
the same ECO database. The six signal pins sit on two long nets whose drivers were already SLVT buffers with edges of
9.5 and 16.7 ps (``wire22947``, BUFx16f, 44 loads; ``place15084``, BUFx10, 42 loads), so their slew came from the wire
and no flavour or size of the driver could mend it. The six clock pins hang on one leaf (``clkbuf_leaf_39_clk_regs``,
BUFx16f, 20 registers of the tag RAM collar over 28.4 um), which the clock step had grown and moved in both rounds.
The stage extracted the database, split the leaf in two with a second BUFx16f on the same input net (10 registers
each), and, with the slew aim of 290 ps at every corner, grew three drivers and put a BUFx4f in front of the far loads
of three nets (26 pins had been over 290 ps). Eight cells changed, 13 nets lost their wires, and the route of every
net was clean after five iterations (21,228, 3,358, 2,473, 110, 0).

.. list-table::
   :header-rows: 1

   * - Figure, flow's report
     - Fourth run's layout
     - After the slew stage
   * - Setup at SS
     - +8.9 ps
     - -8.9 ps after the route, +12.1 ps after the threshold step (7 cells to SL)
   * - Hold
     - +2.6 ps
     - +2.1 ps
   * - Slew over 320 ps (sign-off, FF)
     - 6 pins, 327.2 ps
     - none, worst 289.2 ps
   * - Clock pins over 60 ps at TT (sign-off)
     - 6, 66.1 ps
     - none, worst 56.2 ps
   * - Cells, SLVT
     - 54,473, 13.5%
     - 54,477, 13.5%

The clock at SS reads 254.2 to 330.4 ps (skew 76.2 ps), at FF 155.7 to 220.2 ps. The final stage, the stream and the
views followed. The fifth whole run failed only on the two pending rows of these misses, since nothing failed under
them, and the sixth, with the rows removed, ended SIGNOFF PASS (runs/signoff.rst). Picture: rmc_slice_final_slew.png.
The rounds' clock step now also splits a leaf that growing and moving leave over the limit (commit 1802931), which
no round has run yet.

Top
---

The top was built in a build folder of its own on the slice's tree-stage views (``make VIEW_STAGE=cts
ROUTE_SETUP_WAIVED=1 views-rmc_slice route-nikau_rmc``), to start before the slice's final views.

- Synthesis: 44,445 cells. Die 696.3 x 350.5 um.
- Placement: setup +4.7 ps, 125,498 um2 at 53%. Picture: nikau_rmc_place_mends.png.
- Tree: the divider's gate fed from ``clknet_3_2_0_clk`` left the 111 ``lite_clk`` registers 36.2 ps ahead of the
  register mean (515.7 ps at SS), since the tree's levels stand about 70 ps apart there; a trial of the stage with the
  delay cells of commit 58f60e8 put them at +4.8 ps with two cells. Setup -147.6 ps (TNS -12,484.0 ps), hold -189.2 ps
  in the flow mode with both corners loaded; the clock at SS 392.2 to 612.6 ps (skew 220.3 ps), at FF 262.5 to 415.6 ps.
  The worst paths are ``rst_n`` into ``m_axi_awvalid`` (-147.6 ps) and into the divider's gate enable (-108.7 ps, since
  the gate is now clocked about 220 ps ahead of the mean), and the list fetch's ``beat_slot_read`` into ``mrsp_data``
  (-134.3 ps). 54 clock gates got 106 delay cells for their enables.
- Global route: no overflow, 1,001,907 um; setup -224.8 ps (TNS -9,520.0 ps), hold -206.0 ps on estimates, the gate of
  30 ps waived.
- Detailed route: clean after five iterations (17,795, 2,151, 1,106, 16, 0), 34 minutes 46 seconds.
- ECO, one round, on the slice's final views before its input buffers, run by hand with the ECO and final recipes'
  commands: at the start setup -104.1 ps (95 endpoints), hold -164.3 ps (430), 462 slew violators, 59 clock pins over
  55 ps at TT (worst 127.4 ps). After its route setup -102.8 ps (53 endpoints), hold -117.8 ps (107), 86 slew
  violators, 65 clock pins over 55 ps (87.7 ps). The threshold step moved 52 cells: setup -78.0 ps (26 endpoints).
- Final stage: setup -78.9 ps (TNS -1,086.7 ps), worst ``u_slice2`` into ``scan_out[11]``, the slices' unregistered
  scan outputs, then -59.1 and -48.8 ps, among them ``rst_n`` into the divider's gate enable; hold -117.8 ps in the
  flow's three-corner summary. 127,877 um2 at 53%; 64,604 cells, LVT 35.4%, RVT 55.4%, SLVT 9.3%. The clock at SS
  373.0 to 614.6 ps (skew 241.6 ps) with the slices' flops at 427.3 to 521.5 ps by their views, at FF 249.7 to
  424.9 ps. Streamed without a mend message. Picture: nikau_rmc_final_mends.png.

Flat timing and the clock across both levels
--------------------------------------------

``scripts/flat_timing.tcl`` and ``scripts/clock_tree.tcl`` were run on this top's final stage with the signed-off
slice's netlist and its sign-off parasitics (commit 191ff88, the six flat runs side by side), the slices' 20
``fakeram_256x128`` derated as the slice derates them:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (TNS)
     - Hold WNS (TNS)
     - Worst path
   * - func, bist slow
     - -122.3 ps (-363.9)
     - -34.3 ps (-401.6)
     - ``u_slice2`` into ``scan_out[11]``; hold ``m_axi_rdata`` into the east staging collar's ``observe_next``
   * - func, bist fast
     - +31.3 ps
     - -31.7 ps (-4,054.4)
     - hold as at slow
   * - shift slow, fast
     - +5,251.5, +5,419.1 ps
     - -48.9, -40.2 ps
     - hold as at slow

The clock reaches 56,190 pins at 397.8 to 657.7 ps at the slow corner (skew 260.0 ps), earliest the list fetch's
``ring_tracker`` registers and latest the ingress's ``header_held_data``, and at 265.7 to 454.0 ps at the fast corner
(skew 188.3 ps), against 590 ps and 100 ps. Both scripts fail, as listed in ``signoff/pending``.

Four-state check and the RTL comparison
---------------------------------------

``scripts/four_state.sh`` had stopped at elaboration since the ingress's held entries (commit debec29): Icarus does
not take a variable index into both dimensions of ``header_after`` inside the blocking loops
(``rmc_ingress.sv`` lines 146 and 151). Commit 08933c3 selects the two order vectors first, the same logic, and the
script passes on the RTL (16 reset cycles and 400 after, no unknown output). The build folder held no synthesized
top, so the netlist half was not run. ``scripts/rtl_equiv.sh`` proves the RTL of commit 08933c3 equal to the top's
netlist synthesized from commit a651ac1 (15 minutes, PASS), so the change alters no logic.

Not run
-------

The top's tree with the delay cells of commit 58f60e8 has been run only as a trial of the stage, not in this build.
No sign-off of the top on this RTL exists. The top's build folder is a trial folder outside ``make``'s stamps, and it
is lost with the machine.
