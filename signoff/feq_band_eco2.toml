# Kowmung-FEQ band partition around the release 2.1 top: sign-off configuration

include = ["signoff/feq_band.limits.toml", "signoff/feq_band.common.toml"]
design = "build/kowmung_feq_eco2/feq_band.json"

[files]
synth = "build/feq_band/synth.v"
def = "build/feq_band/final.def"
gds = "build/feq_band/final.gds"

# The partition's layout is that of release 2.0, which keeps the pins and outline of release 1.1
[frozen]
start = "build/feq_band/release_1.1_pins.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the partition of release 2.1 is the routed partition of release 2.0, whose ports, pin shapes, pin order and outline are those of release 1.1"
