Release 1.0
===========

Release 1.0 is commit de81d8e. Two clean checkouts of that commit, each with an empty HOME and its own build folder,
ran side by side. One ran ``make signoff``, which rebuilt synthesis, the layout, the GDS and the ECO database and ran
both sign-off levels with the project's own checks. The other ran ``make release``, which rebuilt the same and ran
``signoff run --release`` at both levels, then built and read back the hand-off views of both levels. The layout is
the same in both. Its DEF equals the one of the recorded run on commit 5e1dd8c, the commit before, which differs
from de81d8e only in run records, the picture and the integration figures.

Verdicts
--------

========================  ========================================================  =====================
run                       verdict                                                   time
========================  ========================================================  =====================
``make signoff``          SIGNOFF PASS ``edec`` (30 checks, record compared),       70 minutes
                          SIGNOFF PASS ``edec_eco`` (31), own checks passing
``make release``          release bars: SIGNOFF PASS ``edec`` (30 checks),          33 minutes
                          SIGNOFF PASS ``edec_eco`` (31 checks); views read back
========================  ========================================================  =====================

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS edec: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS edec_eco: 31 passed; not applicable: rebuilt, levels, faults
   views: PASS
   check_views rejects a missing pin
   check_views rejects a missing arc
   views: PASS

A release run leaves out the kit's extra DRC rules on a block of over 10,000 cells, and says so in a note. The
``make signoff`` run of the same commit ran them and found no marker at either level. The record check compares the
run's figures with ``runs/signoff.csv``, which the recorded run on commit 5e1dd8c wrote, and every figure was within
its 2%.

Figures
-------

Slack is in ns, setup at slow and hold at fast, from the release runs of both levels.

==================================  ==================  ==================
figure                              ``edec``            ``edec_eco``
==================================  ==================  ==================
setup, worst (shift, clears)        +0.527              +0.325
setup, functional                   +0.623              +0.428
hold                                +0.067              +0.073
clock latency, skew of ``clk``      2.385, 0.258        2.457, 0.276
static IR drop, worst rail          0.20%               0.20%
power, workload at typical          55.3 mW             55.8 mW
standard cell area                  996,369 um2         999,900 um2
routed wire                         2,805,045 um        2,811,100 um
DRC markers, LVS                    0, clean            0, clean
coverage, lines and branches        99.3%, 98.2%        99.3%, 98.2%
mutants                             30 of 30, 19 of 20  30 of 30, 19 of 20
==================================  ==================  ==================

The project's own checks in the ``make signoff`` run passed: the scan flush of all eight chains on the final
netlist, the four-state check on the RTL, the synthesized and the final netlist, the floorplan and scan target check,
the ECO's banned-cell count (0 of 146,775 instances) and comparison with the frozen layout, and each of these
rejected its bad input. The hand-off read-back passed for both levels, with 190 signal ports on their edges and
layers, obstructions over the whole block on Metal1 to Metal5 and arcs on 166 timed ports at each corner.

What was not run
----------------

The release runs read no ``[[fault]]`` or ``[[rebuilt]]`` entry, since the configuration lists none. CI (``.ci/run``)
passed on a clean checkout of the release commit with an empty HOME, 15 stages in 7 minutes. The integration figures were made in the checkout of the recorded run on commit 5e1dd8c.
