# Kowmung-FEQ band partition: sign-off configuration

include = ["signoff/feq_band.limits.toml", "signoff/feq_band.common.toml"]
design = "designs/feq_band.json"

[files]
synth = "build/feq_band/synth.v"
def = "build/feq_band/final.def"
gds = "build/feq_band/final.gds"

# Release 2.0 takes the place of release 1.1 in the top
[frozen]
start = "build/feq_band/release_1.1_pins.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the top of release 1.1 places the four partitions and routes to their pins, so a partition of release 2.0 keeps the ports, pin shapes, pin order and outline of release 1.1, whose partition is that of release 1.0"
