Workload throughput
===================

The workload run (``+test=workload +seed=1``) offers one header and one posting every cycle for 10,000 cycles with ``dma_ready`` high, and reports the headers accepted per 1,000 cycles. The specification's limit is 1,000. All figures below are from the RTL in Verilator.

The first complete RTL gave 793, and 920 once the skid buffers were sized for the registered-ready round trip. Counting the cycles with ``rx_valid`` high and ``rx_ready`` low, and which queue or ready caused each, showed four causes in turn:

- every posting left an empty stage A slot behind it, for its tag write and to keep the data RAMs' single port free;
- the top's response queues raised ``rsp_ready`` only when empty, so a slice stalled whenever the merge served another one (847 stall cycles in slice 0);
- the two-entry tag write buffer was full in 1,141 cycles of slice 0;
- the ready rule of four free entries left most of the slice's input buffer unused, and the dispatch queue kept four of its eight entries for its own round trip.

.. code-block:: text

   FIGURE headers_per_kcycle 920

Fixes, each kept only where the figure moved:

==================================================================  ==========
Change                                                              Figure
==================================================================  ==========
start                                                               920
postings write their data RAM in stage B, no fixed empty slot       937
response queues of 8, ready while at most 4 are held                980
tag write buffer of 4, at most one word a set                       990
credits on the request port                                         994
dispatch queues of 12 (room while at most 8 are held)               999
slice input buffer of 8 with 8 credits                              1,000
slice input buffer of 10 (not kept)                                 1,000
==================================================================  ==========

With that design, seeds 2 and 5 of the workload run gave 999, seeds 1, 3 and 4 gave 1,000. The remaining stalls came from bursts in which a header and a posting for one slice arrive in the same cycles until its dispatch queue is full. The deeper dispatch queues cost about 2,200 flops at the top, which is part of why the top is over its planned size. Hit latency stayed at 11 cycles and BIST at 5,139 cycles, and all twelve runs pass.

Ready per operation
-------------------

Both ready outputs fell whenever any one dispatch queue held more than eight entries, so a burst for one slice stopped both links for every slice. The ingress now holds an operation that cannot enter its own slice's queue in a held entry behind the pin register and stops only that link, and the queues fill to their 12 entries. Operations of one slice keep their arrival order across the two links.

The same workload was run at seeds 1 to 10, and a second generator (built outside the repository) presented one header and one posting every cycle for 10,000 cycles with uniform random keys, each header on the key of a posting accepted 64 postings earlier and ``dma_ready`` high, at 40 seeds.

=======================================  ===========================  ===========================
Run                                      before                       after
=======================================  ===========================  ===========================
``+test=workload``, seeds 1 to 10        9,991 to 10,000, 5 under     10,000 at every seed
uniform generator, 40 seeds              9,990 to 10,000, 12 under    9,995 to 10,000, 1 under
=======================================  ===========================  ===========================

.. code-block:: text

   bench: workload accepted 10000 headers in 10000 cycles from cycle 1359, 10029 hits, 173 unexpected

The seed of the uniform generator that stays under loses five cycles when slice 3 holds 12 operations in its dispatch queue and eight in its input buffer. A slice takes at most one operation a cycle and a posting's tag write needs a free tag RAM cycle, so a long enough burst for one slice still fills its queue. That seed was not met with 12 entries, and the queue depth was left as it is.
