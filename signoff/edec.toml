include = ["signoff/edec.limits.toml", "signoff/edec_common.toml"]

design = "design.json"

# Modes, with the 140 MHz product's functional constraints

[[mode]]
name = "func"
sdc = ["constraints/edec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/edec_shift.sdc"]

[files]
synth = "build/synth/edec_top.v"
def = "build/edec/final.def"
gds = "build/edec/final.gds"

# Power, on the workload with clk at the 140 MHz product's period

[power]
workload = "test=workload"
