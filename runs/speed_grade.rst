Closing the block at 6.25 ns
============================

Release 3.0 adds the 160 MHz speed grade, so synthesis, the layout and both ECOs now close at 6.25 ns
(``constraints/edec_func_g160.sdc``), while the three 140 MHz levels keep their own constraints. These are the runs
that decided each step. Slack is at slow for setup and at fast for hold, in ns. The placement figures are the flow's
report on ideal clocks, the routed and ECO figures the flow's own extraction, and the sign-off figures ``signoff run
--only slack`` on the level's files.

Release 2.1's RTL at 6.25 ns
----------------------------

The first run took release 2.1's RTL unchanged through synthesis and layout with the new constraints (the content of
commit 67b782b). Synthesis met nothing it had missed before: its estimate missed 6.25 ns by 0.25 ns, on the loop
(``u_ctx_table/current[8]`` to ``u_unstuff/bits[7]``), for 35,291 cells. Placement came within 5% of the period on
every path, with the SRAM read the worst.

===========================  =========  ===========================================================
path                         placement  endpoint
===========================  =========  ===========================================================
SRAM read                    +0.301     ``u_bitmap_sram.rdata[5]`` from ``A_DOUT[5]``
``m_axis_tready``            +0.670     ``u_merger/g_landing[3].count[2]``
decision loop                +0.708     ``u_ctxsel/down_sig[2]`` to ``u_ctx_table/current[21]``
kit-update trial, loop       +0.479     the same, with the derived kit
stream input                 +1.296     ``u_distributor/s_axis_tready``
===========================  =========  ===========================================================

Routed, the flow read +0.068 ns of setup and +0.067 ns of hold, and the kit-update ECO +0.043 ns with the loop at
+0.044 ns. Sign-off of the frozen database at 6.25 ns gave +0.075 ns (+0.965 ns at 7.14 ns). The worst path was the
bitmap SRAM's read:

.. code-block:: text

   ^ clkbuf_leaf_16_g_engine_2__u_engine__188_/X (sg13g2_buf_2)        2.6558
   ^ g_engine[2].u_engine/u_bitmap_sram.u_macro/A_CLK                   2.6598   slew 0.1685
   ^ g_engine[2].u_engine/u_bitmap_sram.u_macro/A_DOUT[30]     5.4761   8.1359
     g_engine[2].u_engine/u_bitmap_sram.rdata[30]$_DFF_P_/CLK           8.5506   (capture, 6.25 ns later)
                                                                        0.0753   slack (MET)

The macro hung on a leaf of its capture flip-flops, a ``buf_2`` with seven loads, so it was clocked as late as they
were and with a slow edge, which lengthens its clock-to-output delay. The metal-only ECO of release 2.1 failed on this
database: a repair copy of the error flag already had six loads, and the change added three (``net net10242 has 9
loads after the change``).

SRAM clock one buffer up
------------------------

Commit 9770315 hangs each SRAM clock pin one buffer above its capture flip-flops' leaves (``sram_clock_level``). On
the same RTL the frozen level's sign-off at 6.25 ns rose from +0.075 to +0.259 ns (SRAM read, bitmap), the ring SRAM's
read to +0.284 ns, and the kit-update ECO's own reading from +0.043 to +0.163 ns. Hold stayed at +0.052 ns.

Output skid register, error record, spare pool and the metal-only ECO
----------------------------------------------------------------------

The merger's skid register (commit 9c37c6c) took ``m_axis_tready`` off the grant and the landing counts. At
placement its worst path rose from +0.670 to +0.920 ns (now into ``last_sent``), and the output register's from
+0.728 to +0.922 ns. The merger's own worst path fell from +1.219 to +1.088 ns, because the skid's multiplexer now
stands in front of the output register.

The registered error detection (commit ff4031d) moved the synthesis estimate's worst path from the error count to the
distributor's word count (``read_pointer`` to ``words_left[13]``), which the layout meets. The spare pool's status
clusters (commit 2e2a377) placed on the netlist they were written on, but not on the merger's netlist: the greedy
choice gave its second cluster the only free spots that could reach a register at x = 20 um, beside the pins
(``spares: no room for a status cluster that reaches the register at 20.2 587.5``). Commit 3e3e001 finds the clusters
by a search with lookahead and backtracking, which placed 13 in 14 steps on that netlist and on the larger one below.

The metal-only ECO (commit 542d10b) taps the error record's own output, so it no longer loads the repair copies of
the old error flag, and hands a load to a copy with room where a net is full. On the integrated database of commit
61edbad it used 44 spares and left 0 cells added, removed, resized or moved; its new paths read +1.218 ns at slow and
+4.186 ns at fast for setup and +0.151 ns at fast for hold, with the kit update at 6.25 ns. Sign-off of that
database (before the context rows) gave:

============  ==========  ===========  ==========================================================
level         clock       setup        worst path
============  ==========  ===========  ==========================================================
edec          7.14 ns     +1.011       bitmap SRAM read
edec_eco      7.14 ns     +0.982       bitmap SRAM read
edec_meco     7.14 ns     +0.982       bitmap SRAM read
edec_g160     6.25 ns     +0.092       bitmap SRAM read; candidate path +0.176, loop +0.245
============  ==========  ===========  ==========================================================

Hold was +0.073 ns at ``edec`` and +0.075 ns at the ECO levels.

Context rows
------------

The context table's stored rows (commit 315c806) take the probability table off the candidate path. Because
placement repair stops once a path has its 0.1 ns margin, one run moves by about 0.2 ns with the synthesis seed, so
the change was judged over four seeds (a scratch copy of the synthesis script, not committed):

========================  ==========================  ==========================
seeds 0 to 3              loop at placement           kit-update trial, loop
========================  ==========================  ==========================
release 2.1's table       0.708, 0.507, 0.541, 0.593  0.479, 0.265, 0.228, 0.457
stored rows               0.864, 0.668, 0.700, 0.738  0.714, 0.558, 0.570, 0.654
========================  ==========================  ==========================

The mean gain is 0.16 ns at placement and 0.27 ns after the kit update, and the worst run with the rows beats the best
without them. The loop's worst path is now the loop proper, from the current row through the comparisons into the
context selector's window count (+0.864 ns), and the candidate path reads +0.903 ns. Three smaller changes were tried
on top, four seeds each, and dropped because none beat this one: the context selector's count chosen by the row end
alone (loop mean 0.656 ns), a five-way AND-OR for the late select (0.679, 0.537 and 0.663 ns, and one seed failed the
spare stage on two clusters 29 um apart), and Qe's constant bit 1 tied low (0.692 ns). The rows cost 1,800
flip-flops and raise utilization at placement from 54.2% to 60.3% (``runs/sizing.rst``).

The integrated run with the rows (commit 315c806, with the placement allowance of db8652e) read +0.839 ns for the loop
in the installed-kit trial and +0.609 ns with the derived kit, and the kit-update ECO +0.094 ns of setup with the loop
at +0.185 ns. Its floorplan check failed once: a register in engine 2's channel between its SRAMs
(``u_bitmap/queue_3[28]``) lay 334 um from the nearest of the tile's five clusters, over the 330 um bound. Commit
78ca8e6 gives each engine tile six, after which every register lies within 298 um of a cluster, with 723 logic spares
(1.60% of the other cells).
