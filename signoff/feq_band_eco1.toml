# Kowmung-FEQ band partition around the release 1.1 top: sign-off configuration

include = ["signoff/feq_band.limits.toml", "signoff/feq_band.common.toml"]
design = "build/eco1/feq_band.json"

[files]
synth = "build/feq_band/synth.v"
def = "build/feq_band/final.def"
gds = "build/feq_band/final.gds"
