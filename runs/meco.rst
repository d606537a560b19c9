Metal-only ECO: the stream-error clear from spare cells
=======================================================

The level ``edec_meco`` starts from the signed-off ``edec_eco`` database and changes only metal and vias. It builds
the status clear of ``eco/status_clear.patch`` (the interface specification, "Stream error clear") from the spare
pool of release 2.1: a write of 1 to STATUS bit 1 clears the stream-error flag and ERR_COUNT, and the ID register reads
version 2. ``eco/meco.tcl`` finds every net it needs by register and instance name, checks the structure it relies on
(for example that the flag's D input is a two-input OR of its own output and the error-fire net) and stops if the
netlist differs, takes for each gate the nearest free spare of its kind, and joins the four new flip-flops to leaves
of the existing clock, reset and scan-enable trees. It then reroutes the touched nets incrementally. No cell moves,
none is added, removed or resized.

The figures below come from ``make meco`` on commit 99df7d5, whose layout, ECO databases and mapping the recorded
run of release 2.1 rebuilt identically (``runs/release_2_1.rst``). The script's own timing uses the derived kit with
the maximum-RC rules for setup and the minimum-RC rules for hold, as the kit-update ECO does.

Mapping
-------

The change takes 44 of the pool's 550 logic spares and no diode. The gates in front of the error registers are placed
first, those that only one kind can build (the true multiplexers) ahead of the AND gates, because a first run that
placed the AND gates first left the multiplexers far away and three pins over the 1 ns slew limit (worst 1.207 ns).
The order now gives a worst slew of 0.750 ns at slow.

=========  ==========================================================================================
region     spares used
=========  ==========================================================================================
engine 0   3 ``sdfrbpq_1``, 6 ``and2``, 6 ``mux2``, 2 ``nor2b``, 2 ``buf_4``, ``buf_2``, 2 ``inv``,
           ``xor2``, ``or2``, ``a21o``, ``nand2``, ``nor2`` (27)
west       ``sdfrbpq_1``, 4 ``and2``, 3 ``mux2``, ``nor2b``, 2 ``nand2``, 3 ``nor2``, 2 ``or2``, ``a21o`` (17)
=========  ==========================================================================================

A count bit's "next state AND NOT clear" takes an ``and2`` on the inverted clear, a ``nor2b`` on the clear, or a
``mux2`` with one input tied low, whichever is nearest. Engine 0's clusters nearest the error registers ran out of
these, so bits 8, 9, 13 and 14 took spares of the west column's second cluster, 291 to 313 um away. Their paths are the
worst new ones (+0.375 ns for bit 14 at slow). The register-side decode of the STATUS write and of the ID read takes
the spares of the west column and of engine 0's first cluster, 16 to 245 um from their pins.

New flip-flops
--------------

Each new flip-flop takes its clock, reset and scan-enable leaves among those that feed flip-flops of the same tree,
nearest first, with room for every new sink under the fanout limit of 8. None takes a leaf that feeds a clock gate.
Each is stitched into a chain of its own clock, after the nearest chain flip-flop of that clock, and the level writes
its own chain listing (``build/edec_meco/scan_chains.txt``). Chain 0 grows from 1,075 to 1,077 flip-flops and chain 7
from 462 to 464; no chain's end changes.

=================  =======================  ===================  ========================  =============================
flip-flop          clock leaf (loads)       reset leaf (loads)   chain, after              clock arrival slow / fast
=================  =======================  ===================  ========================  =============================
error_fire_last    ``clk`` tap engine 0     ``rst_n`` (5 -> 7)   0, an unstuffer register  2.623 / 0.965 ns (neighbour
                   (7 -> 8)                                                                2.675 / 0.981)
core_error_clear   ``clk`` tap west         ``rst_n`` (5 -> 7)   0, a status snapshot bit  2.589 / 0.977 ns (neighbour
                   (7 -> 8)                                                                2.650 / 0.999)
config_held_clear  launch clock gate        ``reg_rst_n``        7, a status copy bit      1.015 / 0.370 ns (neighbour
                   (6 -> 7)                 (5 -> 6)                                       1.014 / 0.369)
clear_pending      ``reg_clk`` (7 -> 8)     ``reg_rst_n``        7, a status copy bit      0.986 / 0.357 ns (neighbour
                                            (6 -> 7)                                       0.963 / 0.349)
=================  =======================  ===================  ========================  =============================

The two core-side flip-flops share one reset leaf, which goes from 5 to 7 loads. Each new flip-flop's clock arrives
within 61 ps of its nearest flip-flop on the same tree.

Timing and checks
-----------------

=================================================  =========================================
figure                                             ``make meco`` (the script's extraction)
=================================================  =========================================
nets rerouted                                      111
new paths, functional setup at slow / fast         +0.375 / +4.492 ns
new paths, hold at slow / fast                     +0.607 / +0.186 ns
new paths, shift setup at slow                     +5.686 ns
chain links, hold at fast                          +0.131 ns at least
whole block, functional setup / hold               +0.375 / +0.076 ns
whole block, shift setup / hold                    +4.391 / +0.080 ns
router violations, DRC markers, antennas           0, 0, 0
cells moved, added, removed or resized             0 of 118,027
slew, capacitance and fanout violations            0
=================================================  =========================================

``make meco`` then finds no banned cell in ``meco.def`` or ``meco.v``, the outline, pins, macros and power grid
identical to the start, and no cell changed (``eco/compare_cells.py``, which rejects a copy with one tie cell moved).
The ECO's netlist is proved equal to the changed RTL (``make lec-meco-layout``). The scan flush shifts every chain at
its listed length on ``meco.v`` and rejects the same netlist read with the start's chain listing, where chains 0 and 7
deliver their pattern two cycles late; the four-state check finds no unknown control output after reset (2,408
checks). The ECO itself takes about 18 s.

No path needed repair, so no spare buffer was used, and the router cured no antenna violation, so no diode was used.

The recorded run of commit 99df7d5 gave SIGNOFF PASS at ``edec_meco`` (30 checks, ``runs/signoff_meco_excerpt.txt``).
Sign-off's own extraction puts the worst setup path at +0.443 ns at slow, the same count bit's new path, and hold at
+0.077 ns at fast, an SRAM write-data path that the ECO did not touch. Its frozen check passed 7 of 7 against the
``edec_eco`` DEF (ports, pins, pin order, outline, base layers, and the TopMetal1 and TopVia1 grid), its goals counted
0 cells added, removed, resized or moved and 119 nets rerouted, equivalence proved the ECO's netlist against the
synthesis of the changed RTL, and the patched bench, coverage (99.6% of lines, 98.7% of branches), mutants (30 of 30,
19 of 20 in control, drawn on the changed RTL) and the gate-level runs passed. Power on the workload is 40.34 mW,
against 40.31 mW at ``edec_eco``.

Rebased for release 3.0
-----------------------

Release 3.0 registers the distributor's error detection, so the clear now works on the error record: the flag's OR
and the count bits take the record's output, and ``error_fire_last`` keeps the record of the cycle before. The first
run of the old script on the 6.25 ns database stopped (``MECO: net net10242 has 9 loads after the change``): it tapped a
repair copy of the old error flag that already had six loads. The script now taps the error record's own output,
hands a load to a copy of the same value with room where a net is full, and follows inverter pairs in the clock tree.
The recorded run of commit b9db4ec (``make meco``) gives, at 6.25 ns with the derived kit:

.. code-block:: text

   MECO: functional new paths, worst: setup 0.881 ns at slow, 4.066 ns at fast, hold 0.472 ns at slow, 0.155 ns at fast
   MECO: shift new paths, worst: setup 5.009 ns at slow, 5.613 ns at fast, hold 0.472 ns at slow, 0.155 ns at fast
   MECO: functional mode, whole block: setup 0.009 ns, hold 0.068 ns
   MECO: 117105 cells, 0 moved, added, removed or resized
   MECO: functional count_14            setup   0.881   4.069, hold   0.907   0.330 ns (slow, fast)

The change took 44 spares, 24 in engine 0's tile and 20 in the west column, 41 of them from the status clusters. Count
bit 14's gate now lies 37 um from its register, against 310 um in release 2.1, and the count bits' worst paths are
their carry chain. The tightest new scan link holds +0.073 ns at fast. Sign-off at ``edec_meco`` (7.14 ns) and at
``edec_g160`` (6.25 ns) passed on these files (``runs/release_3_0.rst``).

Clear runs of release 3.0
-------------------------

The review of release 2.1 found four cases of the status clear that the patched bench did not play. Release 3.0 adds
a run for each to ``eco/status_clear_tb.patch``, with its case written by ``model/gen_cases.py``, and places them in
the existing runs of ``eco/status_clear_tb.runs``. Each checks the values read at the register port against the
interface specification (Stream error clear, and Where requests meet), not the core's timing.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - Run (case)
     - Clocks
     - Checks
   * - ``clear_capture_reset`` (``clear_capture_reset``)
     - ``clk`` locked at a fifth of ``reg_clk``
     - Twenty register resets 1 to 39 ns after the start of the round that carries a clear, between ``clk`` edges.
       STATUS bit 1 and ERR_COUNT show the clear either taken or dropped, together, from the first copy after the
       reset and still a bound later, and ERR_INFO is kept. A later reset never drops a clear that an earlier one
       let stand, and both outcomes occur. The clear is then written again and must show.
   * - ``clear_late`` (``clear_clocks``)
     - ``clk`` in bursts, rounds of 6 to 8 ``reg_clk`` cycles
     - Seven clears after gaps of 0 to 33 cycles, two back to back, and one across a run of 40 errors on
       consecutive core cycles, with the bound of 22 cycles for late synchronizers. Every error counts once.
   * - ``clear_slow`` (``clear_clocks``)
     - ``clk`` at 100 ns, rounds of 20 cycles
     - The same case with the bound of 52 cycles that the rule of Stream error clear gives for this clock, and STALE
       allowed between copies.
   * - ``clear_saturation`` (``clear_saturation``)
     - ``clk`` locked
     - ERR_COUNT at 0xFFFE, at 0xFFFF and held there by three more errors, a clear of the saturated count, and a
       clear of a saturated count across a run of 40 errors. ERR_COUNT counts real errors, one repeated
       header word 0 with ``tlast`` (code 3) on consecutive core cycles, 131,122 in all. No value is forced.

No synchronizer resolves late in simulation, and the bench may not reach into the design, so ``clear_late`` makes
the core answer late instead. In each ``reg_clk`` cycle ``clk`` runs either four cycles early in the cycle or, in
three cycles of four at random, two cycles late in it. The core needs three edges to answer an edge of the request,
so after a late cycle its answer reaches the register side one edge later, as it does when a synchronizer stage
resolves one edge late. A monitor on a copy of the RTL saw rounds of 6, 7 and 8 cycles (37, 45 and 57 of them). That
the bursts lengthen the rounds is itself checked: with the bound of the nominal clocks, 17 cycles, the run fails on
the changed RTL (``ERR_COUNT reads 2 18 edges after the acknowledge, expected 0``). The late answer comes from the
core side, not from a stage that resolves late, so the snapshot is taken up to one ``reg_clk`` cycle later than it
would be. The interface leaves that split free.

``make meco-design meco-bench`` passed all twelve runs, in 9.3 s of simulation together (``build/signoff/meco-bench``).
The new runs print, for example, ``register resets up to 19 ns into the round dropped the clear, from 21 ns on it
stood`` and ``run of 40 errors: the clear's edge met error 19, 21 counted after the clear`` (saturation). ``make
meco-clear-fails`` shows each run fail once on a copy of the changed RTL (``scripts/crossing_fault.py``):

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - Run
     - Faulty copy
     - First failure
   * - ``clear_capture_reset``
     - A register reset keeps the launched clear
     - ``register reset 1 ns into the round that carries the clear: STATUS bit 1 1 and ERR_COUNT 0 in the first
       copy after the reset, 0 and 0 later``
   * - ``clear_late``
     - The clear rides the second round after the write
     - ``STATUS reads 00000007 24 edges after the acknowledge, expected bit 1 0``
   * - ``clear_slow``
     - The core takes the held clear in every cycle of a round
     - ``run of 40 errors: the highest ERR_COUNT read is 41, the snapshot of the clear's round holds 52, so an error
       was lost``
   * - ``clear_saturation``
     - ERR_COUNT counts on past 0xFFFF
     - ``STATUS bit 1 1 ERR_COUNT 2 ERR_INFO 00003e04, expected 1 65535 3e04``

Some things stay unchecked. STATUS bit 1 and ERR_COUNT take the clear from one register of the core, so no faulty
copy that keeps that register splits them, and the check that a reset never leaves them on different sides was seen
to fail only through the faulty copy above, whose copies disagree over time. The bound for a slow ``clk`` rests on the
interface's rule that the core answers within three ``clk`` cycles, and the run tries it at 100 ns only. The count
saturates only after 65,535 errors, so the saturation run is the longest of the new ones, 1.1 ms of simulated time
and about 1 s in the bench check.
