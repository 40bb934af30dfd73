Top fourth build: the third build's routing, the signed-off slice, ECO again
=============================================================================

The slice whose ECO buffers its four ``scan_out`` ports passed sign-off (runs/rmc_slice_eco.rst, runs/signoff.rst).
Its abstract differs from the one that the top's third build was floorplanned, placed and routed on only in the
height of its obstructions (136.634 against 136.679 um; pins, size and supply pins the same), so the top was not
placed and routed again: its ECO was run again on the third build's routed database (``route.odb``), with the
signed-off slice's Liberty views and GDS, and with the ECO changes below. The stages before the ECO
were not run again and their stamps were left as they were, so ``make`` rebuilds this level from its floorplan: this
build is not what the committed flow makes from a clean checkout. The ECO and the final stage were run by hand
(``make run-nikau_rmc THREADS=8 CMD=...`` with ``ECO_BASE=route ECO_ROUND=1`` and ``flow/eco_round.sh``, then the
final stage's commands), from commit df717ee for the ECO scripts; its hold sessions read the constraints of commit e7edcba, whose
shift-mode window was later taken back (below), and the port register step of commit 400fa35 came after this ECO
and is not in it. Sign-off ran with the constraints of commit 6b6f037.

Causes found on the third build
-------------------------------

Port budgets counted from another register in the ECO than in sign-off
    The constraints' port budgets count from the register nearest the clock's mean arrival
    (``at_mean_arrival``), chosen when they are read. The ECO's hold sessions read them before any parasitics: on
    the third build's routed database at the slow corner in shift mode the mean was 191.7 ps with no wires and
    420.6 ps with them, and another register was chosen. ``s_axil_awvalid`` into ``u_registers.awvalid_pin`` read
    +9.4 ps of shift-mode hold in the ECO and -109.4 ps in sign-off. The hold sessions, the placement summary and the
    routed summary now read the wires first (commit df717ee). A probe of the fast shift session on the third build's
    repaired database then found 1,433 failing endpoints (-169.7 ps, ``araddr_pin[4]``) where the ECO had found 209.

Moved cells kept their old wires
    The ECO's clock step moved six clock buffers (``reports/eco_clock.txt``). Their nets' pins did not change, so the
    hold sessions timed them on the extracted wires of the old places; once routed, the east staging RAMs' clock
    came 92 ps after their collar registers' and hold at FF was -30.7 ps on 263 RAM inputs (``wd_in`` from
    ``observe_next``). Every net of a moved cell is now estimated from placement (commit df717ee).

Shift-mode inputs may change at the clock edge
    In shift the inputs have a minimum delay of 0 against that register. The AXI4-Lite registers are clocked through
    the divider's gate about 150 ps after the mean, so their input paths miss hold in shift, and the third build's
    shift repair put up to four HB4xp67 on each posting-link input, 0.4 ns at SS (setup -130.4 ps,
    ``post_data[100]``). Commit e7edcba gave the tester's window as 1.0 to 4.0 ns after the edge; the same probe then
    found 836 failing endpoints (-71.2 ps), scan inputs of the AXI4-Lite registers. CI's early sign-off of the top
    refused it (``input_delay/shift: dma_ready, m_axi_arready, m_axi_awready and 605 more: [1, 4] ns as written at
    SS (min at most 0, max at least 4)``): the window narrows a locked limit, and commit 6b6f037 takes it back. This
    build's ECO had already run its shift sessions with the window, so they did not repair these inputs. The cause
    is the divided clock's branch, 150 ps behind the mean; its fix is in the tree, not in the constraints.

DRC inside the slices
    The 42 M4.S.2 markers of the top's DRC lie inside ``u_slice0`` and ``u_slice2`` at slice x 94.43 to 94.47 um: a
    core M5 strap crossed the tag RAM 72 nm inside its pin edge, and the grid's VIA45 to the RAM's M4 supply bar
    there sat 37 nm from the router's wire ends at the RAM's pins (wire end at 94.428 um, via enclosure from
    94.465 um, against 40 nm). A count on the DEF (M4 signal wire ends within 40 nm of an M4 supply via on an
    overlapping track) finds 33 such ends in the slice of the third build and 33 in the signed-off slice, and none in
    the top's own routing. The slice's own DRC did not report them. The slice grid now keeps its M5 straps 0.3 um
    from every RAM's signal pin edge (commit 8e2b4cd, offset 0.828 um on the slice's floorplan); the signed-off
    slice predates the change, so the top built on it still has these markers.

The ECO on the third build's routing
------------------------------------

Both ECOs started from the same ``route.odb`` (setup -54.9 ps, 205 slew violators, 63 clock pins over 55 ps at TT
on the extracted wires, the flow's three-corner summary). The clock, slew and setup steps did the same as before
(12 clock drivers changed, 108 signal drivers grown, 45 nets split); the hold sessions differ:

.. code-block:: text

   session                 third build's ECO                          this ECO
   slow+fast, func         -47.5 ps, 736 failing -> +3.0 ps, 512 cells  -60.0 ps, 917 failing -> -15.9 ps (21 left), 824 cells
   slow+typical, func      (not kept)                                 -15.6 ps, 1 failing -> +0.4 ps, 0 cells
   fast, lite              (not kept)                                 -71.2 ps, 21 failing -> +3.1 ps, 28 cells
   fast, shift             -161.4 ps, 209 failing -> -25.0 ps, 427 cells  -4.1 ps, 2 failing -> +3.0 ps, 1 cell
   typical and slow, shift                                            met, no cell

The 21 endpoints left in the functional session are inputs from ``m_axi_rdata`` into the east staging collars'
registers (``wdata[255]`` and ``observe_next``, -15.9 ps at FF), which the repair leaves because the same paths are
tight in setup at SS.

After the ECO's detailed route (clean after its iterations, 0 violations) the flow's summary on the extracted wires
(functional mode, three corners in one session; the hold figure of such a session includes the divided clock's
crossings timed with the slow corner's latency, which is why the hold sessions run one corner apart):

==============================  ====================  ====================
Figure                          Third build's ECO     This ECO
==============================  ====================  ====================
Setup WNS (ps)                  -139.7                -69.9
Setup TNS (ps)                  -3,055.0              -1,033.9
Setup endpoints failing         135                   43
Hold WNS, FF (ps)               -30.7 (RAM wd_in)     -26.3 (RAM wd_in)
Slew violators                  28                    8
Clock pins over 55 ps at TT     9 (94.9)              2 (68.3)
==============================  ====================  ====================

The worst setup path is now ``rst_n`` into ``rx_ready`` (a reset input's path into an output's register); the worst
hold is still the east staging RAM's ``wd_in`` from the other collar's ``observe_next`` (-26.3 ps at FF), so the
moved cells' nets were not its whole cause. The final stage: 127,122 um2, 53%, SLVT 7.3%; the top's registers at
392.9 to 648.1 ps at SS, the slices' flops at 469.3 to 578.1 ps by their views, skew 255.2 ps (third build: 387.5 to
648.6 ps, 261.0 ps). Picture: runs/nikau_rmc_final_eco4.png.

Project scripts on this build
-----------------------------

``scripts/vt_mix.py build/nikau_rmc/final.odb``:

.. code-block:: text

   PASS vt_mix: 4525 of 62158 cells SLVT (7.3%, at most 25%); L 22777, R 34856, SL 4525

``scripts/clock_tree.tcl`` (both levels' final netlists and parasitics, from the top's ``clk`` port):

.. code-block:: text

   latest slow 690.9 ps dma_data[104]$_DFF_P_/CLK
   earliest slow 426.4 ps u_list_fetch.g_staging[0].u_ram.u_collar.observe[221]$_DFF_P_/CLK
   CLOCK slow sinks 55809 insertion_ps 690.9 skew_ps 273.4
   FAIL slow: insertion 690.9 ps over 590.0
   FAIL slow: skew 273.4 ps over 100.0
   CLOCK fast sinks 55809 insertion_ps 466.4 skew_ps 185.5
   FAIL fast: skew 185.5 ps over 100.0

``scripts/flat_timing.tcl`` (both levels flat, extracted parasitics):

.. code-block:: text

   FAIL func  slow setup WNS    -52.3 TNS      -84.6  hold WNS    -21.2 TNS      -29.8 (ps)
   FAIL func  fast setup WNS    126.7 TNS        0.0  hold WNS    -40.0 TNS     -833.0 (ps)
   PASS shift slow setup WNS   5365.9 TNS        0.0  hold WNS     16.8 TNS        0.0 (ps)
   FAIL shift fast setup WNS   5538.0 TNS        0.0  hold WNS    -26.3 TNS     -347.4 (ps)
   FAIL bist  slow setup WNS    -52.3 TNS      -84.6  hold WNS    -21.2 TNS      -29.8 (ps)
   FAIL bist  fast setup WNS    126.7 TNS        0.0  hold WNS    -40.0 TNS     -833.0 (ps)

After the second pass's ECO flat timing had -108.2 ps of setup at SS. ``scripts/scan_flush.py``,
``scripts/bist_netlist.sh`` and ``scripts/ir_sum.py`` were not run on this build (no time; IR was not run again,
since the grid did not change).
