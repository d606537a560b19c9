Kit-update ECO on the signed-off database
=========================================

The level ``edec_eco`` is the signed-off ``edec`` database (``runs/signoff.rst``) with the foundry revision of the
kit applied by ECO. ``make eco`` derives the updated kit under ``build/kit_eco`` (``eco/derive_kit.py``), runs
``eco/eco.tcl`` on ``build/edec/final.odb``, merges the GDS with ``flow/gds.py``, and then runs the two acceptance
checks, ``eco/count_banned.py`` and ``eco/compare_frozen.py``, all in about half a minute. ``signoff run
signoff/edec_eco.toml`` then gave SIGNOFF PASS with 30 checks passed (``runs/signoff_eco_excerpt.txt``).

What the ECO changed
--------------------

The frozen database held 500 banned cells, none of them on a clock net, and no four-input multiplexer or tristate
driver. Each four-input gate became a two-input gate of its two earliest inputs (by arrival at slow) and a
three-input gate that takes the two latest directly.

==================================================  =====
change                                              cells
==================================================  =====
sg13g2_nand4_1 to sg13g2_and2_1 and sg13g2_nand3_1    372
sg13g2_nor4_1 to sg13g2_or2_1 and sg13g2_nor3_1       127
sg13g2_nor4_2 to sg13g2_or2_1 and sg13g2_nor3_2         1
cells added, removed (sign-off, frozen)             1,000, 500
cells resized, moved (sign-off, frozen)                 0, 0
repair and hold buffers                                 0
==================================================  =====

Only the new cells were legalized, with every other cell locked. They moved 17.7 um at most, and 362 of them joined
the decision-loop region of the cell that they replaced. The script removed the wires of the 2,922 nets whose cells
or pins changed (2,420 of them had wires) and routed them incrementally. Sign-off's frozen check counts 3,180 nets
whose wires differ from the frozen DEF. The router ended with 0 violations, and the repair on extracted parasitics
that follows found nothing to mend.

Timing and layout before and after
----------------------------------

Both columns are whole sign-off runs: the frozen level with the kit as installed, and the ECO level with the derived
kit. Slack is in ns, setup at slow and hold at fast.

=================================  =========================  =========================
figure                             edec (frozen)              edec_eco
=================================  =========================  =========================
setup, func                        +0.792                     +0.663
decision loop (worst setup path)   +0.792, engine 0           +0.663, engine 2
hold, func                         +0.088                     +0.089
setup, shift                       +1.522                     +1.341
wire capacitance, slow and fast    464.3 pF, 364.8 pF         520.0 pF, 408.5 pF
router violations, DRC markers     0, 0                       0, 0
static IR drop (VSS)               0.18%                      0.19%
power (workload, typical)          55.3 mW                    55.9 mW
cell area, utilization             988,676 um2, 54.7%         992,301 um2, 54.9%
=================================  =========================  =========================

The worst path of both levels lies in the loop, from one bit of ``u_ctx_table/current`` to another
(``current[14]`` to ``current[5]`` in engine 0 before, ``current[17]`` to ``current[10]`` in engine 2 after). The
update costs the loop 0.13 ns, less than the 0.17 ns that the specification ("Loop margin") expects from the wire
capacitance alone, and leaves it +0.663 ns at slow.

The layout tool's own readings on the way, with the derived nominal rules at both corners, were +0.856 ns of setup
(loop +0.917) on the frozen wiring, +0.802 (loop +0.802) after the replacement with estimated new nets, and +0.823
(loop +0.848) once routed, with hold at +0.090 ns throughout.

Acceptance
----------

==========================================  =========================================================
figure                                      result
==========================================  =========================================================
banned instances in ``eco.def``             0 of 146,585, 0 on clock nets
banned instances in ``eco.v``               0 of 146,585
outline, pins, SRAMs, power grid            identical to ``build/edec/final.def`` (444 outline and row
                                            entries, 192 pins, 6 SRAMs, 43,264 grid segments and vias)
sign-off ``frozen``                         ports, pins, pin order, outline and clock tree unchanged
==========================================  =========================================================

Hold buffers and clock cells are counted with the rest, since both checks read every instance of the database. The
ECO added no hold buffer, and every cell that drives a clock net was held as built. Each acceptance check was also
seen to reject a bad input (``make eco-checks-fail``): the count finds the 500 banned cells of the frozen DEF, and
the comparison finds an SRAM moved in a copy of the ECO's DEF.

Faults found on the way
-----------------------

The ECO scripts had been tried on the placed design only. The first run on the routed database ended at -0.823 ns of
setup, with 824 hold buffers and 341 cells legalized up to 186 um away. The causes and fixes:

- The SDC was read without ``::clock_tree_built``, so the port budgets counted from an ideal clock while the tree
  was propagated. Hold read -1.82 ns after the replacement, and hold repair mended 183 endpoints with 824 buffers.
  The flag is now set as in the frozen flow's stages.
- The new gates joined no decision-loop region. The routed database keeps region membership on the instance, where
  the trial's DEF had made groups, and the legalizer keeps every other cell out of a region's rows. It moved the
  split gates of the loop out of the region, and the routed setup slack was +0.076 ns against +0.823 ns once the new
  cells joined the region of the cell that they replace, as they now do.
- The ECO routed signals on Metal2 to Metal5 with one layer adjustment of 0.3, where the frozen routing has signals on
  Metal1 to Metal5, clocks on Metal2 to Metal5 and its own adjustments. It now takes them from ``flow/settings.tcl``.
- Hold repair on estimates, before routing, padded 77 endpoints that met hold (60 buffers). It was dropped, and hold
  is repaired only on extracted parasitics after routing, with the frozen flow's routed hold margin of 0.05 ns. That
  repair, also new, found nothing to do.
- The database and DEF are now written before the last extraction, as in the frozen flow.

Two more faults lay in the sign-off configuration and the derived kit. The derived Liberty has no four-input NAND or
NOR, so ``size`` and ``equiv`` could not read the frozen synthesized netlist ("these cells are in no Liberty file"),
and the banned cells now come in a library of their own as each corner's ``extra_lib``. And sign-off takes a
project's own extraction rules as given, so one derived file would have served the slow and the fast corner alike,
where the installed rules are spread to 1.12 and 0.88 times their capacitance. The slow corner would then have seen
no more wire capacitance than the frozen level's. ``eco/derive_kit.py`` now writes rules for each RC corner, and the
``corners`` check reads 520 pF at slow, 12% over the frozen level's 464 pF.

Release 1.0: the requirements against a clean checkout
------------------------------------------------------

The layout was rebuilt once more before release, with scan chains that end on flip-flops known after reset and the
routed repair of the shift mode (``runs/scan_ends.rst``, ``runs/shift_reset.rst``). ``make release`` on a clean
checkout of commit de81d8e rebuilt synthesis, the frozen layout and the ECO from the repository, and the table holds
each part of the kit update's requirements against what that run did.

=====================================================  ==================================================================
requirement                                            what ``make eco`` did in the release run
=====================================================  ==================================================================
updated kit derived by script at build time            ``eco/derive_kit.py`` wrote ``build/kit_eco`` from the installed
                                                       platform: Liberty of each corner without the 10 banned cells
cell lists of the flow                                 ``dont_use.txt``, the platform's 4 barred cells and the 10 banned
RC estimates of the flow                               ``setRC.tcl``, wire capacitance x1.12 on Metal1 to Metal5
extraction                                             ``rcx_patterns.rules`` x1.12 on Metal1 to Metal5, and the maximum
                                                       and minimum rules with the installed spread on top
ECO on the signed-off database                         ``eco/eco.tcl`` on ``build/edec/final.odb``: 360 ``nand4_1``, 126
                                                       ``nor4_1`` and 1 ``nor4_2`` replaced, 974 cells added, 0 repair
                                                       cells, 1,425 clock cells held, 0 router violations
databases, GDS and netlists rebuilt                    ``build/edec/final.{odb,def,v,gds}`` and
                                                       ``build/edec_eco/eco.{odb,def,v,gds}``
no banned instance anywhere                            ``eco.def`` and ``eco.v``: 146,775 instances, 0 banned
outline, pins, macro placement, power grid identical   ``eco/compare_frozen.py``: 444 outline and row entries, 192 pins,
                                                       6 SRAMs and 43,264 grid segments and vias the same
sign-off ``frozen``                                    ports, pins, pin order, outline, clock tree, TopMetal1 and TopVia1
                                                       unchanged (7 of 7 items)
=====================================================  ==================================================================

Both acceptance checks count every instance of the database, so clock buffers and hold buffers are in the count, and
the ECO added no cell to a clock net. The banned count and the comparison were each seen to reject a bad input in
the same run (``make eco-checks-fail`` inside ``make signoff``). Against the frozen level of the same run, the ECO
level reads +0.325 ns of setup at slow (shift mode, the clears from ``rst_n``; +0.527 ns frozen), +0.428 ns in the
functional mode (+0.623 ns frozen) and +0.073 ns of hold at fast. The layout tool's own reading of the decision loop
after the ECO was +0.783 ns with the derived nominal rules. Wire capacitance at slow went from 464.7 pF to 520.2 pF.

Release 1.1: the requirements against a clean checkout
------------------------------------------------------

The ECO script now also repairs and checks the shift mode after the functional one. ``make signoff
SIGNOFF_OPTIONS=--record`` on a clean checkout of commit 075702b rebuilt synthesis, the frozen layout of the reworked
RTL and the ECO, with the kit derived in the same way as above.

=====================================================  ==================================================================
requirement                                            what ``make eco`` did in the recorded run
=====================================================  ==================================================================
ECO on the signed-off database                         ``eco/eco.tcl`` on ``build/edec/final.odb``: 276 ``nand4_1``, 96
                                                       ``nor4_1`` and 2 ``nor4_2`` replaced, 748 cells added, 0 repair
                                                       cells in a loop region, 1,237 clock cells held, 0 router
                                                       violations, 0 DRC markers, 0 antenna violations
shift mode                                             +4.780 ns of setup before its repair, nothing repaired; routed
                                                       +4.780 ns setup and +0.086 ns hold by the layout tool's reading
no banned instance anywhere                            ``eco.def`` and ``eco.v``: 87,446 instances, 0 banned
outline, pins, macro placement, power grid identical   ``eco/compare_frozen.py``: 410 outline and row entries, 192 pins,
                                                       6 SRAMs and 28,333 grid segments and vias the same
sign-off ``frozen``                                    7 of 7 items unchanged
=====================================================  ==================================================================

Sign-off reads +0.669 ns of setup at slow at the ECO level (functional mode, the decision loop; +0.873 ns frozen),
+4.697 ns in shift mode (+4.761 ns frozen) and +0.083 ns of hold at fast (+0.080 ns frozen). The banned count and the
comparison each rejected their bad input in the same run.

Release 2.0: the requirements against a clean checkout
------------------------------------------------------

With four engines the first ECO of the layout passed its own checks but failed sign-off's slew limit at slow on one
net, the ``s_axis_tlast`` input buffer's 587 um wire into the distributor (1.046 ns against 1 ns). The ECO's repair
had extracted with the derived nominal rules, while sign-off's slow corner takes the maximum RC, 1.12 times the
nominal capacitance on top of the update's 12%. The routed repairs of both levels and the ECO now extract setup and
slew with the maximum-RC rules (commit 1ebae00), and the net then met the limit. ``make signoff
SIGNOFF_OPTIONS=--record`` on a clean checkout of commit 30ac396 rebuilt synthesis, the frozen four-engine layout and
the ECO.

=====================================================  ==================================================================
requirement                                            what ``make eco`` did in the recorded run
=====================================================  ==================================================================
ECO on the signed-off database                         ``eco/eco.tcl`` on ``build/edec/final.odb``: 369 ``nand4_1`` and
                                                       121 ``nor4_1`` replaced, 980 cells added, 0 repair cells in a loop
                                                       region, 1,668 clock cells held, 0 router violations, 0 DRC
                                                       markers, 0 antenna violations
shift mode                                             +4.417 ns of setup before its repair; routed +4.417 ns setup and
                                                       +0.084 ns hold by the layout tool's reading
no banned instance anywhere                            ``eco.def`` and ``eco.v``: 117,728 instances, 0 banned
outline, pins, macro placement, power grid identical   ``eco/compare_frozen.py``: 518 outline and row entries, 192 pins,
                                                       8 SRAMs and 38,490 grid segments and vias the same
sign-off ``frozen``                                    7 of 7 items unchanged
=====================================================  ==================================================================

Sign-off reads +0.614 ns of setup at slow at the ECO level (functional mode, the decision loop; +0.755 ns frozen),
+4.385 ns in shift mode (+4.458 ns frozen) and +0.079 ns of hold at fast (+0.077 ns frozen). The banned count and the
comparison each rejected their bad input in the same run.

Release 2.1: the ECO with the spare pool
----------------------------------------

In release 2.1 the frozen database carries the spare pool (``runs/spares.rst``), and the ECO leaves every spare where
it is: ``scripts/check_spares.py`` finds all 750 pool cells at ``eco.def`` with the master, place, orientation and
connections they had at placement, and rejects a DEF with one removed or a diode tied. In the recorded run of commit
99df7d5 the ECO replaced 372 ``sg13g2_nand4_1`` and 120 ``sg13g2_nor4_1`` (984 cells added, 492 removed), and
``make eco`` found 0 banned cells among the 118,027 instances of ``eco.def`` and of ``eco.v``, with the outline (518
items), pins (192), SRAMs (8), power grid (38,490) and spares (750) identical to the frozen DEF. Sign-off gave
SIGNOFF PASS with the frozen check 7 of 7, setup +0.672 ns and hold +0.077 ns, and the loop at +0.671 ns. The
metal-only ECO on this database is recorded in ``runs/meco.rst``; its own acceptance (no banned cell, outline, pins,
SRAMs and grid identical) holds against ``eco.def`` in the same way.

What was not checked
--------------------

The ECO's own timing uses the derived extraction rules of sign-off's RC corners (maximum RC at slow, minimum at
fast), as the frozen flow does with the installed ones, but its figures are those of the layout tool and sign-off's
are the ones above. The ECO level's hand-off views
(``make handoff-eco``) are timed with the derived kit and read back by the same check as the frozen level's. The sign-off run was made before two comments were
added to ``eco/eco.tcl``; the script as committed writes the same ``eco.def`` and ``eco.v``, byte for byte.
