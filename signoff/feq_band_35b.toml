# Kowmung-FEQ-35b band partition: sign-off configuration

include = ["signoff/feq_band_35b.limits.toml"]
# Judged around the top's RTL and bench of release 3.1.1, from the top's patched copy of the source
design = "build/kowmung_feq_35b_metal/feq_band_35b.json"

[files]
synth = "build/feq_band_35b/synth.v"
def = "build/feq_band_35b/final.def"
gds = "build/feq_band_35b/final.gds"

# Release 3.1 takes the place of release 3.0.1 in the top
[frozen]
start = "build/feq_band_35b/release_3.0.1_pins.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the top of release 3.0.1 places the four partitions and routes to their pins, so a later partition keeps the ports, pin shapes, pin order and outline of release 3.0.1"

[[mode]]
name = "func"
sdc = ["flow/feq_band_35b/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/feq_band_35b/constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Port budgets of the partition, as derived in Kowmung-FEQ port budgets
[[timing.port]]
name = ["tone_*"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["eq_*"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["acc_*", "err_*"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# The shift mode keeps the functional budgets, so that its hold checks see the same outside delays
[[timing.port]]
name = ["tone_*", "eq_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["acc_*", "err_*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

# Asynchronous inputs and their schemes
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the top's synchronized main reset is synchronized again on both edges by the reset sequencer's two-stage synchronizer, whose flops have no reset"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset sequencer so that scan drives every reset pin straight from rst_n, which is static while the chains shift"

# Plant a capture on the first edge after a tap-store read, which the multicycle path rules out. It gives the same data
# in simulation, so only the store's assertion can refuse it. The design is read from the top's patched copy of the
# source, so the patch goes into that copy as well.
[[fault]]
patch = "tests/cases/35b/bench/tap_capture_first_edge.patch"
build = "patch -s -p1 -d build/kowmung_feq_35b_metal/src -i ../../../tests/cases/35b/bench/tap_capture_first_edge.patch"
fails = "bench"
