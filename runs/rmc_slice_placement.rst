Slice placement
===============

The slice was placed from its derived floorplan: core 196.668 x 131.220 um at a starting utilization of 53.9%, the
five RAMs in a row along the back edge (D0 MY, D1 R0, tag R0, D2 MY, D3 R0), pair channels of 41.4 um and a tag channel
of 26.3 um, and 562 pins on M5 along the front edge at a 0.343 um pitch with clk in the middle. Global placement is
timing driven at a target density of 0.62, and the 10,246 scan flops are stitched into four chains by location
before detailed placement. Timing is the slow corner (SS, 0.63 V, 100 C), 5% OCV, RAMs derated by 10%, 30 ps of setup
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
==========  ==========  ===========  ==========  ================  ========================================

The second run's worst path, as reported, starts at stage_c_state and reaches u_tag_pipe.buffer_word through the
stage C decision logic (about 900 ps of logic). The fourth run's worst path starts at the data RAM read and ends at
the response queue (u_output.queue[1][58]), +5.5 ps.

Result
------

- 43,077 standard cells after repair (taps aside): LVT 35.6%, RVT 52.9%, SLVT 11.5%.
- Four chains of 2,562, 2,562, 2,561 and 2,561 flops.
- Every endpoint constrained, no constraint without a match, macros legal, every supply pin on its net.
- Not yet checked: clock tree, hold (the fast corner), global routing and congestion, the tap rule in signoff.

.. image:: rmc_slice_place.png

Macros are grey, flops blue, logic green, buffers orange, clock gates and pins red.
