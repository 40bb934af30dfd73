Top synthesis
=============

The top is synthesized flat with the four slices as black boxes (instances of rmc_slice without parameters, so that
each is the default build), with the same cells, flop mapping and ABC script as the slice.

========================  ================  ================  ================
Figure                    first             second            third
========================  ================  ================  ================
cells (macros included)   36,584            37,078            37,126
flops                     12,647            12,835            12,835
buffers                   2,833             2,865             2,820
clock gates (ICGx1)       78                82                82
macros                    4 RAMs, 4 slices  4 RAMs, 4 slices  4 RAMs, 4 slices
LVT share                 35.2%             35.4%             35.4%
RVT share                 55.2%             54.6%             53.8%
SLVT share                9.5%              10.0%             10.8%
========================  ================  ================  ================

The plan estimated 16,000 cells for the top (ceiling 32,000), and the synthesized top has 37,126. In the first
version its flops were mostly the dispatch queues and spine stages (5,220), the list fetch unit (3,916) and the result
merge (1,627).

Scan chain lengths
------------------

A slice has 10,656 scan flops in four chains of 2,664. With 12,835 flops, the top's four chains hold 3,208 or 3,209
each, 20% longer than the slices' chains, so the assembled design misses the 10% limit. Five top chains of 2,567 each
would be within 3.8% of the slices' chains. Four top chains fit only while the top holds between 9,688 and 11,721
scan flops (with the slice at 10,656).
