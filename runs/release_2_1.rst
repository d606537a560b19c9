Release 2.1: spare cells and a metal-only ECO
=============================================

Release 2.1 keeps the RTL, the bench and the cases of release 2.0 and adds two things. The frozen layout carries a
pool of spare cells (``runs/spares.rst``), so that a logic change after the kit update can be made in metal and vias
alone, and both levels of release 2.0 are signed off again with it. A third level, ``edec_meco``, starts from the
signed-off ``edec_eco`` database and makes one such change: a register write of 1 to STATUS bit 1 clears the
stream-error flag and ERR_COUNT without a core reset, and the ID register reads version 2 (``runs/meco.rst``). The
change's RTL and bench are patches in ``eco/`` that make applies to copies, with new cases beside the old ones. The
specification changes were reviewed before the ECO's RTL was written (design review, rows 48 to 59).

Runs
----

``make signoff SIGNOFF_OPTIONS=--record`` ran on a clean checkout of commit 99df7d5 with an empty HOME, in 79
minutes. It gave SIGNOFF PASS at ``edec`` (29 checks passed; frozen, rebuilt, levels, faults and record not
applicable), at ``edec_eco`` (30 checks) and at ``edec_meco`` (30 checks), and every project check passed with its
failing run: the floorplan and scan targets with the pool's count, mix, ties and spread, the scan flush through the
eight chains of ``edec`` and of ``edec_meco`` (with its own chain listing), the four-state checks of the RTL, the
synthesized netlist, the routed netlist and the metal-only ECO's netlist, the ECO's banned-cell count, its comparison
with the frozen layout and the pool's check at ``final.def`` and ``eco.def``, and the metal-only ECO's banned-cell
count, comparison and cell comparison with ``eco.def``. Equivalence proved the changed RTL's synthesis and the
metal-only ECO's netlist against the changed RTL. The figures are in ``runs/signoff.csv`` and the check lines in
``runs/signoff_excerpt.txt``, ``runs/signoff_eco_excerpt.txt`` and ``runs/signoff_meco_excerpt.txt``.

The synthesized netlist of the frozen RTL in that run was byte for byte the one of release 2.0's recorded run and of
two more runs of the same RTL at eight and three threads (``runs/sizing.rst``), and the recorded run's ``final.def``,
changed-RTL netlist and ``meco.def`` equal those of an earlier build of the same commit in another folder.

``make release`` then ran on a clean checkout of commit c081c9b, which adds the recorded figures to 99df7d5 and
changes no built file, with an empty HOME, in 40 minutes. It rebuilt synthesis, the layout, both ECOs and the changed
RTL's synthesis, and gave SIGNOFF PASS with the release bars (``signoff run --release``) at ``edec`` (30 checks, the
record check now comparing the run with ``runs/signoff.csv``), ``edec_eco`` (31) and ``edec_meco`` (31). Every figure
equalled the recorded run's (setup +0.953, +0.672 and +0.443 ns, hold +0.074, +0.077 and +0.077 ns, 52,664 bench
cycles). It then wrote the hand-off views of the three levels in both modes and read them back: 190 signal ports each
with one pin on its edge and layer (35 north, 60 south, 95 west), supply pins on TopMetal1 with no obstruction over
their 79 shapes, arcs on 166 timed ports in each of the five timing views, the scan ports of all eight chains on their
clocks, ``scan_en`` and ``test_mode`` held per mode, and clock pin arrivals equal to each routed database's (``clk``
2.075 to 2.410 ns at slow for ``edec``, 2.124 to 2.489 ns for ``edec_eco`` and ``edec_meco``). The read-back rejected
its five bad inputs.

CI (``.ci/run``) on a clean checkout of commit 15679f1 with an empty HOME passed its 22 stages in 7 minutes, among
them the bench of ``edec_meco`` on the changed RTL with the patched bench, the failing runs of the clear's assertions
and the early check of ``edec_meco`` on the changed RTL's synthesized netlist.

Before and after
----------------

Release 2.0 figures come from its recorded run (commit 30ac396), release 2.1 figures from the recorded run above.
Slack is in ns, setup at the slow corner and hold at the fast one; "/" separates ``edec``, ``edec_eco`` and, for
release 2.1, ``edec_meco``. The loop and cross-strip rows at sign-off come from ``make integration-figures`` in the
checkout of each recorded run (``doc/integration_figures.rst``), those at placement from ``make layout-report``.

=================================================  =========================  ===================================
figure                                             release 2.0                release 2.1
=================================================  =========================  ===================================
cells after synthesis (sign-off's count)           34,942                     34,942 (35,040 changed RTL)
logic cells, flip-flops (sign-off's count)         33,249, 7,987              33,249, 7,987 (33,155, 7,991)
spare cells by type, per cluster                   none                       2 ``sdfrbpq_1``, 2 ``nand2``, 2 ``nor2``,
                                                                              3 ``and2``, ``nor2b``, 2 ``or2``, ``xor2``,
                                                                              ``xnor2``, 2 ``inv``, 2 ``mux2``, ``a21o``,
                                                                              ``o21ai``, ``buf_2``, ``buf_4``;
                                                                              ``antennanp``; 7 ``tielo``
spare clusters by region                           none                       west 2, engines 0 to 3 five each,
                                                                              centre 3 (25)
spare cells in all                                 none                       550 logic (1.57%), 25 diodes, 175 ties
standard cell area (um2)                           834,769 / 838,325          844,008 / 847,579 / 847,579
utilization at placement, routed                   53.7%, 55.5%               54.1%, 56.0%
setup, functional                                  +0.755 / +0.614            +0.953 / +0.672 / +0.443
setup, shift                                       +4.458 / +4.385            +4.439 / +4.370 / +4.369
hold, functional                                   +0.077 / +0.079            +0.074 / +0.077 / +0.077
hold, shift                                        +0.077 / +0.079            +0.074 / +0.077 / +0.077
decision loop at placement                         +1.243                     +1.245
decision loop at sign-off                          +0.996 / +0.613            +1.135 / +0.671 / +0.671
SRAM read at sign-off                              +0.938 / +0.917            +1.019 / +1.011 / +1.011
stream input at sign-off                           +2.188 / +2.124            +2.164 / +2.109 / +2.109
``m_axis_tready`` at sign-off                      +1.211 / +1.178            +1.159 / +1.086 / +1.086
write bus of engines 0 and 3, ``edec``             +2.547, +3.209             +2.564, +3.322
credits of engines 0 and 3, ``edec`` (least)       +5.153, +5.228             +5.046, +5.269
clock latency / skew at slow, ``edec``             2.463 / 0.276              2.496 / 0.205
power on the workload (mW)                         39.69 / 40.14              39.87 / 40.31 / 40.34
clock power, ``edec`` (mW)                         11.9                       12.1
wire length (m)                                    2.107 / 2.114              2.115 / 2.122 / 2.135
static IR drop, VDD                                0.12%                      0.13%
mutants, all / control                             30 of 30, 19 of 20         30 of 30, 19 of 20 (each level)
line and branch coverage                           99.6%, 98.7%               99.6%, 98.7% (each level)
block rate on the workload (decisions per 1,000)   3,889                      3,889 (each level)
=================================================  =========================  ===================================

The metal-only ECO
------------------

=================================================  ===================================
figure                                             ``edec_meco``, recorded run
=================================================  ===================================
spares used, engine 0                              3 ``sdfrbpq_1``, 6 ``and2``, 6 ``mux2``, 2 ``nor2b``,
                                                   2 ``buf_4``, ``buf_2``, 2 ``inv``, ``xor2``, ``or2``,
                                                   ``a21o``, ``nand2``, ``nor2`` (27)
spares used, west column                           ``sdfrbpq_1``, 4 ``and2``, 3 ``mux2``, ``nor2b``,
                                                   2 ``nand2``, 3 ``nor2``, 2 ``or2``, ``a21o`` (17)
nets rerouted                                      119 (sign-off), 111 (the ECO's own list)
new paths, setup at slow / fast                    +0.375 / +4.492 (the ECO's extraction);
                                                   the level's worst setup at sign-off +0.443
new paths, hold at slow / fast                     +0.607 / +0.186; scan links +0.131 at fast
cells added, removed, resized, moved               0, 0, 0, 0 of 118,027
banned cells                                       0 in ``meco.def`` and in ``meco.v``
outline, pins, SRAMs, power grid against eco.def   identical (518, 192, 8 and 38,490 items)
frozen check at sign-off                           7 of 7 (ports, pins, pin order, outline, base layers)
router violations, DRC markers, antennas           0, 0, 0
=================================================  ===================================

The worst new path is the count bit 14 of the error clear, whose spare lies 310 um away in the west column because
engine 0's nearer clusters had no AND-type spare left; every other figure of ``edec_meco`` equals that of ``edec_eco``
within 5 ps. The four new flip-flops are stitched into chains 0 and 7 and take clock leaves that feed flip-flops of
their own trees, arriving within 61 ps of their nearest flip-flops.

Unmet or unchecked
------------------

* Outside the engines the block takes 6,994 cells after synthesis, above the 6,000 aimed at in release 1.1; each
  engine stays below its 7,500. The pool adds 750 cells on top (550 logic spares), which is not logic of the design.
* The synthesis estimate of the frozen RTL misses 7.14 ns by 0.13 ns on a distributor path; the layout meets the
  clock with the margins above. The synthesis of the changed RTL, which only the equivalence and sign-off checks read
  because the metal-only ECO builds the change from spares, misses by 0.25 ns on the merger's BLOCKS_OUT count.
* A draw of mutants with ``--seed 1`` on the changed RTL left three control mutants outside the change surviving
  (sequencer, bitmap cache, arithmetic decoder), with no better test yet (``runs/mutants.rst``).
* The patched bench does not test a register reset that meets the capture of a clear, late synchronizers, or
  ``clk`` slower than ``reg_clk`` together with a clear; the saturation of ERR_COUNT together with a clear is tested
  on the reference model only.
* After a register reset with ``clk`` stopped, the crossing keeps the core's configuration whole only while ``clk``
  restarts at least twice as fast as ``reg_clk`` (design review, row 36).
* No view times the change of ``scan_en`` between shift and capture, and the shift views' arc values are not compared
  with sign-off's shift-mode timing.
