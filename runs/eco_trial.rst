Kit-update trial on the placed design
=====================================

The kit update lands on the decision loop after freeze, so the plan asks for a trial of the ECO before it. The trial
(``make eco-trial``, ``eco/trial.tcl``) reads the placed design (stage 7, three engines, RTL at commit dd39e09),
replaces every banned cell by permitted cells with ``eco/replace_banned.tcl``, legalizes the new cells, and times the
loop at the slow corner with the derived kit (Liberty without the banned cells, +12% wire capacitance on Metal1 to
Metal5 in the RC estimates). The loop is every register-to-register path inside edec_mqdec, edec_ctx_table and
edec_ctxsel (2,169 registers). Clocks are ideal and wires are placement estimates, so the figures are estimates.

The placed design held 359 sg13g2_nand4_1, 125 sg13g2_nor4_1 and 3 sg13g2_nor4_2, and no mux4 or tristate
driver (synthesis bars the tristate cells). The replacement added 974 cells and moved cells by 11.3 um at most.

================================  ==================  ==================
slow corner, placement estimates  kit as installed    kit update applied
================================  ==================  ==================
decision-loop setup slack         +1.355 ns           +1.113 ns
worst setup slack, whole block    +1.19 ns            +0.99 ns
================================  ==================  ==================

The update costs the loop 0.24 ns here and leaves it 1.1 ns of slack, so the trial passes the plan's condition
(non-negative loop slack at slow with the update). The other condition, 0.3 ns of loop slack at freeze, is judged on
the routed design with extracted parasitics (see the sign-off record).
