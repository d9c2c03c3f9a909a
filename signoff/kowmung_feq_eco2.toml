# Kowmung-FEQ top level, release 2.1 metal-only change: sign-off configuration

include = ["signoff/kowmung_feq.limits.toml", "signoff/kowmung_feq.common.toml"]
design = "build/kowmung_feq_eco2/design.json"

[files]
synth = "build/kowmung_feq_eco2/synth.v"
def = "build/kowmung_feq_eco2/final.def"
gds = "build/kowmung_feq_eco2/final.gds"

# The partition is that of release 2.0, judged again around the patched top and bench
[[macro]]
name = "feq_band"
lef = "build/feq_band/views/feq_band.lef"
gds = "build/feq_band/final.gds"
lib = { slow = "build/feq_band/views/feq_band_slow.lib", typical = "build/feq_band/views/feq_band_typ.lib", fast = "build/feq_band/views/feq_band_fast.lib" }
report = "build/signoff/feq_band_eco2/report.json"

# The change is made in the metal layers alone, on the released 2.0 top, which the stage checks by its checksums
[frozen]
start = "build/kowmung_feq/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
reason = "release 2.1 is a metal-only change of the released 2.0 top: ports, pin shapes, pin order and outline stay those of 2.0, and every cell, fill and diode keeps its master and place, so that only the metal and via masks change"

# No cell is added, removed, resized or moved; the rerouted nets are counted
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
figure = "nets_rerouted"

# A bound spare pin moved onto another net must fail the equivalence with the patched synthesis
[[fault]]
name = "wrong_connection"
build = "python3 tests/cases/metal/wrong_connection.py build/kowmung_feq_eco2/final.def"
fails = "equiv"
