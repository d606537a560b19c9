Release 3.1: the crossing's handshake reset
===========================================

Release 3.1 mends the configuration crossing of release 3.0. A core reset of one to five ``clk`` cycles that started
shortly after a round end put the register side and the core side one phase apart, and a register reset with ``clk``
stopped and restarted slower than twice ``reg_clk`` could do the same. The request, the acknowledge and their
synchronizers are now reset only while both resets are applied (specification, section Handshake reset), so a reset of
either side, of any length and at any phase of a round, leaves the rounds in step. ``runs/handshake_reset.rst`` gives
the cause, the bench that release 3.0's RTL fails and the mended RTL passes, and the changes to the error clear's
bench, the layout's reset trees and the metal-only ECO's script that the mend needed.

The mend went into a new run of every level, from synthesis on, in release 3.0's outline, pins and SRAM places:
``edec``, ``edec_eco``, ``edec_meco`` and ``edec_g160`` all carry it. No ECO script or patch was left unused; the
metal-only ECO's script and its RTL and bench patches were brought to the mended RTL and run as part of the record.

Runs
----

Each level ran in a clean checkout of its own of commit 25aba8e, with an empty HOME, side by side on the shared
machine, started a few minutes apart. Each ran the make targets and the sign-off command that ``make signoff`` runs
for its level, with ``SIGNOFF_OPTIONS=--record``:

* ``edec``: ``make synth layout-gds``, ``signoff run signoff/edec.toml --out build/signoff/edec -j 4 --record`` and
  ``make own-checks``;
* ``edec_eco``: the same layout, ``make eco eco-checks-fail`` and ``signoff run signoff/edec_eco.toml``;
* ``edec_meco`` and ``edec_g160``: the same layout and ECO, the metal-only ECO's targets (``meco-design meco-synth
  lec-meco meco meco-checks-fail lec-meco-layout``, then ``meco-scan-flush meco-scan-flush-fails meco-xcheck``) and
  ``signoff run signoff/edec_meco.toml`` or ``signoff/edec_g160.toml``.

Every sign-off gave SIGNOFF PASS: ``edec`` with 28 checks passed, ``edec_eco``, ``edec_meco`` and ``edec_g160`` with 29
each, and every project check of the four checkouts passed with its failing run. The checkouts lay outside the folder
beside which the locked limits sit, so sign-off's lock check found nothing to compare there and gave N/A. ``signoff run
--only lock`` of each of the four levels and ``signoff lock`` on a checkout of the same commit beside the locked limits
passed (3 of 3 items at each level, 0 of 61 locked files missing or changed). The synthesized netlist, the layout's
final netlist and DEF and both ECOs' DEFs were byte for byte the same in the four checkouts. The sign-offs took about
45 minutes (``edec``), 77 (``edec_eco``), 121 (``edec_meco``) and 125 (``edec_g160``); in the last two one of the
kit's extra rule decks ran for about an hour on one core. The check lines are in ``runs/signoff_3_1_excerpt.txt``,
``runs/signoff_3_1_eco_excerpt.txt``, ``runs/signoff_3_1_meco_excerpt.txt`` and ``runs/signoff_3_1_g160_excerpt.txt``,
and the recorded figures in ``runs/signoff.csv``.

``make scan-enable-timing`` in the checkout of ``edec_g160`` timed ``scan_en`` between shift and capture on the frozen
level's database: 10,029 pins reached at slow and at fast (62 spare flip-flops on tie cells left out), setup +14.847 ns
at slow, at a context-table register of engine 1, and hold +0.055 ns at fast, at a register of the crossing's
snapshot. ``make integration-figures``
ran in the same checkout on the four sign-off runs (``doc/integration_figures.rst``). ``make release`` did not run for
this release.

Figures
-------

Slack at the slow corner for setup and at the fast corner for hold, in ns, from the sign-off of each level.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ``edec``
     - ``edec_eco``
     - ``edec_meco``
     - ``edec_g160``
   * - Setup, functional (3.0)
     - +1.137 (+1.070)
     - +1.108 (+0.939)
     - +1.108 (+0.939)
     - +0.218 (+0.049)
   * - Setup, shift (3.0)
     - +3.325 (+3.383)
     - +3.237 (+3.305)
     - +3.237 (+3.305)
     - +3.237 (+3.305)
   * - Hold (3.0)
     - +0.077 (+0.075)
     - +0.075 (+0.077)
     - +0.075 (+0.073)
     - +0.075 (+0.073)
   * - Power on the workload, mW (3.0)
     - 41.5 (41.7)
     - 42.0 (42.2)
     - 42.0 (42.2)
     - 47.9 (48.1)
   * - Static IR drop, VDD (3.0)
     - 0.20% (0.14%)
     - 0.21% (0.14%)
     - 0.21% (0.14%)
     - 0.24% (0.16%)
   * - Cells after synthesis, sign-off's count
     - 38,680
     - 38,680
     - 38,722
     - 38,722
   * - Routed utilization
     - 63.1%
     - 63.3%
     - 63.3%
     - 63.3%
   * - Coverage, lines and branches
     - 99.6%, 98.7%
     - 99.6%, 98.7%
     - 99.6%, 98.9%
     - 99.6%, 98.9%
   * - Mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

The kit-update ECO added 1,256 cells and removed 628, resized and moved none, and rerouted 3,946 nets (sign-off's goals
of ``edec_eco``). The metal-only ECO used 44 spares, rerouted 116 nets and added, removed, resized or moved none of
116,819 cells; its new paths keep +0.834 ns of setup at slow and +0.168 ns of hold at fast in its own timing. The block
rate on the workload stays 3,889 decisions per 1,000 cycles and the loop rate 1,000 at every level. The static IR drop
rose by about half at each level, still under a tenth of the 3% allowed; its worst point is now at a clock buffer of
engine 2's tap. Its cause was not traced.
