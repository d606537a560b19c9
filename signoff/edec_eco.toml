include = ["signoff/edec_eco.limits.toml", "signoff/edec_common.toml"]

design = "design.json"

# The signed-off edec database after the kit-update ECO (eco/eco.tcl). The RTL is the frozen level's, so equivalence
# is proved against the frozen synthesized netlist, whose registers keep their names through the ECO.
# Modes, with the 140 MHz product's functional constraints

[[mode]]
name = "func"
sdc = ["constraints/edec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/edec_shift.sdc"]

[files]
synth = "build/synth/edec_top.v"
def = "build/edec_eco/eco.def"
gds = "build/edec_eco/eco.gds"

# Derived kit
# Liberty without the banned cells and extraction rules with 12% more wire capacitance on Metal1 to Metal5, written by
# eco/derive_kit.py from the installed kit. Sign-off takes own rules as given, so each corner gets the rules of its RC
# corner: the kit update on top of the installed rules' spread (1.12 and 0.88 times their capacitance at max and min).
# The banned cells come back only in a library of their own, because the frozen synthesized netlist, which equiv and
# size read, still holds four-input NANDs and NORs. The ECO netlist holds none of them (make eco counts them).

[[corner]]
name = "slow_1p08V_125C"
lib = "build/kit_eco/sg13g2_stdcell_slow_1p08V_125C.lib"
extra_lib = ["build/kit_eco/sg13g2_stdcell_banned_slow_1p08V_125C.lib"]
rcx = "build/kit_eco/rcx_patterns_max.rules"

[[corner]]
name = "typ_1p20V_25C"
lib = "build/kit_eco/sg13g2_stdcell_typ_1p20V_25C.lib"
extra_lib = ["build/kit_eco/sg13g2_stdcell_banned_typ_1p20V_25C.lib"]
rcx = "build/kit_eco/rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
lib = "build/kit_eco/sg13g2_stdcell_fast_1p32V_m40C.lib"
extra_lib = ["build/kit_eco/sg13g2_stdcell_banned_fast_1p32V_m40C.lib"]
rcx = "build/kit_eco/rcx_patterns_min.rules"

# Frozen database

[frozen]
start = "build/edec/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]   # the grid's top, which carries no signal
reason = "the ECO splits every four-input NAND and NOR into two gates, which is a logic change, and removes the banned cells, so logic, netlist and placement cannot be kept; the function is proved by equiv against the frozen synthesized netlist, and the macro placement, the Metal1 rails and the Metal5 straps, whose layers also carry signal wiring, by the project's comparison with the frozen DEF"

# Goals of the ECO

[[goal]]
figure = "setup_slack_ns"   # bounds the decision loop's slack, which must not be negative at slow with the kit update
min = 0.0

[[goal]]
figure = "cells_added"      # recorded

[[goal]]
figure = "cells_removed"    # recorded

[[goal]]
figure = "cells_resized"    # recorded

[[goal]]
figure = "nets_rerouted"    # recorded

# Power, on the workload with clk at the 140 MHz product's period

[power]
workload = "test=workload"
