Release 2.0: four engines
=========================

Release 2.0 builds the block with four decode engines and eight SRAMs, 4 x 140 MHz = 560 M decisions/s, on the RTL
of release 1.1 (commit 67f8050) reworked where four engines need it. The changes are recorded elsewhere: the path from
the arithmetic decoder into the unstuffer's fill and the four-engine cell counts in ``runs/sizing.rst``, the review of
the changed specification in the design review (rows 35 to 47), the bench at four engines and the mutant tests in
``runs/mutants.rst``, and the layout runs in ``runs/runs.rst``. The register port now answers every access in two
``reg_clk`` cycles from a register-side copy of the status, whatever ``clk`` does, and the hand-off views add the
scan shift mode.

Runs
----

``make signoff SIGNOFF_OPTIONS=--record`` ran on a clean checkout of commit 30ac396 with an empty HOME, in 46
minutes. It gave SIGNOFF PASS at ``edec`` (29 checks passed; frozen, rebuilt, levels, faults and record not
applicable) and at ``edec_eco`` (30 checks passed), and every project check passed with its failing run: floorplan
and scan targets, scan flush through the eight chains, the four-state checks of the RTL, the synthesized netlist and
the routed netlist, the ECO's banned-cell count and its comparison with the frozen layout. Its figures are in
``runs/signoff.csv`` and its check lines in ``runs/signoff_excerpt.txt`` and ``runs/signoff_eco_excerpt.txt``.

The two acceptance figures of the kit-update ECO in that run:

* banned cells: 0 of 117,728 instances in ``eco.def`` and 0 of 117,728 in ``eco.v``, clock tree and hold buffers
  included, after the ECO replaced 369 ``sg13g2_nand4_1`` and 121 ``sg13g2_nor4_1`` (980 cells added),
* frozen layout: outline (518 items), pins (192), SRAM placement (8) and power grid (38,490) identical to the frozen
  database, and sign-off's frozen check 7 of 7.

The clock trunk and the reset trunk of that layout have a tap for each of the six columns: the west column at 77 um,
engines 0 and 1 at 469 and 1,120 um, the centre column at 1,565 um, and engines 2 and 3 at 2,009 and 2,660 um.

``make release`` then ran on a clean checkout of commit be2d925, which adds the recorded figures, the layout pictures
and a sizing record to 30ac396 and changes no built file, with an empty HOME, in 25 minutes. It rebuilt synthesis,
both layouts and the ECO, and gave SIGNOFF PASS with the release bars (``signoff run --release``) at ``edec`` (30
checks, the record check now comparing the run with ``runs/signoff.csv``) and at ``edec_eco`` (31 checks). Every figure
equalled the recorded run's (setup +0.755 and +0.614 ns, hold +0.077 and +0.079 ns, 52,664 bench cycles). It then
wrote the hand-off views of both levels and read them back: 190 signal ports each with one pin on its edge and layer
(35 north, 60 south, 95 west), supply pins on TopMetal1 with no obstruction over any of their 79 shapes, obstructions
over the whole block on Metal1 to Metal5, arcs on 166 timed ports in each of the functional slow, typical and fast
views and the shift slow and fast views, the scan ports of all eight chains on their clocks, ``scan_en`` and
``test_mode`` held at 1 in shift and at 0 in functional mode, and clock pin arrivals equal to the routed database's
(``clk`` 2.043 to 2.399 ns at slow for ``edec``, 2.090 to 2.471 ns for ``edec_eco``). The read-back rejected its five
bad inputs: a missing pin, an obstruction over a supply pin, a missing arc, a shift view without a scan output's arcs
and shift constraints that leave ``scan_en`` free.

CI (``.ci/run``) on a clean checkout of commit 30ac396 with an empty HOME passed its 19 stages in 6 minutes.

Before and after
----------------

Release 1.1 figures come from its recorded run (commit 075702b), release 2.0 figures from the recorded run above.
Slack is in ns, setup at the slow corner and hold at the fast one. The loop and SRAM read rows at placement are the
flow's placement report (ideal clocks) on a checkout of each commit. At sign-off they are the worst paths of the
loop's registers and of the SRAMs' read data with sign-off's parasitics and derates (``doc/integration_figures.rst``,
from ``make integration-figures`` in the checkout of each recorded run). Cells by unit are those of ``make synth``
(``runs/sizing.rst``: commit 26635c8 for release 1.1, commit 30ac396 for release 2.0), engine 0 per instance.

==================================================  ====================  ====================
figure                                              release 1.1           release 2.0
==================================================  ====================  ====================
engines, SRAMs                                      3, 6                  4, 8
peak rate (M decisions/s)                           420                   560
cells after synthesis, block (sign-off's count)     26,068                34,942
logic cells (sign-off's count)                      24,987                33,249
cells per engine                                    6,840                 6,989
  bitmap cache                                      1,754                 1,776
  unstuffer                                         974                   1,123
  context table                                     1,085                 1,085
  input ring port                                   860                   860
  arithmetic decoder                                726                   723
  packer                                            556                   535
  sequencer                                         344                   341
  context selector                                  332                   330
cells outside the engines                           5,473                 6,994
  merger                                            1,708                 2,262
  distributor                                       2,082                 2,221
  crossing                                          1,011                 1,663
  register file                                     506                   559
flip-flops (synthesis)                              5,834                 7,987
clock gates                                         122                   163
standard cell area, edec / edec_eco (um2)           614,750 / 617,457     834,769 / 838,325
core (um)                                           2,566.56 x 638.82     2,975.52 x 744.66
die (mm2)                                           1.711                 2.299
utilization at placement                            53.8%                 53.7%
power on the workload, edec (mW)                    28.8                  39.7
clock power, edec (mW)                              8.9                   11.9
setup, functional, edec / edec_eco                  +0.873 / +0.669       +0.755 / +0.614
setup, shift, edec / edec_eco                       +4.761 / +4.697       +4.458 / +4.385
hold, functional, edec / edec_eco                   +0.080 / +0.083       +0.077 / +0.079
hold, shift, edec / edec_eco                        +0.080 / +0.083       +0.077 / +0.079
decision loop at placement                          +1.207                +1.243
decision loop at sign-off, edec / edec_eco          +0.872 / +0.669       +0.996 / +0.613
SRAM read at placement                              +1.191                +1.191
SRAM read at sign-off, edec / edec_eco              +1.019 / +1.001       +0.938 / +0.917
stream input at sign-off, edec / edec_eco           not reported          +2.188 / +2.124
``m_axis_tready`` at sign-off, edec / edec_eco      not reported          +1.211 / +1.178
write bus of the far engines at sign-off, edec      not reported          +2.547 (0), +3.209 (3)
credits of the far engines at sign-off, edec        not reported          +5.153 (0), +5.228 (3)
clock latency at slow, edec / edec_eco              2.246 / 2.304         2.463 / 2.532
clock skew at slow, edec / edec_eco                 0.225 / 0.226         0.276 / 0.282
wire length, edec (um)                              1,587,280             2,106,999
mutants, all / control                              28 of 30, 19 of 20    30 of 30, 19 of 20
line and branch coverage                            99.6%, 98.7%          99.6%, 98.7%
loop rate (decisions per 1,000 cycles)              1,000                 1,000
block rate on the workload (decisions per 1,000)    2,630                 3,889
==================================================  ====================  ====================

The block rate on the workload is 3,889 decisions per 1,000 cycles, 97% of the 4,000 that four engines give; the
rest lies at the start of the run, while the write bus fills the engines one after the other, and at its end, where
the engines finish at different times (Zebrafinch-EDEC specification, section Throughput). Each engine decides in
every cycle of its blocks' decision windows (1,000 per 1,000). The worst functional path at ``edec`` is a candidate
row of the context table (bitmap cache into the current row, +0.755 ns); the loop itself keeps +0.996 ns there and
+0.613 ns under the kit update's wire capacitance. The mutant check's one survivor, a bitmap read after a block's last
decision that changes neither output nor rate, is caught by the engine unit bench (``runs/mutants.rst``). Release
1.1's cell counts per unit are from ``runs/sizing.rst`` at commit 26635c8, which gave 26,074 cells where sign-off's
count of the recorded run was 26,068; in the same way the sizing run of commit 30ac396 gave 34,950 cells and
sign-off's count 34,942.

Unmet or unchecked
------------------

* Outside the engines the block takes 6,994 cells, above the 6,000 aimed at in release 1.1; each engine stays below
  its 7,500.
* The synthesis estimate of the whole block misses 7.14 ns by 0.13 ns on a distributor path; the layout meets the
  clock with the margins above.
* After a register reset with ``clk`` stopped, the crossing keeps the core's configuration whole only while ``clk``
  restarts at least twice as fast as ``reg_clk`` (design review, row 36).
* No view times the change of ``scan_en`` between shift and capture, and the shift views' arc values are not compared
  with sign-off's shift-mode timing.
