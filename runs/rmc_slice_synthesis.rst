Slice synthesis
===============

The slice was synthesized flat with Yosys (read_slang) against the slow corner, with LVT, RVT and SLVT cells, flops
mapped in LVT to the DFFHQN family, which has scan twins, and ABC mapping for delay at a 1,000 ps target.

First synthesis of the complete slice RTL, and the RTL updates that followed:

========================  ========  ========  ========  ========  ========  ========
Figure                    first     second    third     fourth    fifth     sixth
========================  ========  ========  ========  ========  ========  ========
cells (macros included)   46,275    41,282    41,504    42,847    41,482    41,237
flops                     9,933     10,214    10,246    10,682    10,656    10,653
buffers                   4,073     3,622     3,614     3,943     3,618     3,687
clock gates (ICGx1)       272       272       272       272       284       284
LVT share                 23.4%     27.1%     27.4%     27.6%     28.5%     28.2%
RVT share                 61.0%     55.6%     55.2%     57.4%     57.7%     58.2%
SLVT share                15.6%     17.3%     17.3%     15.0%     13.8%     13.6%
========================  ========  ========  ========  ========  ========  ========

The plan estimated 24,000 cells and about 2,900 um2 of cell area for a slice. The synthesized slice has 41,237 cells
(ceiling 48,000) and 7,017 um2 of cell area once its flops are swapped for scan flops, so its derived outline at
54% utilization is 197.532 x 131.760 um of core (201.852 x 136.080 um of die) instead of about 166 x 111 um.
The flops alone (10,653, about 3,900 um2 as SDFHx1) exceed the plan's whole cell estimate. In the third version the
per-set state held 3,328 of them (13 bits for each of the 256 sets), the miss trackers 2,896, the segment buffer
1,223 and the input register and skid buffer 691.

SLVT stays below the 25% limit at synthesis. The counts come from build/rmc_slice/reports/synth_cells.txt.
