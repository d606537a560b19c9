Crossing handshake reset
========================

A core reset of one to five ``clk`` cycles that started shortly after a crossing round had ended left the two sides of
the configuration crossing one phase apart. The core reset preset the core's half of the handshake to "captured,
acknowledge given" whatever the phase of the round. Between a round end and the next round start the register side
had already seen the acknowledge low, so this acknowledge answered no request, and when the register side's
synchronizer took it at the edge where it raised the next request, that round ended on it. From then on every round
took two register cycles, the copy was taken 15 to 25 ns before the core's next capture, and no copy after the reset
read STATUS bit 2 as 0. The register reset had the same cause: it preset the register side's half (request low,
acknowledge synchronizer at 1) while the core could still owe the capture of the request that it dropped, and with
``clk`` stopped and then restarted slower than twice ``reg_clk`` the late acknowledge ended the first round after the
reset and the sides again went out of step.

The mend (commit ca40252, specification, section Handshake reset) resets the request, the acknowledge and their
synchronizers only while both resets are applied, through one kit OR cell of the two synchronized resets. A core reset
now only holds the ready flag at 0 and the configuration at its reset values, and a register reset leaves the rounds
running, so the launch register loads at every round start and the first round after a register reset no longer
keeps it.

Crossing bench
--------------

The crossing bench gained short resets after a round end: resets of either side of one to five ``clk`` cycles,
asserted 1 to 40 ns after R4 in steps of 1 ns, with ``clk`` at 140, 160, 50 and 10 MHz, and core resets of one to five
140 MHz cycles while ``clk`` stops for three register cycles, 1,800 cases. After each it checks that the next six
rounds take as many register cycles as the four before the reset (six at 140 and 160 MHz), that the first copy after
a core reset reads STATUS bit 2 as 0 with BLOCKS_IN at 0 and the second as 1, and that the first copy after a
register reset holds the core's BLOCKS_IN; the crossing's assertions run throughout. The test of a register reset
with a capture pending also restarts ``clk`` at 10 MHz.

The bench of commit 25aba8e run on release 3.0's RTL (a checkout of commit ad2f341 with the new
``tb/edec_crossing_tb.sv``, ``make crossing-bench``) fails with 1,327 errors. The first of the short resets is
``core reset 2 ns after a round end, 1 clk cycles of 7.14 ns: a round after the release took 2 register cycles, 6 to
6 before the reset``, and the crossing's assertion ``status snapshot changed while the register side could read it``
fires 8 times. The register reset fails at 10 MHz: ``register reset with 1 synchronizer stage(s) holding the request,
capture at edge 3 200 ps off, 100.00 ns clk: CFG_CURRENT is 1 while the core holds ENABLE 1 TRUNC 0 and the registers
ENABLE 1 TRUNC 12``. The rest of the errors are STATUS reads after both resets whose expected CFG_CURRENT follows the
mended design, which marks only the round open at a register reset's end as written.

On the mended RTL ``make crossing-bench`` passes in 22 s: 1,800 short resets with 10,800 rounds after them checked,
238 core resets and 238 register resets at and around every edge of both clocks, 120 register resets with a capture
pending, 34,346 copies. ``make crossing-bench-fails`` shows it failing on three copies of the mended RTL
(``scripts/crossing_fault.py``):

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Copy
     - Errors
     - Failure the check looks for
   * - Status copy taken whatever the ready flag says
     - 761
     - ``the status copy holds no whole snapshot``
   * - Core reset presets the core's half of the handshake (acknowledge and request synchronizer to 1)
     - 1,023
     - ``core reset 2 ns after a round end, 1 clk cycles of 7.14 ns: a round after the release took 2 register
       cycles``
   * - Register reset presets the register side's half (request to 0, acknowledge synchronizer to 1)
     - 388
     - ``register reset with ... 100.00 ns clk: CFG_CURRENT is 1 while the core holds ...``

The locked top-level bench passed unchanged with all its cases (16 of 16 bench items and the coverage check, sign-off
``--only lock,design,bench,coverage,mutants`` in CI on a clean checkout of commit ca40252, whose RTL is the mended
one).

Error clear bench
-----------------

The patched bench's clear runs placed the STATUS write on a grid of rounds counted from the last register reset's
end. With the rounds running through a register reset that grid no longer held, and ``clear_capture_reset`` found a
reset 39 ns into the round dropping the clear where one at 23 ns let it stand. The clear runs now fix the grid with
both resets at their start, the register reset released first, so that its end also ends the handshake reset (commit
22f0e8d). The run then prints ``register resets up to 19 ns into the round dropped the clear, from 21 ns on it stood``,
as before the mend, and ``make meco-bench`` passes all twelve runs. ``make meco-clear-fails`` rejects the copy whose
register reset keeps the launched clear with ``20 register resets all let stand the clear, so none met its capture``:
with every round start now loading the pending clear, that copy differs only in the round open at the reset.

Layout
------

The first layout run stopped at the reset trees, whose builder takes every load of a reset synchronizer's net to be a
flip-flop's clear or a buffer (``reset: u_cfg_sync/u_crossing_reset (sg13g2_or2_2) on the clears of rst_n is neither a
buffer nor a clear``). The OR cell now hangs on both trees like a clear (commit d89e1af). The metal-only ECO took the
clock and reset leaves of the pending clear's flip-flop from the launch register's hold flip-flop, which the mend
removes, and now takes them from ``written_in_round``, on the same ungated ``reg_clk`` and ``reg_rst_n`` trees. With
these, synthesis, layout, both ECOs, their checks and the scan flush ran through: 0 of 116,819
instances banned at ``edec_eco``, and at ``edec_meco`` shift setup +3.270 ns and hold +0.043 ns in the ECO's own timing.
Sign-off's crossing check listed the reset's paths from the two reset synchronizers into the other clock's handshake
registers as crossings with no entry, and they are now listed as a reset crossing with the release argument above
(commit 25aba8e).
