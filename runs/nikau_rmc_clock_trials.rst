Top clock tree: where the insertion goes, and three trials
=========================================================

The top's third build (runs/nikau_rmc_third_pass.rst) reached its registers at 424.6 to 665.3 ps at the slow corner
after its tree stage, against 590 ps from the ``clk`` port to every flop and 100 ps of skew across both levels. These
runs read where that time goes and tried four changes to the tree stage. All of them started from the third
build's ``place.odb``, on the slice views that the build used, each in a build folder of its own, with
``flow/cts.tcl`` run alone (``make do-nikau_rmc STEP=flow/cts.tcl THREADS=1`` or 2) from a checkout of commit
05a0ea5 with the changes named below, which were not committed.

The figures are from ``scripts/clock_arrivals.tcl`` on each run's ``cts_tree.odb`` (after the tree, the RAM clocks
and the slices' trunk, before the gate delay cells and setup repair): slow corner, functional mode, wires estimated
from placement with the clock's on M5, as the tree stage times them. ``lite_clk`` registers count with their
latency from the ``clk`` port.

Where the time goes (third build, ``cts_tree.odb``)
----------------------------------------------------

.. code-block:: text

   all       16167 registers, 425.6 to 620.8 ps, mean 536.6, 1st and 99th percentile 435.8 and 603.4
   ungated    3282 registers, 425.6 to 520.1 ps, mean 451.2
   gated     12885 registers, 471.7 to 620.8 ps, mean 558.3
   gates       115 with registers, clock pins at 414.6 to 508.1 ps

- The tree builder hangs each clock gate about as late as the registers beside it, so a gated register comes one
  gated sub-tree later than an ungated one: 107 ps between the two means. The tree stage's later steps add the 65
  delay cells of ``delay_late_gates`` in front of 35 gates whose enables missed setup, which took the latest
  register from 620.8 to 665.3 ps (the stage's summary).
- The earliest register's clock path (``report_checks -format full_clock_expanded``): the port reaches the first
  buffer at 59.5 ps with a slew of 122 ps; two wire buffers that placement's electrical repair put on the port's net
  (``wire24578``, ``wire24577``) bring it to the builder's root buffer at 188.1 ps; five levels of the builder's
  H-tree of BUFx12 buffers take 46 to 50 ps each, to 414.9 ps; a wire buffer and the leaf bring it to 449.5 and
  524.5 ps (for this register the leaf's 74.6 ps on a 58 fF net). The plan's estimate was 250 ps at the top.

Trial 1: gated branches moved up the tree
-----------------------------------------

A procedure added to ``flow/clock.tcl`` after the builder moved each gate whose registers came more than 15 ps
after the ungated registers' mean to the net of the register tree, within 120 um, whose arrival would put its
registers at that mean, and measured and corrected the choice six times, as the RAM clocks are hung.

.. code-block:: text

   clock: 3282 ungated registers at 445.0 ps (slow), 115 gates on their tree
   clock: 115 gated branches moved earlier, now -99.5 to +211.7 ps from the ungated registers' mean

It failed: 47 of the 115 gates chose the same upper net (``clknet_1_0_1_clk``) and the 20 and 18 next ones two
others, and the load that they added made those nets slower than measured, so the corrections swung between early
and late. The run was stopped after this step and the procedure was not kept. It would also have taken from each
gate's enable the time that its registers gained, where 35 enables already missed setup by up to 167.9 ps.

Trial 2: the builder's latency balancing
----------------------------------------

``CTS_NO_INSERTION_DELAY`` left out of ``flow/nikau_rmc.mk``, so that the builder pads the ungated branches with
delay buffers to the gated ones (88 delay buffers). A second run with ``-balance_levels`` added gave the same 88
delay buffers and register mean and was stopped.

.. code-block:: text

   all       16167 registers, 540.1 to 690.9 ps, mean 612.5, 1st and 99th percentile 571.7 and 660.0
   ungated    3282 registers, 591.7 to 690.9 ps, mean 623.4
   gated     12885 registers, 540.1 to 661.4 ps, mean 609.7
   gates       115 with registers, clock pins at 448.0 to 578.2 ps

The two groups now overlap, but everything moved about 75 ps later, and the slices' trunk followed with four delay
buffers to 353.1 ps at the slices' pins.

Trial 3: balancing with larger tree buffers
-------------------------------------------

Trial 2 with ``CTS_ROOT_BUFFER=BUFx24_ASAP7_75t_SL`` and ``CTS_BUFFERS`` of BUFx8, BUFx12, BUFx16f and BUFx24 (SLVT);
78 delay buffers. A second run that also sized the clock gates to ICGx4 gave the same register mean (592.4 against
591.9 ps at the builder's step) and was stopped.

.. code-block:: text

   all       16167 registers, 543.3 to 688.3 ps, mean 601.8, 1st and 99th percentile 553.1 and 652.6
   ungated    3282 registers, 588.0 to 688.3 ps, mean 620.7
   gated     12885 registers, 543.3 to 634.9 ps, mean 596.9
   gates       115 with registers, clock pins at 421.2 to 547.6 ps

Larger buffers gained about 11 ps on the mean.

Trial 4: a stem from the port
-----------------------------

The third build's settings (no balancing), with a stem of three BUFx24 buffers laid by the flow from the core's edge
beside the port to the middle of the port net's 3,396 loads (347.3 347.2 to 393.8 165.8 um), the loads moved to the
stem's last net, before the builder runs. The aim was to replace the two wire buffers that the builder's clock-net
repair had put between the port and its root (188.1 ps at the root).

.. code-block:: text

   all       16167 registers, 462.8 to 831.7 ps, mean 573.9, 1st and 99th percentile 469.5 and 657.0
   ungated    3282 registers, 462.8 to 545.8 ps, mean 487.0
   gated     12885 registers, 522.0 to 831.7 ps, mean 596.0
   gates       114 with registers, clock pins at 448.7 to 537.9 ps

The port now reaches the first buffer at 34.8 ps, but the builder's clock-net repair put a BUFx12f into the stem's
middle run as well, and the stem's last buffer drove the builder's root at 196.2 ps, 8 ps later than before: the
180 um from the north edge to the middle cost four buffer stages of 35 to 48 ps either way. Everything came about
36 ps later, and 131 gated registers reached 750 to 832 ps. The run was stopped after the tree step; the stem was
not kept.

Setup at the end of the tree stage's repair (``flow/cts.tcl``, slow corner, placement estimates, before the hold
step): -131.5 ps and -2,545.7 ps in all on the third build, -129.3 ps and -1,352.6 ps in trial 2, -138.2 ps and
-1,267.9 ps in trial 3.

What follows
------------

None of the four meets 590 ps, and the flow keeps the third build's settings. The time is in the path from the port
to the builder's root (188 ps before the first H-tree level, which trial 4 shows is the cost of the distance from the
north edge to the middle with these buffers, not of the wire buffers), in an H-tree that spans the whole die, although
the top's own registers sit in the spine and the two columns, and in the gated sub-trees (107 ps) with the delay
cells in front of gates whose enables miss setup (up to 45 ps more). With the pin on the north edge, the plan's 250 ps
at the top does not hold: the root alone takes about 190 ps. The plan's structure is the next step: a trunk of the
project's own from the port down the central channel and along the spine, with taps for the west column, the east
column and the spine's stretches, each tap the root of a local tree built by the builder, and the gates' sub-trees
counted in the taps' timing, as the slices' trunk already counts the slices' views.
