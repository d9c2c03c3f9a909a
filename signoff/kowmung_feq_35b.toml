# Kowmung-FEQ-35b top level: sign-off configuration

include = "signoff/kowmung_feq_35b.limits.toml"
design = "build/kowmung_feq_35b_metal/kowmung_feq_35b.json"

# Release 3.1.1: the routed 3.1 top with the change of eco/reset_crossing_35b.patch in its metal layers
[files]
synth = "build/kowmung_feq_35b_metal/synth.v"
def = "build/kowmung_feq_35b_metal/final.def"
gds = "build/kowmung_feq_35b_metal/final.gds"

[[mode]]
name = "func"
sdc = ["flow/kowmung_feq_35b/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/kowmung_feq_35b/constraints/shift.sdc"]

# The partition, judged by its own run under build/signoff/feq_band_35b, and the memories inside it
[[macro]]
name = "feq_band_35b"
lef = "build/feq_band_35b/views/feq_band_35b.lef"
gds = "build/feq_band_35b/final.gds"
lib = { slow = "build/feq_band_35b/views/feq_band_35b_slow.lib", typical = "build/feq_band_35b/views/feq_band_35b_typ.lib", fast = "build/feq_band_35b/views/feq_band_35b_fast.lib" }

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# The change is made in the metal layers alone, on the routed top of release 3.1, which the change's start holds to
# its checksums; that top keeps the ports, pins and outline of release 3.0.1
[frozen]
start = "build/kowmung_feq_35b/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
reason = "the chip takes release 3.1.1 in the place of release 3.1 and balances its tree to the block's clock arrivals, so the block keeps the ports, pin shapes, pin order and outline of release 3.1, which are those of release 3.0.1, and every cell, fill and diode and the clock trees of release 3.1; only the metal and via masks change"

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

# The change left out, with the moved pin back on its 3.1 net, must fail the equivalence with the patched synthesis
[[fault]]
name = "change_left_out"
build = "python3 tests/cases/metal/change_left_out.py build/kowmung_feq_35b_metal/binding.json build/kowmung_feq_35b_metal/final.def"
fails = "equiv"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Port budgets beyond the specification's: scan ports, the AHB reset, and the shift mode at the functional budgets
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["hresetn"]
modes = ["func", "shift"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = ["tone_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["eq_*"]
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["err_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hrdata*", "hreadyout", "hresp"]
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Clock-domain crossings and the asynchronous reset
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.main_req", "u_hub.ahb_ack", "u_reset.delay_n[4]"]
reason = "the AHB request into clk, and the acknowledge and the main domain's released-reset flag into hclk, each pass a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.hold_address", "u_ahb_slave.hold_write", "u_ahb_slave.hold_wdata"]
reason = "the holding registers are stable from before the request rises, and the hub samples them once, on the synchronized request edge"

[[crossing]]
scheme = "qualified"
from = ["u_hub.ahb_rdata"]
reason = "the read data is held from before the acknowledge rises, and the slave samples it once the synchronized acknowledge completes the transfer"

# The main reset may clear nothing outside the reset control. The AHB slave's two hclk synchronizers have no
# reset, so that the hclk logic sees a main reset only through hclk edges.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.*"]
modes = ["func"]
reason = "the main reset asserts asynchronously and is released through the clk synchronizer and its five further stages; it reaches no hclk register, since the AHB slave takes the main domain's released-reset flag and the acknowledge through two-stage synchronizers without reset"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that scan drives every reset pin straight from rst_n, which is static while the chains shift"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave takes a transfer on htrans[1] alone, so NONSEQ and SEQ are handled alike and BUSY like IDLE, which AHB-Lite allows for a slave without bursts"
