Reset trunk
===========

The clears of both reset synchronizers now reach the strip over a placed trunk, built in the same way as the clock
trunk. Up to release 1.0 they were left to synthesis and to the electrical repair. The core synchronizer's second
stage and bypass multiplexer were placed at x = 1,050 um, in engine 1's tile, and the repairs strung the clears of
engine 2 behind 37 buffers after the bypass and 47 from the ``rst_n`` pin. In shift mode that path missed the 7 ns
bound on asynchronous inputs at global route, and the routed repair of the shift mode (``runs/shift_reset.rst``)
had to resize 24 of its buffers.

What the flow does now
----------------------

- ``flow/5_global_place.tcl`` fixes both stages and the bypass of each synchronizer in a row beside its reset pin,
  at the west edge, before global placement. The synchronizers are found from the reset ports (``reset_ports``).
- ``flow/7_detail_place.tcl`` walks from each bypass output through the buffers of synthesis to the clears, removes
  those buffers (549 for ``rst_n``, 57 for ``reg_rst_n``) and builds the trunk ahead of ``buffer_ports`` and
  ``repair_design``. A buffer beside the bypass starts it, and one stands on the strip's axis at each column that
  holds clears, with repeaters where two taps lie more than 500 um apart. Each clear goes to the tap nearest along
  the strip, and below each tap the clears are halved across their wider spread until no group holds more than
  eight, a ``sg13g2_buf_4`` at the centre of each group and ``sg13g2_buf_8`` above. Every cell and net of the trunk
  is then set dont_touch, so that no later repair rebuffers or resizes it. New cells that land in a decision-loop
  region join it.

.. code-block:: text

   place: rst_n clears, tap west at 79 um: 385 clears, 72 leaf buffers in 2 levels
   place: rst_n clears, tap engine_0 at 594 um: 526 clears, 96 leaf buffers in 3 levels
   place: rst_n clears, tap engine_1 at 1487 um: 518 clears, 86 leaf buffers in 3 levels
   place: rst_n clears, tap centre at 2056 um: 1416 clears, 292 leaf buffers in 3 levels
   place: rst_n clears, tap engine_2 at 2625 um: 412 clears, 72 leaf buffers in 2 levels
   place: rst_n clears, 549 buffers of synthesis removed, trunk of 9 buffers and 5 taps
   place: reg_rst_n clears, tap west at 79 um: 369 clears, 72 leaf buffers in 2 levels
   place: reg_rst_n clears, 57 buffers of synthesis removed, trunk of 1 buffers and 1 taps

The clears of engine 2 now sit behind 12 buffers after the bypass (nine of the trunk, the tap and two leaf levels),
and the worst shift path from ``rst_n`` passes 13 buffers and the bypass. The centre tap takes the merger, the
distributor and the engines' output and status hops that lie near the centre column.

Results
-------

Both runs are on the current netlist (48,817 cells). "Before" is the release 1.0 flow, whose routed DEF here equals
the release's. The flow's own figures are worst slack of the asynchronous path group, at slow for recovery and at
fast for removal, on placement estimates after placement and after the tree, global-route estimates, and the nominal
extraction of the final database. The placement figures are the first after the trunk is built, and the repairs of
that stage do not touch it. The sign-off figures before are those of the release run, and after come from ``signoff
run signoff/edec.toml --only slack,electrical`` and ``signoff run signoff/edec_eco.toml --only slack``, with the
maximum RC at slow and the minimum at fast.

===============================================  ===========================  ===========================
figure                                           before                       after
===============================================  ===========================  ===========================
recovery, shift, after placement (flow)          +1.662 ns                    +3.890 ns
recovery, shift, after the tree (flow)           +0.289 ns                    +3.905 ns
recovery, shift, after global route (flow)       -0.550 ns, 76 ends miss      +4.374 ns
recovery, shift, final (flow)                    +0.686 ns, after its repair  +4.373 ns, nothing repaired
recovery, func, after placement (flow)           +2.229 ns                    +3.769 ns
recovery, func, after the tree (flow)            +1.524 ns                    +3.611 ns
recovery, func, after global route (flow)        +0.608 ns                    +4.090 ns
recovery, func, final (flow)                     +1.323 ns                    +4.116 ns
removal, func, final, fast (flow)                +0.298 ns                    +0.417 ns
recovery, shift, slow (sign-off, edec)           +0.527 ns, after its repair  +4.262 ns
recovery, func, slow (sign-off, edec)            +1.186 ns                    +4.017 ns
removal, func, fast (sign-off, edec)             +0.285 ns                    +0.411 ns
recovery, shift, slow (sign-off, edec_eco)       +0.325 ns                    +4.181 ns
buffers after the bypass to engine 2             37                           12
buffers from ``rst_n`` to engine 2 (worst path)  47                           13
buffers on the clears of both resets, final      899                          706
shift repair stage                               24 resized, 1 added          nothing to repair
===============================================  ===========================  ===========================

The shift repair stage stays in the flow as a safety net. It now enters at +4.37 ns against its margin of 0.6 ns
and changes nothing. Sign-off's electrical check passed on the new layout (19 of 19 items), so the built trunk and
leaves meet the slew, capacitance and fanout limits without the repairs. The rest of sign-off's slack check passed
as well, with the functional setup at +0.929 ns and hold at +0.064 ns on the layout that also carries the hold
timing on the minimum RC. The depth to the other columns is 11 buffers after the bypass.

What was not checked
--------------------

A whole sign-off run of the ``edec`` level on the new layout (``signoff run signoff/edec.toml``, without ``make
signoff``'s own checks) passed 29 checks, DRC and LVS among them, and failed only ``record``, whose setup figure
(+0.929 ns) is no longer within 2% of the +0.527 ns in ``runs/signoff.csv``. That file was not written again. The
``edec_eco`` level was run for slack only. The leaf clusters follow the global placement and are not rebuilt after
the legalizer or ``improve_placement`` move their loads. The trunk is not balanced, since the clears need no bound
on skew, and the removal figures above are the only check of its early side.
