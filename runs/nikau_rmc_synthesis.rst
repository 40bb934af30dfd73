Top synthesis
=============

The top was synthesized flat with the four slices as black boxes (instances of rmc_slice without parameters, so that
each is the default build), with the same cells, flop mapping and ABC script as the slice.

========================  ========
Figure                    first
========================  ========
cells (macros included)   36,584
flops                     12,647
buffers                   2,833
clock gates (ICGx1)       78
macros                    4 RAMs, 4 slices
LVT share                 35.2%
RVT share                 55.2%
SLVT share                9.5%
========================  ========

The plan estimated 16,000 cells for the top (ceiling 32,000), and the synthesized top has 36,584. Its flops are
mostly the dispatch queues and spine stages (5,220), the list fetch unit (3,916) and the result merge (1,627).

Scan chain lengths
------------------

A slice has 10,246 scan flops in four chains of 2,561 or 2,562. With 12,647 flops, the top's four chains hold 3,161
or 3,162 each, 23% longer than the slices' chains, so the assembled design misses the 10% limit. Five top chains of
2,529 or 2,530 would be within 1.3% of the slices' chains. Four top chains fit only while the top holds between 9,316
and 11,268 scan flops (with the slice at 10,246).
