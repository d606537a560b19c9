include = ["signoff/edec.limits.toml", "signoff/edec_common.toml"]

design = "design.json"

[files]
synth = "build/synth/edec_top.v"
def = "build/edec/final.def"
gds = "build/edec/final.gds"
