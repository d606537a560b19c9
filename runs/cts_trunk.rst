Clock tree: trunk with taps, leaf trees from the clock source
==============================================================

The plan's core clock enters at mid-height of the west edge and runs along the strip's axis in a trunk of placed
buffers, with one tap for each engine tile and one for the centre column. ``flow/9_cts.tcl`` builds that trunk as a
one-dimensional H-tree of ``sg13g2_buf_16`` cells: the entry buffer and three repeaters carry the clock to the
balance point between the outer taps, one split leads west to engines 0 and 1 and one east to the centre column and
engine 2, and every tap sits behind eight cells. Each clock sink is moved to the tap of its engine, or to the nearest
tap along the strip for the west and centre columns (engine 0 takes 1,218 sinks with the west column, engine 1 659,
the centre 860, engine 2 391). The SRAM clock pins leave the net while the tree is built and are joined afterwards to
the clock net of their capture flops, or one level above where every leaf is full. The taps arrive within 0.10 ns of
each other at the slow corner (1.64 to 1.74 ns).

First attempt: leaf trees by ``-clk_nets``
------------------------------------------

The first run gave ``clock_tree_synthesis -clk_nets`` the four tap nets, the fifteen clock gate outputs and reg_clk.
Each listed net got a tree of its own, balanced in itself (skew 5 to 72 ps), but not against the others. An engine
register behind the engine gate and the packer's unit gate passes three trees and two gates in a row:

.. code-block:: text

   4.132 source latency g_engine[0].u_engine/u_packer/fifo[1][55]$_DFFE_PP_/CLK ^
  -1.943 target latency u_merger/entry[0][2][16]$_DFFE_PN0P_/CLK ^
   2.285 setup skew

Hold repair then needed 1,933 buffers at 1,467 endpoints (+2.3% of area), and setup slack after repair was
+0.56 ns.

Kept: the tree builder from the clock source, over the trunk
------------------------------------------------------------

Built from the clock source with the trunk in place and held by dont_touch, the tree builder keeps the placed trunk
and the taps and grows balanced leaf trees below each tap, gated branches included (the engine gate now hangs
directly on its tap). It stops at the trunk's cells, so the structure is the plan's, and only the call differs from
the plan's ``-clk_nets`` form.

==========================  ===================  ==========================
figure (slow, placement)    ``-clk_nets`` trees  tree from the clock source
==========================  ===================  ==========================
register latency, clk       1.94 to 4.13 ns      2.23 to 2.38 ns
registers apart (timer)     2.2 ns               0.38 ns
hold endpoints before fix   1,467                411
hold buffers                1,933                575
setup slack after repair    +0.56 ns             +0.96 ns
hold slack at fast          +0.10 ns             +0.10 ns
design area                 1,301,806 um2        1,278,656 um2
==========================  ===================  ==========================

On the signed-off netlist the same flow gave register latencies of 2.30 to 2.43 ns by the builder (0.38 ns apart by
the timer, derates included) and 558 hold buffers. Sign-off measured 2.447 ns of latency, 0.215 ns of skew and
0.085 ns between the registers on port paths, with 99 ps of clock slew at the registers.

The clock gates see the clock up to 1.25 ns before the registers, which the skew report counts as
1.44 ns of "setup skew" between an engine gate and the packer. That is the gate's own enable check and not register
skew. ``-max_skew`` is 0.15 ns and the builder reports 150 ps in the tree with 63 ps more expected from routing.
reg_clk has its own tree of 389 sinks with 15 ps of skew.

What was not done: the fanout of 8 binds every level (cluster size 8), so a leaf with eight flops has no room for an
SRAM clock pin. Five of the six SRAMs therefore sit one buffer above their capture flops, which clocks them about
0.1 ns early. That helps both the read path and the hold of the SRAM inputs, which still needed a hold margin of
0.1 ns at the fast corner.
