# Kowmung-FEQ top level: sign-off configuration

include = ["signoff/kowmung_feq.limits.toml", "signoff/kowmung_feq.common.toml"]
design = "design.json"

[files]
synth = "build/kowmung_feq/synth.v"
def = "build/kowmung_feq/final.def"
gds = "build/kowmung_feq/final.gds"

[[macro]]
name = "feq_band"
lef = "build/feq_band/views/feq_band.lef"
gds = "build/feq_band/final.gds"
lib = { slow = "build/feq_band/views/feq_band_slow.lib", typical = "build/feq_band/views/feq_band_typ.lib", fast = "build/feq_band/views/feq_band_fast.lib" }
