Release 3.1.1 of Kowmung-FEQ-35b: the AHB slave's two synchronizers of the main domain without reset, and the slave without the main reset input (a patch of the 3.1 source)

diff --git a/rtl/35b/kfq_ahb_slave_35b.v b/rtl/35b/kfq_ahb_slave_35b.v
index 4698821..2a3498f 100644
--- a/rtl/35b/kfq_ahb_slave_35b.v
+++ b/rtl/35b/kfq_ahb_slave_35b.v
@@ -14,7 +14,6 @@ module kfq_ahb_slave_35b (
   output reg  [31:0] hrdata,
   output wire        hreadyout,
   output wire        hresp,
-  input  wire        rst_n,
   input  wire        main_ready,
   input  wire        main_ack,
   input  wire [31:0] main_rdata,
@@ -51,18 +50,19 @@ module kfq_ahb_slave_35b (
   reg         read_held;
 
   // Track main domain reset
-  // Both synchronizers clear on the main reset pin, not on hresetn, so that an
-  // acknowledge still high after an AHB reset holds off the next request.
+  // Neither synchronizer has a reset. The main reset reaches hclk only through
+  // their stages, and an acknowledge still high after an AHB reset holds off the
+  // next request.
   feq_sync2 u_ready_sync (
     .clk   (hclk),
-    .rst_n (rst_n),
+    .rst_n (1'b1),
     .d     (main_ready),
     .q     (main_running)
   );
 
   feq_sync2 u_ack_sync (
     .clk   (hclk),
-    .rst_n (rst_n),
+    .rst_n (1'b1),
     .d     (main_ack),
     .q     (acknowledged)
   );
diff --git a/rtl/35b/kowmung_feq_35b.v b/rtl/35b/kowmung_feq_35b.v
index 34a1352..f4bedd6 100644
--- a/rtl/35b/kowmung_feq_35b.v
+++ b/rtl/35b/kowmung_feq_35b.v
@@ -282,7 +282,6 @@ module kowmung_feq_35b (
     .hrdata       (hrdata),
     .hreadyout    (hreadyout),
     .hresp        (hresp),
-    .rst_n        (rst_n),
     .main_ready   (rst_top_n),
     .main_ack     (main_ack),
     .main_rdata   (main_rdata),
