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

# Each later release takes the place of release 1.1 in the chip
[frozen]
start = "build/kowmung_feq/release_1.1_pins.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the chip takes each later release in the place of release 1.1, so the block keeps the ports, pin shapes, pin order and outline of the release 1.1 top, which the ECO kept from release 1.0"
