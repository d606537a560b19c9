# The 160 MHz speed grade: the metal-only ECO level's files with the functional clock at 6.25 ns

include = ["signoff/edec_g160.limits.toml", "signoff/edec_common.toml"]

# The changed RTL and bench are patched copies under build/meco, which make meco-design writes with their description.
design = "build/meco/design.json"

# Modes: the functional mode of the 160 MHz speed grade (6.25 ns, crossings bounded at 6.0 ns); scan shift unchanged

[[mode]]
name = "func"
sdc = ["constraints/edec_func_g160.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/edec_shift.sdc"]

# The 160 MHz speed grade signs off exactly the files of the edec_meco level: the same routed database, GDS, changed
# RTL and netlist, timed with the functional clock at 6.25 ns.
# The signed-off edec_eco database after the metal-only ECO, which carries the status clear on rewired spare cells.
# Equivalence is proved against the synthesis of the changed RTL.
[files]
synth = "build/meco/synth/edec_top.v"
def = "build/edec_meco/meco.def"
gds = "build/edec_meco/meco.gds"

# Derived kit
# The kit update of the edec_eco level stays in force, so every corner is timed with its Liberty and extraction rules.
# The banned cells come back only in a library of their own, because the changed synthesized netlist, which equiv and
# size read, is made with the frozen level's settings and holds four-input NANDs and NORs like the frozen one.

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
start = "build/edec_eco/eco.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["TopMetal1", "TopVia1"]   # the grid's top, which carries no signal
reason = "the ECO rewires spare cells into the status clear, which is a logic change, and its four flip-flops join leaf nets of the existing clock trees as new sinks, so logic, netlist and clock_tree cannot be kept; the function is proved by equiv against the synthesis of the changed RTL, and base_layers holds every cell of the edec_eco database, spares and fill included, with its master and place"

# Goals of the ECO
# Only metal and vias may change, so no cell is added, removed, resized or moved.

[[goal]]
figure = "setup_slack_ns"   # the worst setup slack, which must not be negative at slow with the kit update
min = 0.0

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"    # recorded

# Power, on the workload with clk at the speed grade's 6.25 ns

[power]
workload = "test=workload +period_ns=6.25"
