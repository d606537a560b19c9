Shift mode: recovery of the clears from rst_n
=============================================

The first release run (``make release`` on a clean checkout of commit 2c6cccc, the layout with the new chain ends)
failed one item of sign-off's slack check at the edec level:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 385 s
           fail recovery/shift/slow_1p08V_125C: -0.52287 ns (at least 0), rst_n to
           g_engine[2].u_engine/u_ctx_table/current_context[0]$_DFFE_PN0P_/RESET_B; 56 of 3630 endpoints miss,
           by 7.83 ns in all

In shift mode ``test_mode`` is 1, so the bypass multiplexer of each reset synchronizer passes ``rst_n`` straight to
the clears, and the specification bounds every path from an asynchronous input at 7 ns. The failing path runs from
the west edge through the core synchronizer's multiplexer, placed at x = 1,065 um, to the clears of engine 2 at the
east end of the strip, through 47 buffers, most of which drive one or two loads (arrival 7.28 ns against 6.76 ns
required). The layout before the chain change had the same structure and met the bound with +1.52 ns, with 21
buffers on its worst path. The tree of the clears is built by the electrical repair of placement and of the clock
tree stage, and their timing repair strings buffers onto it. Nothing in the flow timed the shift mode, so the depth
of that tree was left to chance, and a change of the chain order was enough to push it over.

Fix
---

A new stage, ``flow/12_shift_repair.tcl``, reads the routed database with the shift constraints and runs the repair
on extracted parasitics for setup with a margin of 0.6 ns. Its own extraction uses the nominal rules, which read the
failing path at -0.342 ns where sign-off, with the maximum RC at slow, read -0.523 ns. The margin covers that
difference and the 12% more wire capacitance of the kit update at the ECO level, with room left. The repair resized
24 buffers of the reset tree and added one, and its incremental routing ended with no violation.

.. code-block:: text

      Iter | Removed | Resized | Inserted | ... |    WNS   |    TNS     |  Viol
         0 |       0 |       0 |        0 | ... |   -0.342 |      -95.3 |    373
     final |       0 |      24 |        1 | ... |    0.634 |        0.0 |      0

======================================  ======================  ======================
figure (sign-off, slack check)          before (release run)    after the shift repair
======================================  ======================  ======================
setup, shift, slow                      -0.523 ns               +0.527 ns
setup, func, slow                       +0.623 ns               +0.623 ns
hold, func and shift, fast              +0.068 ns               +0.067 ns
======================================  ======================  ======================

The "after" column comes from ``signoff run signoff/edec.toml --only slack`` on the rebuilt layout, before the
closure run. The functional mode's figures did not move, because the repair touched only the reset tree. The ECO
level starts from this database, and its own repair still times the functional mode alone.
