Slice synthesis
===============

The slice was synthesized flat with Yosys (read_slang) against the slow corner, with LVT, RVT and SLVT cells, flops
mapped in LVT to the DFFHQN family, which has scan twins, and ABC mapping for delay at a 1,000 ps target.

First synthesis of the complete slice RTL, and the two RTL updates that followed on the same day:

========================  ========  ========  ========
Figure                    first     second    third
========================  ========  ========  ========
cells (macros included)   46,275    41,282    41,504
flops                     9,933     10,214    10,246
buffers                   4,073     3,622     3,614
clock gates (ICGx1)       272       272       272
LVT share                 23.4%     27.1%     27.4%
RVT share                 61.0%     55.6%     55.2%
SLVT share                15.6%     17.3%     17.3%
========================  ========  ========  ========

The plan estimated 24,000 cells and about 2,900 um2 of cell area for a slice. The synthesized slice has 41,500 cells
(ceiling 48,000) and 6,899 um2 of cell area once its flops are swapped for scan flops, so its derived outline at 54%
utilization is 196.7 x 131.2 um of core (200.988 x 135.540 um of die) instead of about 166 x 111 um.
The flops alone (10,246, about 3,700 um2 as SDFHx1) exceed the plan's whole cell estimate. The per-set state holds
3,328 of them (13 bits for each of the 256 sets), the miss trackers 2,896, the segment buffer 1,223 and the input
register and skid buffer 691.

SLVT stays below the 25% limit at synthesis. The counts come from build/rmc_slice/reports/synth_cells.txt.
