Sign-off of the routed database
===============================

``signoff run signoff/edec.toml --out build/signoff/edec -j 12`` ran twice on the same routed database and GDS of
the flow in ``flow/`` (netlist of 48,817 cells, layout as in ``runs/runs.rst``). Each run took about half an hour,
28 minutes of it in DRC with the kit's extra rules. The second run gave SIGNOFF PASS with 29 checks passed, and its
check lines and main figures are in ``runs/signoff_excerpt.txt``.

First run
---------

Every layout, deck and timing check passed on its own items. Each of them still printed FAIL, because
``signoff/pending`` held a placeholder row for it from the time when the flow ended at placement, and a row under
which nothing fails has to go. Those rows are removed.

==========================  ===============================================
figure                      value
==========================  ===============================================
setup slack, func, slow     +0.792 ns
hold slack, func, fast      +0.088 ns
setup slack, shift, slow    +1.522 ns
clock latency, skew         2.447 ns, 0.215 ns (port registers 0.085 ns)
clock slew at registers     99 ps at typical
router, DRC markers         0, 0 (LVS clean, the SRAM a black box)
static IR drop              0.18% (2.2 mV), fed over the TopMetal1 pins
power                       55.3 mW in the workload, 16.0 mW of it clock
utilization                 54.7% (988,676 um2 of cells, 296,931 of SRAMs)
==========================  ===============================================

The IR drop takes every TopMetal1 stripe pin of the block as an ideal source, which is how the block will be fed
from the chip's TopMetal2. It shows the block's own share of the 3% only.

It also had two misses of its own.

``gatesim``: the final netlist fails ``test=reg_reset`` from all four starts, while the synthesized netlist passes
it and every other run passes on both. A trace of the final netlist showed scan_en going high at 191.57 us, in the
test-mode part of the run. In a netlist with scan chains that turns every flip-flop into a shift stage, so reg_ack
rose from the scan data two cycles later (``reg_ack raised without a pending reg_req``) and the output carried words
of no block. The synthesized netlist has no chains, so there scan_en reaches only the clock gates' test enables. The
bench has since been changed to keep scan_en low in that part, and the next whole run judges it. The netlist itself
is proved equal to the RTL (checks ``equiv`` and ``rtl``).

``record``: ``runs/signoff.csv`` had no row yet.

Second run
----------

With the placeholder rows gone from ``signoff/pending`` and the bench keeping scan_en low, the second run was made
with ``--record``, which wrote the sixteen main figures to ``runs/signoff.csv``. Every check passed, gatesim 24 of 24
on both netlists, and the figures equal the first run's, since the database is the same. A rebuild of the layout
from the committed scripts afterwards gave a DEF equal to the signed-off one apart from its header.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1704 s
   SIGNOFF PASS edec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

From a clean checkout
---------------------

``make signoff`` on a fresh clone of commit 0b03b3a, with an empty HOME, rebuilt synthesis, the layout, the GDS and
the ECO database from the repository and ran both sign-off levels and the project's own checks in about 70 minutes
at four cores a sign-off run. ``edec`` gave SIGNOFF PASS with 29 checks and ``edec_eco`` SIGNOFF PASS with 30, and
the record check found every figure within 2% of ``runs/signoff.csv``. The scan flush passed on the final netlist, and
the floorplan check, the four-state check and the ECO's acceptance checks passed and rejected their bad inputs.

Closure of the first full pass
------------------------------

The limits were then extended by the outline (die area and core aspect) and by a limits file of the ECO level's own,
the scan chains were made to end on flip-flops known after reset (``runs/scan_ends.rst``), and the first release run
of that layout failed the recovery of the clears in shift mode, which a routed repair of the shift mode fixed
(``runs/shift_reset.rst``). ``make signoff SIGNOFF_OPTIONS=--record`` on a clean checkout of commit 5e1dd8c then gave
SIGNOFF PASS at ``edec`` (29 checks) and ``edec_eco`` (30 checks) and wrote ``runs/signoff.csv``, and the excerpts in
``runs/signoff_excerpt.txt`` and ``runs/signoff_eco_excerpt.txt`` are that run's. The release run is in
``runs/release.rst``.
