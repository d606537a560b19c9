Release 1.1: area recovery
==========================

Release 1.1 keeps the function, the engine count and the rate of release 1.0 (commit de81d8e) and recovers the
area of the engines, so that a later release can carry four engines near 33,000 cells. The RTL changes are recorded
in ``runs/sizing.rst``, the review of the changed specification in the design review (rows 16 to 34), and the layout
changes in ``runs/reset_trunk.rst`` and ``runs/channel_blockages.rst``. The top-level bench and its cases are those
of release 1.0, unchanged, and all twelve of its runs pass on the reworked RTL with the same expected words,
per-engine decisions and decision windows.

Runs
----

``make signoff SIGNOFF_OPTIONS=--record`` ran on a clean checkout of commit 075702b with an empty HOME, in 34
minutes. It gave SIGNOFF PASS at ``edec`` (29 checks passed; frozen, rebuilt, levels, faults and record not
applicable) and at ``edec_eco`` (30 checks passed), and every project check passed with its failing run: floorplan
and scan targets, scan flush through the eight chains, the four-state checks of the RTL, the synthesized netlist and
the routed netlist, the ECO's banned-cell count and its comparison with the frozen layout. Its figures are in
``runs/signoff.csv`` and its check lines in ``runs/signoff_excerpt.txt`` and ``runs/signoff_eco_excerpt.txt``.

The two acceptance figures of the kit-update ECO in that run:

* banned cells: 0 of 87,446 instances in ``eco.def`` and 0 of 87,446 in ``eco.v``, clock tree and hold buffers
  included, after the ECO replaced 276 ``sg13g2_nand4_1``, 96 ``sg13g2_nor4_1`` and 2 ``sg13g2_nor4_2``,
* frozen layout: outline (410 items), pins (192), SRAM placement (6) and power grid (28,333) identical to the frozen
  database, and sign-off's frozen check 7 of 7.

``make release`` then ran on a clean checkout of commit 67f8050, which adds the recorded figures and changes no
built file, with an empty HOME, in 19 minutes. It rebuilt synthesis, both layouts and the ECO, and gave SIGNOFF PASS
with the release bars (``signoff run --release``) at ``edec`` (30 checks, the record check now comparing the run with
``runs/signoff.csv``) and at ``edec_eco`` (31 checks). Every figure equalled the recorded run's (setup +0.873 and
+0.669 ns, hold +0.080 and +0.083 ns, 77,888 bench cycles). It then wrote the hand-off views of both levels and read
them back: 190 signal ports each with one pin on its edge and layer (35 north, 60 south, 95 west), supply pins on
TopMetal1 with no obstruction over any of their 68 shapes, obstructions over the whole block on Metal1 to Metal5, and
arcs on 166 timed ports in each of the slow, typical and fast Liberty views, whose clock pin arrivals equal the routed
database's (``clk`` 1.788 to 2.192 ns at slow for ``edec``, 1.843 to 2.257 ns for ``edec_eco``). The read-back
rejected its three bad inputs: a missing pin, an obstruction over a supply pin and a missing arc.

CI (``.ci/run``) on a clean checkout of commit 67f8050 with an empty HOME passed its 18 stages in 5 minutes.

Before and after
----------------

Release 1.0 figures come from its release run (commit de81d8e), release 1.1 figures from the recorded run above.
Slack is in ns, setup at the slow corner and hold at the fast one. The loop and SRAM read rows at placement are the
flow's placement report (ideal clocks), rerun on a checkout of each commit. At sign-off they are the worst paths of
the loop's registers and of the SRAMs' read data with sign-off's parasitics and derates, from
``flow/integration_figures.tcl`` (``doc/integration_figures.rst`` for release 1.1; a session on release 1.0's
database and sign-off parasitics for release 1.0).

==================================================  ====================  ====================
figure                                              release 1.0           release 1.1
==================================================  ====================  ====================
cells after synthesis, block                        48,811                26,068
logic cells (sign-off's count)                      45,060                24,987
cells per engine (synthesis, engine 0)              13,300                6,840
cells outside the engines (synthesis)               9,020                 5,473
flip-flops (synthesis)                              8,911                 5,834
clock gates                                         15                    122
standard cell area, edec / edec_eco (um2)           996,369 / 999,900     614,750 / 617,457
core (um)                                           3,061.44 x 767.34     2,566.56 x 638.82
die (mm2)                                           2.435                 1.711
utilization at placement                            53.2%                 53.8%
power on the workload, edec (mW)                    55.3                  28.8
clock power, edec (mW)                              15.9                  8.9
setup, functional, edec / edec_eco                  +0.623 / +0.428       +0.873 / +0.669
setup, shift, edec / edec_eco                       +0.527 / +0.325       +4.761 / +4.697
hold, functional, edec / edec_eco                   +0.067 / +0.073       +0.080 / +0.083
hold, shift, edec / edec_eco                        +0.067 / +0.073       +0.080 / +0.083
decision loop at placement                          +1.364                +1.207
decision loop at sign-off, edec / edec_eco          +0.868 / +0.641       +0.872 / +0.669
SRAM read at placement                              +1.191                +1.191
SRAM read at sign-off, edec / edec_eco              +1.112 / +1.096       +1.019 / +1.001
clock latency at slow, edec / edec_eco              2.385 / 2.457         2.246 / 2.304
clock skew at slow, edec / edec_eco                 0.258 / 0.276         0.225 / 0.226
wire length, edec (um)                              2,805,045             1,587,280
mutants, all / control                              30 of 30, 19 of 20    28 of 30, 19 of 20
line and branch coverage                            99.3%, 98.2%          99.6%, 98.7%
loop rate (decisions per 1,000 cycles)              1,000                 1,000
workload rate (decisions per 1,000 cycles)          2,643                 2,630
==================================================  ====================  ====================

The setup slack of shift mode rose by the reset trunk, which replaced the chains of small buffers that the repairs
had built (``runs/reset_trunk.rst``). The worst functional path of release 1.1 lies in the loop itself (context
selector into the context table's current row), at both levels. The workload rate fell by 0.5%, because the new
ring port returns credits a little earlier, which moves one block of the workload to another engine; the decision
windows and the loop rate are unchanged. The mutant check's three survivors are caught by the unit benches
(``runs/mutants.rst``).
