# Kowmung-FEQ band partition: sign-off configuration

include = ["signoff/feq_band.limits.toml", "signoff/feq_band.common.toml"]
design = "designs/feq_band.json"

[files]
synth = "build/feq_band/synth.v"
def = "build/feq_band/final.def"
gds = "build/feq_band/final.gds"

