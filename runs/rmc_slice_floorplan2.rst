Slice floorplan, channel widths
===============================

The slice's global route after its clock tree overflowed over data RAM 1 (rmc_slice_route.rst). The same pattern is
seen at placement. The floorplan now keeps each channel between the RAMs at its set width, and the rest of the core's
width lies at the two ends of the RAM row, open to the front strip. The tag channel is 6 um.

Cause
-----

The earlier floorplan scaled the pair channels (22 um) and the tag channel (14 um) until the row filled the core's
width, which gave channels of 40.8 um and 26.0 um. About 3,060 um2 of the 6,690 um2 of cells then lay between the
RAMs, most of it logic that serves no RAM pin. Logic in one channel reaches logic in another channel only across a
RAM, and only M5 and M6 pass over a RAM (its obstructions cover M1 to M4), so every such wire crosses on M6. At
placement about 900 nets crossed data RAM 1, about 500 of them between the pair channel (set state, stage C logic)
and the tag channel (stage B logic). Most of them crossed its upper half, where the logic in both channels lies, and
the M6 tracks there ran out. The crossing over the tag RAM and data RAM 2 was of the same size but did not overflow.

The tag RAM's orientation cannot remove the crossing. Both of its neighbours turn their backs to it, so its pins face
the back of data RAM 1 (R0) or of data RAM 2 (MY), and the order of the row is fixed by the plan.

Change
------

PAIR_CHANNEL and TAG_CHANNEL are now widths in um. The tag channel was cut from 14 to 6 um, which leaves room for the
pin escapes and halos but not for logic. The RAMs keep their order and orientations (D0 MY, D1 R0, tag R0, D2 MY, D3
R0), the row stays along the back edge, and the outline is unchanged (195.2 x 130.1 um core, 54.0% at the
floorplan). Each end of the row is 28.8 um wide and holds logic that reaches the front strip directly.

Comparison
----------

All placements started from the same netlist (40,737 cells, 9,751 flops) and used the committed placement scripts.
Overflow is that of a global route of the placed slice at a layer adjustment of 0.25, stopped after five extra
iterations, as in the route record. ``make congestion-rmc_slice``, which allows 50, ends with no overflow for both
the earlier floorplan and the first trial (12 extra iterations each).

============================================  =========  =========  ===========  =========  ========  ===========
Floorplan                                     WNS (ps)   TNS (ps)   Overflow     over D1    M4 / M6   Wire (um)
============================================  =========  =========  ===========  =========  ========  ===========
channels scaled to the width (committed)      +2.0       0.0        755          673        493/177   657,897
channels 22, 22 and 14 um, ends 24.8 um       +0.6       0.0        384          372        273/71    634,066
channels 22, 22 and 6 um, ends 28.8 um        +0.2       0.0        34           29         29/0      619,516
channels 16, 16 and 6 um, ends 34.8 um        -11.8      -18.8      1            0          0/0       630,711
============================================  =========  =========  ===========  =========  ========  ===========

With fixed widths the tag channel's logic and the pair channels' logic shrank from 831 and 2,233 um2 to 46 and
1,208 um2, and the nets between the pair channel and the tag channel fell from 494 to a handful. About 150 tag RAM
pins are still wired across data RAM 1 to the tag pipeline, which the placer put in the western pair channel and at
the western end. The last trial narrowed the pair channels too. It removed the rest of the overflow, but after setup
repair the path from data_set_b to data RAM 3's ce_in still missed by 11.8 ps. The third
row is the chosen floorplan. Its worst path runs from a register to u_tag_pipe.state_b[0] (+0.2 ps).

The floorplan and placement checks of scripts/check_targets.py all pass on the result (25 of 25).

After the clock tree
--------------------

Both placements were given their clock tree and hold repair with the committed scripts and routed in the same way
(adjustment 0.25, five extra iterations). The committed floorplan reproduced the route record's figures exactly.

==========================  =========  =========  =========  ===========  ========  =======  ========  ===========
Floorplan                   WNS (ps)   TNS (ps)   Hold (ps)  Overflow     M4        M5       M6        Wire (um)
==========================  =========  =========  =========  ===========  ========  =======  ========  ===========
committed                   -31.0      -569.1     +4.9       2,153        944       699      280       719,832
channels 22, 22 and 6 um    -32.4      -119.9     +3.8       1,175        244       818      80        695,852
==========================  =========  =========  =========  ===========  ========  =======  ========  ===========

The overflowing cells over data RAM 1 fell from 1,262 to 127 tracks, and the M6 overflow from 280 to 80. What is
left is mostly M5 (vertical) in the front strip below the western pair channel and over data RAM 1, which has not
been traced. The skew of the tree fell from 129.3 to 83.8 ps at the slow corner.

The CI run at commit 300100a placed the slice with this floorplan from a clean checkout and gave the same slack:

.. code-block:: text

   wns 0.2 ps
   tns 0.0 ps
   Design area 14346 um^2 56% utilization.

.. image:: rmc_slice_place.png

Macros are grey, flops blue, logic green, buffers orange, clock gates and pins red.
