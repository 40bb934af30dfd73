Top: sign-off run of the second pass stopped, post-route ECO, early-leaf delay trial
=====================================================================================

Second pass's whole run
-----------------------

``signoff run signoff/nikau_rmc.toml -j 12 --record`` on the second pass (runs/nikau_rmc_second_pass.rst) was
started alone on the machine and reported these checks in its first hour:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 141 s
   PASS  structure    7 of 7 items passed, 181 s
   PASS  design       14 of 14 items passed, 200 s
   PASS  equiv        6 of 6 items passed, 283 s
   PASS  bench        15 of 15 items passed, 290 s
   PASS  coverage     3 of 3 items passed, 343 s
   N/A   antenna      the kit has no antenna rules
   PASS  gatesim      24 of 24 items passed, 729 s
   PASS  mutants      2 of 2 items passed, 899 s
   OPEN  rtl          3 of 6 items passed, 1102 s
   PASS  grid         7 of 7 items passed, 3101 s
   PASS  power        3 of 3 items passed, 3534 s

After 2 hours 16 minutes, with eight of the nine timing sessions done, the kernel's out-of-memory killer ended it
(``Killed process 19622 (python3) ... anon-rss:17732016kB``): the command's own process had grown to 17.7 GB while
the ECO's detailed route (14 GB) and a clock tree trial ran beside it on the 48 GB machine. It left no report.json
and no verdict. The timing reports that its sessions had written give, per mode and corner (worst path of each
report; these are the tool's reports, not a judged check):

=====  ======  ============  ================================================================  ========  ===============
Mode   Corner  Setup (ps)    Hold (ps)                                                         Slew      Worst setup
=====  ======  ============  ================================================================  ========  ===============
func   SS      -75.0         -36.2 (``post_data[112]`` into a dispatch queue)                  171 pins  header_data to ``rx_ready``
func   TT      +85.0         -29.2 (the same)                                                  71 pins
func   FF      +150.4        -34.0 (east staging RAM input from its collar)                    92 pins
shift  SS      +5,299.7      -96.6 (``s_axil_araddr[11]`` into ``araddr_pin[11]``)             171 pins
shift  FF      +5,547.8      -80.2 (``s_axil_awaddr[10]`` into ``awaddr_pin[10]``)            92 pins
bist   SS      -75.0         -36.2                                                             171 pins
bist   TT      +85.0         -29.2                                                             71 pins
=====  ======  ============  ================================================================  ========  ===============

The sessions of shift at TT and bist at FF had not ended. Routing, macros, IR, DRC, LVS and the judged timing
checks did not report in this run; the earlier session's split runs had passed grid, crossings and LVS.

Post-route ECO (``flow/eco.tcl``, ``flow/eco_route.tcl``)
---------------------------------------------------------

The route stage of the top repairs nothing (``ROUTE_REPAIR=0``), so the top now has an ECO stage on its routed
database (``ECO=1``): extraction, clock drivers whose register pins exceed 55 ps at TT grown or moved to the middle of
their loads, ``repair_design``, setup repair by sizing and then with buffers, hold repair, the new cells legalized
with every other cell locked, a global route of the nets that lost their wires, and a detailed route of every signal
net on its guides.

Three problems were met on the way, each in a run that stopped:

- ``global_route -start_incremental`` on the read database stopped the resizer at its first move:
  ``[ERROR GRT-0703] No segment was found in the routing that connects to the pin position.`` The ECO now edits
  without an incremental route and global-routes afterwards only the nets that have no wires (58,564 nets kept their
  wires, and all 62,906 had guides afterwards).
- ``repair_timing`` removed 20 buffers in its first pass and setup went from -76.6 to -96.2 ps; the port buffers are
  among those it may remove. Both setup passes now run with ``-skip_buffer_removal``.
- The detailed router kept no wire from the database: with the unchanged nets' wires left in place its first
  iteration stood at 822,344 violations at 30%. Every signal wire is now removed first and routed again on its guides
  (seven iterations: 11,692, 1,183, 706, 10, 5, 5, 0 violations; about 80 minutes on 8 threads).

Setup repair by sizing took the estimate from -76.6 to -15.3 ps (6 endpoints left). The second pass, with buffers,
reached -11.8 ps at its 14th move and ended at -73.7 ps with 26 endpoints failing, after inserting two buffers; the
stage as run keeps that pass, and its cause has not been traced.

Changes: 2,169 cells changed or added, none removed, 4,342 nets routed again; 111 buffers from ``repair_design``, 45
cells resized and 5 pins swapped by setup repair, 2,001 hold buffers (``HB4xp67``), 11 clock drivers grown or moved,
52 new cells moved off a macro's halo before legalization (max displacement 3.1 um).

Figures of the flow's own summary, functional mode, slow, typical and fast corners loaded in one session:

==============================  ============  ===============  ==============
Figure                          Route stage   After ECO, est.  After ECO, ext.
==============================  ============  ===============  ==============
Setup WNS (ps)                  -75.0         -33.5            -54.0
Setup TNS (ps)                  -1,073.1      -52.9            -3,043.1
Setup endpoints failing         69            2                139
Hold WNS (ps)                   -62.6         -58.5            -69.4
Hold endpoints failing          291           2,232            49
Slew violators                  198           4                45
Clock pins over 55 ps at TT     59 (117.1)    1 (60.9)         0
==============================  ============  ===============  ==============

The estimate column times the changed nets on placement estimates before the detailed route. After extraction the
worst setup paths are ``u_registers.request_write`` into ``response_data`` (-54.0 ps, -31.5 before). The worst hold,
-69.4 ps, is a ``lite_clk`` path whose fast-corner latency reads 619 ps, the slow corner's: with three corners in one
session the divided clock takes the slow latency up to its divider at the fast corner too. The hold repair worked
against that latency, which is why it inserted 2,001 buffers for 2,140 failing endpoints where sign-off, one corner
at a time, found only tens. Hold repair needs a session with the fast corner alone.

Early-leaf delay trial (``delay_early_leaves`` in ``flow/clock.tcl``)
---------------------------------------------------------------------

Registers outside clock gates come 110 to 150 ps ahead of the gated ones, and the worst paths of the second pass run
from a late gated register to an early one (``header_data`` at 560.5 ps into ``rx_ready`` at 375.4 ps). The trial put
delay cells (``BUFx4_ASAP7_75t_L``, 25 ps a step, at most 125 ps) ahead of each leaf buffer whose registers the tree
clocks more than 20 ps before the register mean, before the RAM clocks and the slices' trunk are timed. Both runs
started from the second pass's placement (3 threads):

==================================  =====================  =====================  =====================
Figure (slow corner, tree stage)    Second pass            Every early leaf       Leaves with no gate
==================================  =====================  =====================  =====================
Leaves delayed, cells               none                   174, 423               145, 353
Register mean (ps)                  483.4                  544.3                  493.1
Setup after setup repair (ps)       -120.5 / -2,671.3      -143.5 / -2,895.8      -117.4 / -2,409.3
Setup after hold repair (ps)        -120.5 / -2,671.3      not run                -121.5 / -9,090.2
Hold (ps)                           -62.8                  not run                -56.2
Insertion (ps), skew                377.1 to 615.2, 238.1  not run                376.4 to 638.1, 261.7
==================================  =====================  =====================  =====================

Delaying every early leaf also delayed the clock gates on those leaves and every register behind them (the latest
clk register went from 541.9 to 629.6 ps). Leaving out the leaves that clock a gate moved the mean by 10 ps but left
the earliest register at 376 ps and raised the latest. Neither run gained, and the setting stays off
(``flow/nikau_rmc.mk``).
