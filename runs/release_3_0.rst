Release 3.0: the 160 MHz speed grade
====================================

The chip's faster product runs the core clock at 160 MHz (6.25 ns) on the same silicon as the 140 MHz product, sorted
at test. Release 3.0 closes the block so that the database the chip takes, the metal-only ECO level's, also signs off
at 6.25 ns with the updated kit, at a fourth level, ``edec_g160``, which signs off exactly the files of ``edec_meco``
(the same routed database, GDS, changed RTL and netlist) with the grade's functional constraints. The three 140 MHz
levels keep the product's constraints. To get there the context table holds each context's whole probability row, the
merger has a skid register behind its output, the distributor registers its stream-error detection, the spare pool
gains clusters among the status registers, each SRAM's clock joins its tree one buffer up, and synthesis, the layout
and both ECOs close at 6.25 ns in release 2.1's outline with its pins and SRAM places. The specification changes were
reviewed before and beside the RTL (design review, rows 60 to 73). ``runs/speed_grade.rst`` records the runs that
decided each step, failed ones too.

Runs
----

The first record, ``make signoff SIGNOFF_OPTIONS=--record`` on a clean checkout of commit b9db4ec with an empty HOME,
ran in 149 minutes, while other runs shared the machine for part of it. It gave SIGNOFF PASS at ``edec`` (29 checks
passed), ``edec_eco`` (30) and ``edec_meco`` (30), and every project check passed with its failing run. At
``edec_g160`` it failed two checks and passed the other 28, among them setup at 6.25 ns (+0.049 ns):

.. code-block:: text

   ERROR ir           0 of 1 items passed, 2258 s
           error run: the workload's power is not known (period/clk: the workload test=workload runs clk at 7.14 ns,
           and the mode func signs it off at 6.25 ns; pass the bench that period in power.workload)
   FAIL  power        3 of 4 items passed, 2258 s
   SIGNOFF FAIL edec_g160 (not signed off): 28 passed; failed: power, ir; not applicable: rebuilt, levels, faults, record

The power check runs the workload at the signed-off period, and the four levels shared one workload setting in
``signoff/edec_common.toml``. Commit 3c74666 gives each level its own, and the grade's runs the locked bench with
``+period_ns=6.25``; it changes no built file. The same checkout, pulled to that commit, then ran the grade's sign-off
alone with the command of ``make signoff``: SIGNOFF PASS with 30 checks in 48 minutes (setup +0.049 ns and hold
+0.073 ns at 6.25 ns, 48.1 mW on the workload at 160 MHz).

The record of release 3.0 then ran again, on clean checkouts of commit 0085f5b (the files of 3c74666 and the records
after it) with an empty HOME, so that all four levels pass from one commit. ``make signoff SIGNOFF_OPTIONS=--record``
gave SIGNOFF PASS at ``edec`` (29 checks) and ``edec_eco`` (30), with every project check of both passing with its
failing run, in 215 minutes for these two levels (the first record took 149 for three), since up to three other
sign-off runs shared the machine; its sign-off of ``edec`` alone took 120 minutes, 85 of them in one of the kit's extra
rule decks. So that the record finished sooner, that run was stopped once it had started ``edec_meco``'s sign-off,
and two further clean checkouts of the same commit, started 80 minutes earlier, had run the same make targets and
sign-off commands as ``make signoff`` for the last two levels side by side. One ran ``make synth layout-gds eco``, the
metal-only ECO's targets (``meco-design meco-synth lec-meco meco meco-checks-fail lec-meco-layout``, then
``meco-scan-flush meco-scan-flush-fails meco-xcheck``) and ``signoff run signoff/edec_meco.toml --out
build/signoff/edec_meco -j 4 --record``, which gave SIGNOFF PASS with 30 checks, every project check passing; the
other ran ``make synth layout-gds eco meco-design meco-synth meco`` and ``signoff run signoff/edec_g160.toml --out
build/signoff/edec_g160 -j 4 --record``, which gave SIGNOFF PASS with 30 checks. Each sign-off took about 125 minutes.
The synthesized netlist, each layout stage's DEF and the two ECOs' DEFs and netlists were byte for byte the same in
each checkout, and every figure that the four runs wrote equals the first record's, so ``runs/signoff.csv`` did not
change. The check lines are in ``runs/signoff_excerpt.txt``, ``runs/signoff_eco_excerpt.txt``,
``runs/signoff_meco_excerpt.txt`` and ``runs/signoff_g160_excerpt.txt``.

``make release`` ran on a clean checkout of commit 0085f5b with an empty HOME, in 290 minutes while the record's
sign-off runs and CI shared the machine. Its layout stages, ECOs and netlists were byte for byte those of the record.
The release bars gave SIGNOFF PASS at ``edec`` (30 checks), ``edec_eco`` (31), ``edec_meco`` (31) and ``edec_g160``
(31); at this size they leave out the kit's extra rule decks, which the recorded runs ran. The hand-off views of the
three databases, with the 140 MHz product's functional SDC and Liberty, the grade's (``edec_top_g160.sdc`` and its
slow, typical and fast Liberty) and the shift views, were each written in a session of their own and read back by
``make handoff-check``: every view passed, with the periods 7.14, 6.25 and 40 ns and ``scan_en`` and ``test_mode``
held in all eight timing views, and the six bad inputs of ``make handoff-check-fails`` on ``edec``'s views were each rejected (a missing
pin, an obstruction over a supply pin, a missing arc, a shift view without a scan output's arcs, shift constraints
that leave ``scan_en`` free, and a 140 MHz view given as the grade's). ``make scan-enable-timing`` reached 10,030
pins at ``edec`` and ``edec_eco`` and 10,034 at ``edec_meco``, with setup at slow +15.193 / +14.823 / +14.823 ns and
hold at fast +0.003 / +0.002 / +0.002 ns, and ``make scan-enable-timing-fails`` was rejected on a negative setup slack
and on unreached pins.

CI (``.ci/run``) on a clean checkout of commit 98255a6 (commit 0085f5b with sign-off's bench checks at eight
simulations at a time) with an empty HOME passed its 27 stages in 23 minutes 10 seconds on an otherwise idle machine,
over the 20 minutes aimed at; the simulator's builds of the whole design, one core each, take most of it. On 0085f5b,
with the checks at four, it passed in 26 minutes 46 seconds while the release run and two sign-off runs shared the
machine, and on commit b9db4ec, earlier, in 14 minutes 43 seconds while two sign-off runs shared it. Among the new stages are the early check of ``edec_g160`` on the
changed RTL's synthesized netlist, the failing runs of the merger bench and of the clear's new runs, and the proof of
the arithmetic decoder's mutant.

Before and after
----------------

Release 2.1 figures come from its recorded run (commit 99df7d5), release 3.0 figures from the recorded runs above.
Slack is in ns, setup at the slow corner and hold at the fast one. "/" separates ``edec``, ``edec_eco`` and
``edec_meco``, timed at 7.14 ns, and ``edec_g160`` is timed at 6.25 ns on ``edec_meco``'s files. The loop and
cross-strip rows at sign-off come from ``make integration-figures`` in the checkout of the recorded run
(``doc/integration_figures.rst``), those at placement from ``make layout-report`` and ``make eco-trial`` there, with
the layout closed at 6.25 ns.

=================================================  ===================================  ===================================
figure                                             release 2.1                          release 3.0
=================================================  ===================================  ===================================
cells after synthesis (sign-off's count)           34,942 (35,040 changed RTL)          38,879 (38,869 changed RTL)
logic cells, flip-flops (sign-off's count)         33,249, 7,987                        36,809, 9,866 (36,966, 9,870)
cells by unit, engine 0                            ``runs/sizing.rst``                  context table 1,085 -> 1,967, merger
                                                                                        2,262 -> 2,476, distributor 2,221 ->
                                                                                        2,237, the rest within 3%
standard cell area (um2)                           844,008 / 847,579 / 847,579          997,417 / 1,001,966 / 1,001,966
utilization at placement, routed                   54.1%, 56.0%                         60.8%, 62.9%
setup, functional, 7.14 ns                         +0.953 / +0.672 / +0.443             +1.070 / +0.939 / +0.939
setup, functional, 6.25 ns (``edec_g160``)         not signed off                       +0.049
setup, shift                                       +4.439 / +4.370 / +4.369             +3.383 / +3.305 / +3.305; +3.305 (``edec_g160``)
hold, functional and shift                         +0.074 / +0.077 / +0.077             +0.075 / +0.077 / +0.073; +0.073 (``edec_g160``)
decision loop at placement, 6.25 ns                (+0.708 with release 2.1's RTL)      +0.828
kit-update trial, loop at placement, 6.25 ns       (+0.479 with release 2.1's RTL)      +0.660
decision loop at sign-off (the figures' group)     +1.135 / +0.671 / +0.671             +1.070 / +1.313 / +1.313; +0.423
any path from or into the current row, sign-off    +0.953 / +0.672 / +0.672             +1.070 / +0.939 / +0.939; +0.049
SRAM read at sign-off                              +1.019 / +1.011 / +1.011             +1.174 / +1.165 / +1.165; +0.275
stream input at sign-off                           +2.164 / +2.109 / +2.109             +2.320 / +2.255 / +2.255; +1.365
``m_axis_tready`` at sign-off                      +1.159 / +1.086 / +1.086             +1.466 / +1.412 / +1.412; +0.522
write bus of engines 0 and 3, ``edec``             +2.564, +3.322                       +3.243, +3.095 (+2.168, +2.017 at 6.25 ns)
credits of engines 0 and 3, ``edec`` (least)       +5.046, +5.269                       +4.580, +5.336 (+3.599, +4.431 at 6.25 ns)
clock latency / skew at slow, ``edec``             2.496 / 0.205                        2.549 / 0.368
power on the workload at 140 MHz (mW)              39.87 / 40.31 / 40.34                41.71 / 42.20 / 42.24
power on the workload at 160 MHz (mW)              not measured                         48.12 (``edec_g160``, 14.65 of it clock)
clock power, ``edec`` (mW)                         12.1                                 12.5
wire length (m)                                    2.115 / 2.122 / 2.135                2.623 / 2.631 / 2.642
static IR drop, VDD                                0.13%                                0.14%
spare clusters by region                           west 2, engines five each, centre 3  west 6, engine 0 9, engine 1 7,
                                                   (25)                                 centre 3, engines 2 and 3 six each
                                                                                        (37, 13 of them status clusters)
spare cells in all                                 550 logic (1.57%), 25 diodes,        723 logic (1.60%), 37 diodes,
                                                   175 ties                             233 ties
status registers to a spare of each needed kind    not bounded (a count bit's spare     136 um at most (bound 150 um)
                                                   lay 310 um away)
mutants, all / control                             30 of 30, 19 of 20 (each level)      30 of 30, 19 of 20 (each level)
line and branch coverage                           99.6%, 98.7% (each level)            99.6%; 98.7% / 98.7% / 98.9% / 98.9%
block rate on the workload (decisions per 1,000)   3,889 (each level)                   3,889 (each level)
CI                                                 22 stages, 7 minutes                 27 stages, 23 minutes 10 seconds
                                                                                        (idle machine, commit 98255a6)
=================================================  ===================================  ===================================

The figures' group of the decision loop is that of ``doc/integration_figures.rst``, the paths from and to the registers of
the arithmetic decoder, the context table and the context selector. The loop also ends in the bitmap cache's current
word, so the next row takes every path from or into the context table's current row, which is where the grade's worst
path lies (from the current row into the bitmap cache's current word).

The block rate is that of release 2.1 because the changes alter no cycle while ``m_axis_tready`` stays high, and the
workload's 3% below 4,000 comes from the engines starting one after another while the write bus fills their rings. A
common cluster holds 2 ``sdfrbpq_1``, 2 ``nand2``, 2 ``nor2``, 3 ``and2``, ``nor2b``, 2 ``or2``, ``xor2``, ``xnor2``,
2 ``inv``, 2 ``mux2``, ``a21o``, ``o21ai``, ``buf_2``, ``buf_4``, a diode and 7 tie cells, as in release 2.1, and a
status cluster ``sdfrbpq_1``, 3 ``and2``, 2 ``nor2b``, 2 ``mux2``, ``nand2``, ``nor2``, ``or2``, ``xor2``, ``a21o``,
``inv``, ``buf_2``, a diode and 5 tie cells.

The metal-only ECO
------------------

=================================================  ===================================
figure                                             ``edec_meco``, recorded run
=================================================  ===================================
spares used, engine 0                              2 ``sdfrbpq_1``, 7 ``and2``, 4 ``mux2``, 4 ``nor2b``,
                                                   3 ``buf_2``, ``inv``, ``nor2``, ``or2``, ``xor2`` (24)
spares used, west column                           2 ``sdfrbpq_1``, 4 ``and2``, 2 ``mux2``, ``nor2b``,
                                                   3 ``nand2``, 3 ``nor2``, 2 ``or2``, 2 ``a21o``, ``inv`` (20)
nets rerouted                                      122 (sign-off), 114 (the ECO's own list)
new paths, setup at slow / fast, 6.25 ns           +0.881 / +4.066 (count bit 14, the ECO's extraction)
new paths, hold at slow / fast                     +0.472 / +0.155; scan links +0.073 at fast
cells added, removed, resized, moved               0, 0, 0, 0 of 117,105
banned cells                                       0 in ``meco.def`` and in ``meco.v``
outline, pins, SRAMs, power grid against eco.def   identical
frozen check at sign-off                           7 of 7 at ``edec_meco`` and ``edec_g160``
router violations, DRC markers, antennas           0, 0, 0
=================================================  ===================================

The count bits' worst paths are their carry chain, not their spares. The ECO picks each spare by the middle of the
pins that its gate joins, after the earlier picks, so some spares it took lie beyond 150 um of that middle: count bits
2 to 5 took spares of the west column's status cluster 174 to 189 um away (+2.2 to +2.5 ns at slow), and two gates of
the register side's decode 189 and 217 um away, on ``reg_clk`` with more than 36 ns to spare. The pool's rule holds for the registers themselves (136 um).

Unmet or unchecked
------------------

* The block takes 38,879 cells after synthesis against about 33,000, each engine 7,916 against the 7,500 aimed at and
  the rest 7,223 against 6,000. The context rows for the 6.25 ns loop add 1,800 flip-flops (``runs/sizing.rst``).
* The synthesis estimate at 6.25 ns misses by 0.36 ns, on ``m_axis_tready`` into the output register; the layout meets
  the clock at every level.
* ``edec_g160``'s worst path, the loop from the current row into the bitmap cache's current word, keeps +0.049 ns at
  sign-off after the kit update, and the kit-update ECO's own extraction read +0.009 ns for the whole block.
* The formal comparison of the new context table with release 2.0's was bounded to 10 cycles from reset; the unbounded
  proof did not finish in 30 minutes, so the top-level bench and the table's assertions carry its check.
* Sign-off's mutant check runs the top-level bench only, and one control mutant survives at each level; the engine
  unit bench catches it. Of the seed-1 draw's survivors, 101 is argued and 102 proved equivalent
  (``runs/mutants.rst``).
* The patched bench makes synchronizers late by running ``clk`` in bursts, and checks a slow ``clk`` at 100 ns only.
* ``scan_en``'s hold at fast between shift and capture is met by 2 to 3 ps only (+0.003 / +0.002 / +0.002 ns in the
  release run), at a register of the configuration synchronizer that its port net reaches before its buffer tree
  (``make scan-enable-timing``); release 2.1's RTL had +0.020 ns there.
* CI took 23 minutes 10 seconds on an idle machine (commit 98255a6), over the 20 minutes aimed at.
* The record of commit 0085f5b signed off ``edec_meco`` and ``edec_g160`` in checkouts of their own, with the make
  targets and sign-off commands of ``make signoff``, not within the one ``make signoff`` run that signed off ``edec``
  and ``edec_eco``.
* The release bars leave out the kit's extra rule decks at this size; the recorded runs ran them.
