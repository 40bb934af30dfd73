Slice clock tree
================

The slice's clock reaches 9,500 registers, 278 clock gates and five RAMs. The tree is built by
``clock_tree_synthesis`` from the placed slice (flow/cts.tcl), with the RAM clock pins taken off the net beforehand and
each hung afterwards on a buffer of its own (flow/clock.tcl). Four trials were made on the placement of the RTL before
the tag write buffer change (9,492 flops), at the slow corner with estimated wires.

RAM clock pins
--------------

Left on the net, the RAMs would get a macro tree of their own. Hung directly on the nearest leaf net of the register
tree, they came out 35 to 85 ps late, because the wire from the leaf driver to the RAM's pin edge is long:

.. code-block:: text

   clock: ram offsets +0.0 to +84.6 ps against the register mean
   g_data_ram\[0\].u_data_ram.u_macro/clk     +82.6 ps on clknet_leaf_25_clk_regs

Each RAM clock pin now has a BUFx8 beside its pin edge, fed from the tree net whose arrival puts the pin about 12 ps
ahead of the registers' mean. The choice is measured and corrected up to eight times, and it settles when every pin
lies between 0 and 24 ps ahead of the mean.

Clock gates
-----------

The tree builder clocks every gate ahead of its registers by the depth of the tree below the gate (the gate itself and
two buffer levels, 130 to 190 ps at the slow corner). The gates' enables then lose that time:

.. code-block:: text

   Clock clk
    391.05 source latency event_kind[0]$_DFF_P_/CLK ^
   -203.46 target latency u_segment.g_slot[1].u_gate.u_icg/CLK ^
    217.59 setup skew
   0* | ... | -107.869 | -2797.5 | ... | 284 | u_tag_pipe.g_entry\[2\].u_gate.u_icg/ENA

============================================  ==========  =============================================
Trial                                         WNS (ps)    Worst endpoint
============================================  ==========  =============================================
stock tree                                    -107.9      tag write buffer entry 2, gate enable
gates copied for every 16 registers           -235.7      the same gate's copy 7 (enable load eight times)
copies driving their registers unbuffered     -213.5      the same; the gates stayed on the early tree
stock tree, four entry gates 75 to 150 ps     -168.1      data RAM 2 ce_in, from the delayed buffer words
later; after setup repair                     -23.1
============================================  ==========  =============================================

The enable of the tag write buffer entries arrives about 900 ps into the cycle (stage C decision logic), and the gate's
own setup is 90 ps at the slow corner, so no placement of the gate closes it. Clocking the four entry gates later moved
the miss into the forwarding of the buffer words to the data RAM enables, and pulled those registers 150 ps away from
the rest, against the 100 ps skew budget. The fourth trial ended with WNS -31.0 ps, hold +6.9 ps at the fast corner
after 5,440 hold buffers (mostly scan paths between clusters), 178 ps of skew and 505 ps of insertion inside the slice.

The RTL now gives the tag write buffer entries a data enable instead of a clock gate. The flow keeps the late-gate
delay only as a small correction (at most 50 ps), sizes the gates to ICGx2, since the smallest gate drives the root
buffer of its tree slowly, and builds the tree from SLVT buffers, because three root delay buffers on the register
tree (106 ps) were needed only to wait for the gated branches.
