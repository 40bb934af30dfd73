Run C, closing stage: hold, slew and port registers on the routed top
=====================================================================

Run C (nikau_rmc_write_cap.rst) met setup at sign-off in every mode and corner, and left three items open: hold
(-2.0 ps at FF in func, -31.8 ps in shift), slew (17 pins over 320 ps at SS) and port register skew (74.4 ps against
50 ps). All three lay on routed paths, so the fix is a scripted stage on run C's finished ECO database,
``flow/eco_close.tcl`` (commit 387b4fe), run by ``make run-nikau_rmc CMD="flow/eco_stage.sh close"``. It extracts
``eco.odb``, makes its changes in two sessions on those wires, and hands them to the ECO's legalization, route of every
net and threshold step, after which the final stage and the stream run as before. The RTL, the slice and every stage
up to the ECO are run C's. The run was made in a copy of run C's build at 8 threads.

Causes and changes
------------------

- Port registers. Sign-off counts the registers of every port, and the tree stage's port register step leaves out the
  test ports. The 16 ``slice_scan_in`` and 16 ``scan_out`` registers stand at the south edge beside their pins, on
  two leaves fed through two wire buffers from a tree net 190 um north, and came +73 ps after the register mean at SS.
  The func session moves each group of port registers more than 30 ps late to a BUFx12 of its own, fed through
  repeaters at most 80 um apart from the tree net whose arrival puts the group on the mean, the first repeater beside
  that net's driver so that its other loads see one pin. A feed that leaves the group late is taken off and an earlier
  one tried. The emptied leaf buffer is removed, since the router refuses a pin that no guide reaches (DRT-0222 on the
  first attempt). The report ``eco_close_port_clocks.txt`` gives, on placement estimates for the new nets, the three
  groups at -10.6, +10.3 and +4.2 ps and the 1,092 port registers within -34.8 to +28.7 ps of a mean of 526.2 ps.
- Slew. The func session grows the drivers of loads over 290 ps at any corner and splits the nets whose loads stay over
  it, as the ECO round does: 23 drivers grown and 18 nets split. What is left over 290 ps is the ``scan_out[17]`` port
  (421.8 ps), which sign-off does not judge, and one input at 290.3 ps.
- Hold in func. Run C's threshold step swapped cells after the last hold session, and its hold repair had aimed at
  3 ps. The func session, with the slow, typical and fast corners loaded and ``lite_clk``'s hold left to the lite
  sessions, reads hold -1.7 ps on the extracted wires (sign-off -2.0 ps), and -32.6 ps once the port registers are
  moved. Every miss under 5 ps is mended where it starts: behind an input port's buffer, where the delay reaches no
  register path, or in front of the pin of a scan input, or of a data input that keeps 20 ps of setup. 555 delay cells
  (HB2xp67) were put in, 522 of them at scan inputs, and the session ends at +5.0 ps.
- Hold in shift. The shift mode times the AXI4-Lite inputs on ``clk`` against the ``lite_clk`` registers, which the
  tree puts about 52 ps after the register mean at FF. The ECO's shift sessions had left those endpoints out, because
  ``rst_n`` reaches the same registers within 250 ps of func setup. Here the delay goes behind the input buffers of
  ``s_axil_aresetn`` and ``s_axil_rready`` (one and two cells), which no ``rst_n`` path passes, and each step is
  checked against the func session's setup slack at that pin. The shift session reads -34.3 ps before and +4.9 ps
  after, with 63 delay cells.

Two passes
----------

The route of every net that follows the sessions moves what they aimed at, so the stage was run twice on the same
database, the second time from the first pass's ``eco.odb`` with wider aims (commit 36c3849: hold 8 ps on data
inputs and 10 ps on scan inputs, slew 260 ps). Each pass was judged afterwards in single-corner OpenSTA sessions on
the extracted wires (slow corner for setup and slew, fast corner for hold), with the flow's constraints of the mode.

- First pass (commit 2841d3c, aims 5 ps and 290 ps). 670 cells new or changed, one removed, 1,328 nets on new
  guides, routed clean. After its route: func setup -3.4 ps at SS (four ``mrsp_data`` and ``complete_record``
  endpoints), func and shift hold -7.2 ps at FF (four scan inputs of ``u_list_fetch.g_queue[2]``, which the first
  session had read at over 5 ps, and ``u_registers.response_error`` at -0.8 ps after its two delay cells), and ten
  cell pins over 320 ps at SS (worst ``place18186/A`` 370.3 ps). The likely cause, not traced further, is the port register
  groups' feeds on two level-two tree nets, which the session timed on Steiner estimates and the route then wired. On those wires the 1,092 port registers lay within -30.3 to +19.8 ps of a
  mean of 521.7 ps at SS.
- Second pass (commit 36c3849). No port register group was off by more than 30 ps. 102 drivers grown, 67 nets split,
  3,918 delay cells in func (3,754 of them at scan inputs) and 25 in shift; 4,112 cells new or changed and 8,190 nets
  on new guides. The detailed route took 8 iterations from 20,837 violations to 0. After it, the threshold step moved
  26 cells to a faster flavour. On the extracted wires after that step: func setup +7.3 ps at SS (worst a staging RAM
  data input, ``wd_in[164]``, which read -24.8 ps before the step), func and shift hold +4.0 ps at FF, shift hold +6.3
  ps at SS, and over 320 ps at SS only ``input556/A`` (365.4 ps, the input buffer of a port, behind the port's own
  wire), ``place18178/A`` (321.2 ps), the ``scan_out[17]`` port and the slice pin ``u_slice2/cfg_seed[5]``.

Run
---

==============================  ====================================  ====================================
Figure                          Run C after its ECO round, sign-off   Second closing pass, own checks
==============================  ====================================  ====================================
Setup at SS, func               +6.8 ps                               +7.3 ps
Hold at FF, func                -2.0 ps (10 endpoints)                +4.0 ps
Hold at FF, shift               -31.8 ps (23 endpoints)               +4.0 ps
Cell pins over 320 ps at SS     17, worst ``_57440_/A1`` 368.8 ps     2: ``input556/A`` 365.4 ps and
                                                                      ``place18178/A`` 321.2 ps
Port register skew at SS        74.4 ps (32 of 1,092 over 50 ps)      34.1 ps at sign-off (0 over 50 ps)
Top's registers at SS           465.4 to 599.3 ps, skew 133.8 ps      465.3 to 562.5 ps, skew 97.2 ps
(final report)
Standard cells, SLVT share      66,821, 8.9%                          71,477, 8.4%
Detailed route                  0 violations                          0 violations, 8 iterations
==============================  ====================================  ====================================

The own checks are single-corner OpenSTA sessions on the extracted wires with the flow's constraints of each mode
(the cell pin count leaves out ports and slice pins, as sign-off's does: ``scan_out[17]`` and
``u_slice2/cfg_seed[5]`` are over 320 ps too). The final report loads the three corners together and reads setup
-86.9 ps and hold -54.4 ps, which are such mixed readings (run C: -70.1 ps and -83.8 ps, against +6.8 ps and -2.0 ps
at sign-off).

.. image:: nikau_rmc_final_close.png

Its whole sign-off run (runs/signoff.rst) ends ``SIGNOFF FAIL nikau_rmc (not signed off): 28 passed; failed:
electrical``: slack and clocks pass, and electrical fails on the two slow pins above.

Third pass
----------

A third pass (commit 2e5a6ba) moves an input buffer whose input pin stays over the slew aim beside its port: four
were moved, ``input556`` of ``s_axil_wdata[0]`` by 133.6 um, with 17 drivers grown, 20 nets split and 262 delay cells.
It ran on a copy of the second pass's database at 2 and then 3 threads beside the sign-off run, and routed clean. The
own checks after its threshold step read func setup +7.7 ps at SS and no cell pin over 320 ps at SS (only the
``scan_out[17]`` port and the slices' ``rel_set[6]`` pins); after its route, before that step, func hold +5.2 ps and
shift hold +0.5 ps at FF. Before the threshold step, setup read -20.3 ps at ``dma_data[18]/SI`` in func: a scan input
is exempt from the stage's setup guard, but the head of chain 16 is timed from its ``scan_in`` port with the port's
budget of 400 ps, so a delay cell there costs setup. The threshold step recovered it. The third pass has had no sign-off
run (a whole run of the top takes about 2 hours 25 minutes at 12 jobs).
