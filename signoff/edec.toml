include = ["signoff/edec.limits.toml", "signoff/edec_common.toml"]

[files]
synth = "build/synth/edec_top.v"
def = "build/edec/final.def"
gds = "build/edec/final.gds"
