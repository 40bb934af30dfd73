Slice placement
===============

The slice is placed from its derived floorplan: core 197.532 x 131.760 um at a starting utilization of 53.9% (latest
RTL), the five RAMs in a row along the back edge (D0 MY, D1 R0, tag R0, D2 MY, D3 R0), pair channels of about 41 um
and a tag channel of about 26 um, and 562 pins on M5 along the front edge at a pitch of about 0.34 um with clk in the
middle. Global placement is timing driven at a target density of 0.62, and the scan flops are stitched into four
chains by location before detailed placement. Timing is the slow corner (SS, 0.63 V, 100 C), 5% OCV, RAMs derated by 10%, 30 ps of setup
uncertainty and ideal clocks, with the committed slice constraints.

Runs
----

The first run timed the constraints' flow mode, in which scan_en is free. The worst paths were then scan_en to the
scan enable of every flop at 1 GHz behind a 450 ps input delay:

.. code-block:: text

   0* | ... | -1168.855 | ... | 12496 | u_set_state.g_set\[18\].value\[10\]$_DFF_P_/SE
   worst slack max -391.49
   tns max -2518596.50

That path is a shift path, which sign-off times at 10 ns, so placement now times the functional mode. The same
database read in the functional mode gave -29.0 ps and -85.4 ps. The worst path runs from the stage B set register
through the 256-way selection of the per-set state to the data RAM enables (reported for the RTL).

The second run repaired setup before detailed placement and lost the gain in legalization (-1.1 ps before, -40.3 ps
after, on stage_c_state to the tag write buffer). Setup repair now follows a first detailed placement, and a second
detailed placement legalizes its changes.

The third run left the scan_en net unbuffered, because its electrical repair saw scan_en as a constant in the
functional mode (a slew of 106 ns at the scan enables). Electrical repair now reads the constraints without case
analysis, and setup repair reads them again in the functional mode. That inserted 877 buffers in two nets.

==========  ==========  ===========  ==========  ================  ========================================
Run         WNS (ps)    TNS (ps)     flops       design area       change
==========  ==========  ===========  ==========  ================  ========================================
first       -391.5      -2,518,597   9,933       14,559 um2, 56%   flow mode timed
second      -40.3       -65.7        10,214      14,111 um2, 55%   functional mode, repair before legalizing
third       +5.6        0.0          10,246      14,166 um2, 55%   repair after legalizing
fourth      +5.5        0.0          10,246      14,418 um2, 56%   scan_en tree, no slew or capacitance miss
fifth       +1.5        0.0          10,682      14,695 um2, 56%   RTL update, same flow
sixth       +2.6        0.0          10,656      14,472 um2, 56%   RTL update, electrical repair after setup
seventh     +3.5        0.0          10,653      14,526 um2, 56%   RTL update, same flow
==========  ==========  ===========  ==========  ================  ========================================

The second run's worst path, as reported, starts at stage_c_state and reaches u_tag_pipe.buffer_word through the
stage C decision logic (about 900 ps of logic). The fourth run's worst path starts at the data RAM read and ends at
the response queue (u_output.queue[1][58]), +5.5 ps. The fifth and sixth runs' worst paths are of the same kind,
from a data RAM read to u_output.queue[2][48] (+1.5 ps) and to rsp_data[27] (+2.6 ps). The seventh run's worst
path runs from a data RAM read to the tracker state (u_trackers.state[1][0], +3.5 ps).

Result
------

Figures of the seventh run, which used the committed scripts on the latest RTL:

- 42,528 standard cells after repair (taps aside): LVT 36.0%, RVT 55.9%, SLVT 8.1%.
- Four chains of 2,663 or 2,664 flops.
- No slew, capacitance or fanout miss.
- Global route of the sixth run's placement (make congestion-rmc_slice): no overflow, 37% of the M2 to M6 resources
  used (M3 51%, M2 43%), 709,020 um of wire.
- Six outputs tied low by the slice, listed with the views for the top: mreq_tracker[4], rsp_data[3] and
  rsp_data[63:60].
- Every endpoint constrained, no constraint without a match, macros legal, every supply pin on its net.
- Not yet checked: clock tree, hold (the fast corner), routing, and the tap rule in signoff's early run.

.. image:: rmc_slice_place.png

Macros are grey, flops blue, logic green, buffers orange, clock gates and pins red.
