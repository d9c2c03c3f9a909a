# Kowmung-FEQ top level: modes, macros, port budgets and crossings, shared by the level and the sign-off of its changes

[[mode]]
name = "func"
sdc = ["flow/kowmung_feq/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/kowmung_feq/constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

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
