Release 2.1: TOPSTATUS.ARMLOST, bit 1 of 0x008, set by an arm write that the report ignores (a patch of the 2.0 source)

diff --git a/design.json b/design.json
index c406327..1df96be 100644
--- a/design.json
+++ b/design.json
@@ -71,7 +71,7 @@
    "+test=protocol",
    "+test=gap",
    "+test=stalls",
-   "+test=report_step"
+   "+test=report_step+armlost"
   ]
  },
  "macros": [
diff --git a/designs/feq_band.json b/designs/feq_band.json
index 0be9177..7d02149 100644
--- a/designs/feq_band.json
+++ b/designs/feq_band.json
@@ -59,7 +59,7 @@
    "+test=protocol",
    "+test=gap",
    "+test=stalls",
-   "+test=report_step"
+   "+test=report_step+armlost"
   ],
   "instance": "dut.u_band0"
  },
diff --git a/doc/interface.rst b/doc/interface.rst
index 4297a1a..516cf43 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -237,7 +237,7 @@ that are not listed read as zero and ignore writes. All registers but
      - ``TOPSTATUS``
      - R/W1C
      - 0
-     - bit 0 ``ALIGN``: the four bands' equalized beats were not in the same cycle
+     - bit 0 ``ALIGN``: the four bands' equalized beats were not in the same cycle; bit 1 ``ARMLOST``: a write of ``REPORT.ARM`` was ignored
    * - 0x00C
      - ``REPORTSTEP``
      - R/W
@@ -284,6 +284,14 @@ both read 0, and reads back the step that the next or current report
 uses. ``TOPSTATUS.ALIGN`` is set when
 the equalized beats of the four bands do not arrive in the same cycle; if
 it is set and cleared in the same cycle, it stays set.
+``TOPSTATUS.ARMLOST`` is set by a write of ``REPORT`` with bit 0 high
+that is ignored because a report is armed or draining, and reads 1 from
+the next read on. Writing ``TOPSTATUS`` with bit 1 high clears it, and a
+write with bit 1 low leaves it. A write of ``REPORT`` with bit 0 low, an
+arm write that is taken, and a write of ``TOPSTATUS`` bit 0 never set it.
+The main reset clears it and the AHB reset alone does not. A set and a
+clear both come from writes through the one register port, so they never
+meet in one cycle.
 
 Indirect SRAM access
 ~~~~~~~~~~~~~~~~~~~~
@@ -326,7 +334,7 @@ Collisions
    * - a write of ``INDEX``, ``DATA0`` to ``DATA3`` or ``CMD`` while ``PENDING`` is 1
      - ignored
    * - ``REPORT.ARM`` written while a report is armed or draining
-     - ignored
+     - ignored; ``TOPSTATUS.ARMLOST`` is set
    * - ``REPORTSTEP`` written while a report is armed or draining, from the write that arms it until every band has been released after the last word
      - ignored; the report keeps the step it was armed with, and ``REPORTSTEP`` reads the old value
    * - a main reset while a command is pending
diff --git a/doc/plan.rst b/doc/plan.rst
index c47b49a..cb97791 100644
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -303,6 +303,13 @@ when it was armed. The step is a register of its own, apart from
 ``REPORT``, because software that writes ones into the unused bits of
 ``REPORT`` must still get the full report.
 
+An arm write that comes while a report is armed or draining is ignored,
+and ``TOPSTATUS.ARMLOST`` records it, so that software which armed at the
+wrong moment does not wait for a report that never comes. The flag is
+sticky until software writes 1 to it, as ``ALIGN`` is, and the main reset
+clears it. ``ID`` is unchanged, so software can't tell this revision from
+the one before it by ``ID``.
+
 Clocks, resets and modes
 ------------------------
 
diff --git a/rtl/kfq_hub.v b/rtl/kfq_hub.v
index 53fea24..1313fdf 100644
--- a/rtl/kfq_hub.v
+++ b/rtl/kfq_hub.v
@@ -27,10 +27,13 @@ module kfq_hub (
   reg         top_access;
   reg  [1:0]  target_band;
   reg         align;
+  reg         arm_lost;
   wire        start;
   wire        band_done;
   wire        top_write;
   wire        align_clear;
+  wire        arm_lost_set;
+  wire        arm_lost_clear;
   wire        step_write;
   wire [31:0] top_rdata;
 
@@ -85,10 +88,12 @@ module kfq_hub (
   assign top_write = top_access && acc_write;
   assign report_arm = top_write && acc_wdata[0] && (acc_addr[1:0] == 2'd1);
   assign align_clear = top_write && acc_wdata[0] && (acc_addr[1:0] == 2'd2);
+  assign arm_lost_set = report_arm && (report_armed || report_draining);
+  assign arm_lost_clear = top_write && acc_wdata[1] && (acc_addr[1:0] == 2'd2);
   assign step_write = top_write && (acc_addr[1:0] == 2'd3) && !report_armed && !report_draining;
   assign top_rdata = (acc_addr[1:0] == 2'd3) ? {30'd0, report_step}
                    : (acc_addr[1:0] == 2'd1) ? {30'd0, report_draining, report_armed}
-                   : {31'd0, align};
+                   : {30'd0, arm_lost, align};
 
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -100,6 +105,17 @@ module kfq_hub (
     end
   end
 
+  // Flag an arm write that the report ignored
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      arm_lost <= 1'b0;
+    end else if (arm_lost_set) begin
+      arm_lost <= 1'b1;
+    end else if (arm_lost_clear) begin
+      arm_lost <= 1'b0;
+    end
+  end
+
   // Hold the report step while a report is armed or draining
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff --git a/scripts/run_bench.sh b/scripts/run_bench.sh
index 3e158e9..7045170 100755
--- a/scripts/run_bench.sh
+++ b/scripts/run_bench.sh
@@ -9,7 +9,7 @@ fi
 set -u
 cd "$(dirname "$0")/.."
 
-runs=(workload loadings reset_main reset_read reset_ahb reset_both reset_bypass collide protocol gap stalls report_step)
+runs=(workload loadings reset_main reset_read reset_ahb reset_both reset_bypass collide protocol gap stalls report_step+armlost)
 random_runs=(reset_both)
 random_seeds=(1 2 3)
 if [ $# -gt 0 ]; then
diff --git a/scripts/test_bench_faults.sh b/scripts/test_bench_faults.sh
index a329018..140cb75 100755
--- a/scripts/test_bench_faults.sh
+++ b/scripts/test_bench_faults.sh
@@ -83,6 +83,10 @@ expect_failure east_station_open workload "clock gate u_merge.gen_station.[0-3].
 expect_failure step_write_draining report_step "REPORTSTEP written with .* while the report drains: reads" \
     $cases/step_write_draining.patch
 
+# Ignored arm writes
+expect_failure hub_without_armlost armlost "TOPSTATUS after a REPORT write of 00000001 while armed at 008: read 00000000, expected 00000002" \
+    $cases/hub_without_armlost.patch
+
 # Test-mode reset bypass
 expect_failure reset_bypass_inverted reset_bypass "no equalized beat" \
     $cases/reset_bypass_inverted.patch
diff --git a/tb/kowmung_feq_tb.sv b/tb/kowmung_feq_tb.sv
index 72f5d32..0f7d462 100644
--- a/tb/kowmung_feq_tb.sv
+++ b/tb/kowmung_feq_tb.sv
@@ -37,6 +37,7 @@ module kowmung_feq_tb;
   localparam logic [31:0] INDEX_MASK = 32'h0001_03FF;
   localparam logic [31:0] STATUS_MASK = 32'h0000_0707;
   localparam logic [31:0] ERROR_STORE = 32'h0001_0000;
+  localparam logic [31:0] ARMLOST = 32'h0000_0002;
   localparam logic [2:0] MISSING = 3'b001;
   localparam logic [2:0] STRAY = 3'b010;
   localparam logic [2:0] LEAD = 3'b100;
@@ -243,6 +244,7 @@ module kowmung_feq_tb;
   bit ready_stalling;
   bit last_word_held;
   int last_word_release;
+  bit arm_lost_expected;
 
   // AHB master and monitor state
   bit request_pending;
@@ -911,6 +913,7 @@ module kowmung_feq_tb;
     expected_beats.delete();
     report_expected = 1'b0;
     step_register = 0;
+    arm_lost_expected = 1'b0;
     offer_waiting = 1'b0;
     for (int band = 0; band < BANDS; band++) begin
       expected_sticky[band] = 3'b000;
@@ -979,6 +982,7 @@ module kowmung_feq_tb;
     report_ended_at = -1;
     last_word_held = 1'b0;
     last_word_release = 0;
+    arm_lost_expected = 1'b0;
     alternate_index = -1;
     alternate_word = '0;
     streamed_alternate = '0;
@@ -1253,6 +1257,11 @@ module kowmung_feq_tb;
       end
     endtask
 
+    // Read TOPSTATUS with ALIGN low and ARMLOST as the run left it
+    static task expect_topstatus(string what);
+      expect_register(TOPSTATUS_ADDRESS, arm_lost_expected ? ARMLOST : 32'h0, {"TOPSTATUS ", what});
+    endtask
+
     static task expect_response(bit write, logic [11:0] address, logic [2:0] size, int expected, string what);
       logic [31:0] data;
       int response;
@@ -1587,6 +1596,7 @@ module kowmung_feq_tb;
                        report_started_at, report_ended_at));
         repeat (16) @(negedge clk);
         expect_register(REPORT_ADDRESS, 32'h0, "REPORT after the report");
+        expect_topstatus("after the report");
         report_expected = 1'b0;
       end
     endtask
@@ -1622,7 +1632,7 @@ module kowmung_feq_tb;
       end
     endtask
 
-    static task finish_run();
+    static task check_end();
       note("final checks");
       if (scheduled_symbols.size() > 0 || active_symbol >= 0 || expected_beats.size() > 0) begin
         fail("symbols still in flight at the end");
@@ -1633,6 +1643,9 @@ module kowmung_feq_tb;
       expect_register(TOPSTATUS_ADDRESS, 32'h0, "TOPSTATUS at the end");
       expect_register(REPORT_ADDRESS, 32'h0, "REPORT at the end");
       check_all_status(0, STATE_IDLE);
+    endtask
+
+    static task finish_run();
       note($sformatf("%0d equalized beats and %0d AHB transfers checked", beats_checked, ahb_transfers));
       if (error_count == 0) begin
         $display("BENCH PASS");
@@ -2306,6 +2319,7 @@ module kowmung_feq_tb;
       expect_register(TOPSTATUS_ADDRESS, 32'h0, "TOPSTATUS after W1C");
       write_register(REPORT_ADDRESS, 32'hFFFF_FFFE);
       expect_register(REPORT_ADDRESS, 32'h0, "REPORT after writing unlisted bits");
+      expect_topstatus("after a REPORT write with bit 0 low");
       write_step(32'hFFFF_FFFF);
       expect_register(REPORTSTEP_ADDRESS, STEP_MASK, "REPORTSTEP unlisted bits");
       write_step(32'h0000_0002);
@@ -2351,7 +2365,7 @@ module kowmung_feq_tb;
       addresses[0] = REPORT_ADDRESS;
       masks[0] = 32'h3;
       addresses[1] = TOPSTATUS_ADDRESS;
-      masks[1] = 32'h1;
+      masks[1] = 32'h3;
       addresses[2] = REPORTSTEP_ADDRESS;
       masks[2] = STEP_MASK;
       count = TOP_REGISTER_COUNT;
@@ -2675,6 +2689,10 @@ module kowmung_feq_tb;
       schedule_case_symbols(0, symbol_count - 1, lead, spacing);
       arm_report_for(0);
       write_register(REPORT_ADDRESS, 32'h1);
+      arm_lost_expected = 1'b1;
+      expect_topstatus("after an arm write while armed");
+      write_register(TOPSTATUS_ADDRESS, ARMLOST);
+      arm_lost_expected = 1'b0;
 
       // Write an error word while its tone is captured, in either order
       tone = 600;
@@ -2705,10 +2723,14 @@ module kowmung_feq_tb;
         @(negedge clk);
       end
       write_register(REPORT_ADDRESS, 32'h1);
+      arm_lost_expected = 1'b1;
       read_register(REPORT_ADDRESS, data);
       if (data[1] !== 1'b1) begin
         fail($sformatf("REPORT reads %08h while draining", data));
       end
+      expect_topstatus("after an arm write while draining");
+      write_register(TOPSTATUS_ADDRESS, ARMLOST);
+      arm_lost_expected = 1'b0;
 
       // Expect both commands to wait until the report has been sent
       expect_register(band_register(3, CMD_OFFSET), 32'h1, "error store READ while its band holds a report");
@@ -3207,73 +3229,311 @@ module kowmung_feq_tb;
       wait_report_done(100000);
     endtask
 
+    // ------------------------------------------------------------------
+    // Run: armlost
+
+    // Write REPORT while the report is armed or draining, and expect ARMLOST set if bit 0 is high
+    static task arm_ignored(logic [31:0] value, logic [31:0] report, string what);
+      write_register(REPORT_ADDRESS, value);
+      if (value[0]) begin
+        arm_lost_expected = 1'b1;
+      end
+      expect_topstatus($sformatf("after a REPORT write of %08h %s", value, what));
+      expect_register(REPORT_ADDRESS, report, $sformatf("REPORT after a write of %08h %s", value, what));
+    endtask
+
+    static task write_topstatus(logic [31:0] value, string what);
+      write_register(TOPSTATUS_ADDRESS, value);
+      if (value[1]) begin
+        arm_lost_expected = 1'b0;
+      end
+      expect_topstatus($sformatf("after a write of %08h %s", value, what));
+    endtask
+
+    // Write the TOPSTATUS values that leave ARMLOST as it is
+    static task write_topstatus_keeping(string what);
+      write_topstatus(32'h0000_0000, what);
+      write_topstatus(32'h0000_0001, what);
+      write_topstatus(32'hFFFF_FFFD, what);
+    endtask
+
+    // Take the last word of a held report at each offset from the start of a REPORT arm write. The write is
+    // ignored and sets ARMLOST while the report drains, and is taken and arms the next report once it is over,
+    // so exactly one of the two must show at each offset.
+    static task sweep_arm_last_word();
+      logic [31:0] data;
+      logic [31:0] status;
+      int started;
+      int ended;
+      int deadline;
+      bit taken;
+      bit taken_seen;
+      int taken_from;
+      note($sformatf("REPORT arm write with the last word taken %0d to %0d cycles after it starts, at step 3",
+                     SWEEP_LAST, SWEEP_FIRST));
+      write_step(32'h3);
+      set_ready_pattern(90, 50, 400, 2, 20);
+      taken_seen = 1'b0;
+      taken_from = SWEEP_FIRST - 1;
+      for (int offset = SWEEP_LAST; offset >= SWEEP_FIRST; offset--) begin
+
+        // Write the arm around the last word
+        start_held_report();
+        transfer_around_last_word(1'b1, REPORT_ADDRESS, 32'h1, offset, data, started, ended);
+        deadline = cycle + 1000;
+        while (report_received < report_length) begin
+          @(negedge clk);
+          if (cycle > deadline) begin
+            stop_with_failure($sformatf("held report stopped at %0d of %0d words", report_received, report_length));
+          end
+        end
+        last_word_held = 1'b0;
+        wait_symbols_done();
+
+        // Find the write taken or ignored, and ARMLOST to match
+        read_register(REPORT_ADDRESS, data);
+        read_register(TOPSTATUS_ADDRESS, status);
+        taken = data === 32'h1;
+        if (!taken && data !== 32'h0) begin
+          fail($sformatf("REPORT reads %08h after an arm write around the last word", data));
+        end
+        if (status !== (taken ? 32'h0 : ARMLOST)) begin
+          fail($sformatf("arm write %s with the last word taken %0d cycles after it started: TOPSTATUS reads %08h",
+                         taken ? "taken" : "ignored", offset, status));
+        end
+        if (taken && ended <= started + offset) begin
+          fail($sformatf("arm write taken, completed in cycle %0d before the last word in cycle %0d", ended, started + offset));
+        end
+        note($sformatf("last word taken %0d cycles after the arm write started: write %s, TOPSTATUS %08h",
+                       offset, taken ? "taken" : "ignored", status));
+
+        // Run the report that the write armed, or clear ARMLOST
+        if (taken) begin
+          expect_report();
+          schedule_symbol(0, cycle + 300);
+          wait_symbols_done();
+          wait_report_done(20000);
+        end else begin
+          arm_lost_expected = 1'b1;
+          wait_report_done(1000);
+          write_topstatus(ARMLOST, "after the sweep point");
+        end
+
+        // Expect the write taken from one offset down
+        if (!taken && taken_seen) begin
+          fail($sformatf("arm write ignored at offset %0d after taken at a larger offset", offset));
+        end
+        if (taken && !taken_seen) begin
+          taken_seen = 1'b1;
+          taken_from = offset;
+          if (offset == SWEEP_LAST) begin
+            fail("arm write taken at the first offset of the sweep, which must fall inside the err_last wait");
+          end
+        end
+      end
+      if (!taken_seen) begin
+        fail("arm write never taken in the sweep");
+      end
+      note($sformatf("arm writes taken with the last word %0d or fewer cycles after the transfer started", taken_from));
+      write_step(32'h0);
+    endtask
+
+    static task test_armlost();
+      int lead;
+
+      // Keep the taps, so that every symbol 0 captures the errors of the case
+      load_case("protocol");
+      configure_case(case_control & ~32'h1);
+      set_ready_pattern(55, 20, 600, 100, 1000);
+
+      // Write REPORT and TOPSTATUS with no report armed
+      note("REPORT and TOPSTATUS writes with no report armed");
+      expect_topstatus("after reset");
+      write_register(REPORT_ADDRESS, 32'hFFFF_FFFE);
+      expect_topstatus("after a REPORT write with bit 0 low and no report armed");
+      expect_register(REPORT_ADDRESS, 32'h0, "REPORT after a write with bit 0 low");
+      write_topstatus_keeping("with ARMLOST clear");
+      write_topstatus(ARMLOST, "with ARMLOST clear");
+
+      // Arm, then write REPORT while armed
+      note("REPORT writes while the report is armed");
+      hold_last_word();
+      lead = cycle + 1500;
+      schedule_symbol(0, lead);
+      arm_now(32'h0000_0001);
+      expect_topstatus("after an arm write that is taken");
+      arm_ignored(32'hFFFF_FFFE, 32'h1, "while armed");
+      arm_ignored(32'h0000_0001, 32'h1, "while armed");
+
+      // Write TOPSTATUS with bit 1 low, then high
+      note("TOPSTATUS writes with ARMLOST set");
+      write_topstatus_keeping("with ARMLOST set");
+      arm_ignored(32'h0000_0000, 32'h1, "with ARMLOST set");
+      write_topstatus(ARMLOST, "with ARMLOST set");
+      arm_ignored(32'hFFFF_FFFF, 32'h1, "while armed");
+      write_topstatus(32'hFFFF_FFFF, "with ARMLOST set");
+
+      // Write REPORT while the bands capture
+      note("REPORT writes while the bands capture");
+      wait_cycle(slot_cycle(lead, 500));
+      check_all_status(1, STATE_CAPTURING);
+      arm_ignored(32'h8000_0001, 32'h1, "while the bands capture");
+      write_topstatus(ARMLOST, "while the bands capture");
+
+      // Write REPORT while the report drains
+      note("REPORT writes while the report drains and while the last word waits");
+      wait_report_words(report_length / 2);
+      arm_ignored(32'hFFFF_FFFE, 32'h2, "while the report drains");
+      arm_ignored(32'h0000_0001, 32'h2, "while the report drains");
+      write_topstatus(ARMLOST, "while the report drains");
+      wait_last_word_offered();
+      arm_ignored(32'h0000_0001, 32'h2, "while the last word waits");
+
+      // Expect the full report, once, with ARMLOST still set after it
+      last_word_release = cycle + 1;
+      finish_held_report(1000);
+      note("symbol 0 again with no report armed");
+      schedule_symbol(0, cycle + 400);
+      wait_symbols_done();
+      repeat (200) @(negedge clk);
+      expect_register(REPORT_ADDRESS, 32'h0, "REPORT after a symbol with no report armed");
+      check_all_status(0, STATE_IDLE);
+      expect_topstatus("after a symbol with no report armed");
+
+      // Arm with ARMLOST set, then reset the AHB alone
+      note("arm write taken with ARMLOST set, then an AHB reset alone");
+      lead = cycle + 800;
+      schedule_symbol(0, lead);
+      arm_now(32'h0000_0001);
+      expect_topstatus("after an arm write taken with ARMLOST set");
+      @(negedge hclk);
+      #(0.4 * ahb_period);
+      assert_ahb_reset();
+      release_ahb_reset_after_minimum();
+      expect_topstatus("after an AHB reset alone");
+      expect_register(REPORT_ADDRESS, 32'h1, "REPORT after an AHB reset alone");
+      wait_symbols_done();
+      wait_report_done(100000);
+
+      // Reset the main domain alone
+      note("main reset alone with ARMLOST set");
+      @(negedge clk);
+      #(0.3 * clock_period);
+      pulse_main_reset(main_reset_minimum());
+      wait_main_ready();
+      expect_topstatus("after a main reset alone");
+      check_reset_values();
+
+      // Set ARMLOST again, then reset both domains
+      note("both resets with ARMLOST set and a report armed");
+      arm_now(32'h0000_0001);
+      arm_ignored(32'h0000_0001, 32'h1, "while armed");
+      @(negedge clk);
+      #(0.6 * clock_period);
+      pulse_both_resets();
+      wait_main_ready();
+      check_id();
+      check_reset_values();
+
+      // Run a full report after the resets
+      note("full report after the resets");
+      configure_case(case_control & ~32'h1);
+      lead = cycle + 600;
+      schedule_symbol(0, lead);
+      arm_now(32'h0000_0001);
+      expect_topstatus("after the first arm write after the resets");
+      wait_symbols_done();
+      wait_report_done(100000);
+
+      // Sweep the end of the report
+      sweep_arm_last_word();
+    endtask
+
     // Select the run
-    static task run(string name);
+    static task run_test(string name);
       case (name)
         "workload": begin
-          watchdog_cycles = 400_000;
+          watchdog_cycles = cycle + 400_000;
           bring_up(1'b0);
           test_workload();
         end
         "loadings": begin
-          watchdog_cycles = 200_000;
+          watchdog_cycles = cycle + 200_000;
           bring_up(1'b0);
           test_loadings();
         end
         "reset_main": begin
-          watchdog_cycles = 400_000;
+          watchdog_cycles = cycle + 400_000;
           bring_up(1'b0);
           test_reset_main();
         end
         "reset_ahb": begin
-          watchdog_cycles = 400_000;
+          watchdog_cycles = cycle + 400_000;
           bring_up(1'b0);
           test_reset_ahb();
         end
         "reset_both": begin
-          watchdog_cycles = 300_000;
+          watchdog_cycles = cycle + 300_000;
           bring_up(1'b1);
           test_reset_both();
         end
         "collide": begin
-          watchdog_cycles = 400_000;
+          watchdog_cycles = cycle + 400_000;
           bring_up(1'b0);
           test_collide();
         end
         "protocol": begin
-          watchdog_cycles = 300_000;
+          watchdog_cycles = cycle + 300_000;
           bring_up(1'b0);
           test_protocol();
         end
         "gap": begin
-          watchdog_cycles = 300_000;
+          watchdog_cycles = cycle + 300_000;
           bring_up(1'b0);
           test_gap();
         end
         "reset_read": begin
-          watchdog_cycles = 200_000;
+          watchdog_cycles = cycle + 200_000;
           bring_up(1'b0);
           test_reset_read();
         end
         "reset_bypass": begin
-          watchdog_cycles = 200_000;
+          watchdog_cycles = cycle + 200_000;
           bring_up(1'b0);
           test_reset_bypass();
         end
         "stalls": begin
-          watchdog_cycles = 600_000;
+          watchdog_cycles = cycle + 600_000;
           bring_up(1'b0);
           test_stalls();
         end
         "report_step": begin
-          watchdog_cycles = 600_000;
+          watchdog_cycles = cycle + 600_000;
           bring_up(1'b0);
           test_report_step();
         end
+        "armlost": begin
+          watchdog_cycles = cycle + 600_000;
+          bring_up(1'b0);
+          test_armlost();
+        end
         default: begin
           stop_with_failure({"unknown run ", name});
         end
       endcase
+      check_end();
+    endtask
+
+    // Run the tests of a list such as report_step+armlost one after another, each from its own bring-up
+    static task run(string names);
+      int first;
+      first = 0;
+      for (int i = 0; i <= names.len(); i++) begin
+        if (i == names.len() || names[i] == "+") begin
+          run_test(names.substr(first, i - 1));
+          first = i + 1;
+        end
+      end
       finish_run();
     endtask
 
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 888283d..b78d612 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -104,6 +104,9 @@ on each copy and run the test that must refuse it.
    * - ``step_write_draining.patch``
      - ``REPORTSTEP`` takes a write while a report drains
      - ``test=report_step``, a write during the drain read back and the stream at the new step
+   * - ``hub_without_armlost.patch``
+     - the hub of release 2.0, in which ``TOPSTATUS.ARMLOST`` reads 0
+     - ``test=armlost``, an arm write ignored while armed that leaves ``TOPSTATUS`` at 0
    * - ``reset_bypass_inverted.patch``
      - ``rst_n`` inverted on the test-mode branch of the partitions' reset
      - ``test=reset_bypass``, no equalized beats
diff --git a/tests/cases/bench/hub_without_armlost.patch b/tests/cases/bench/hub_without_armlost.patch
new file mode 100644
index 0000000..d322518
--- /dev/null
+++ b/tests/cases/bench/hub_without_armlost.patch
@@ -0,0 +1,50 @@
+Deliberate test bug: the hub of release 2.0, without TOPSTATUS.ARMLOST.
+
+--- a/rtl/kfq_hub.v
++++ b/rtl/kfq_hub.v
+@@ -27,13 +27,10 @@
+   reg         top_access;
+   reg  [1:0]  target_band;
+   reg         align;
+-  reg         arm_lost;
+   wire        start;
+   wire        band_done;
+   wire        top_write;
+   wire        align_clear;
+-  wire        arm_lost_set;
+-  wire        arm_lost_clear;
+   wire        step_write;
+   wire [31:0] top_rdata;
+ 
+@@ -88,12 +85,10 @@
+   assign top_write = top_access && acc_write;
+   assign report_arm = top_write && acc_wdata[0] && (acc_addr[1:0] == 2'd1);
+   assign align_clear = top_write && acc_wdata[0] && (acc_addr[1:0] == 2'd2);
+-  assign arm_lost_set = report_arm && (report_armed || report_draining);
+-  assign arm_lost_clear = top_write && acc_wdata[1] && (acc_addr[1:0] == 2'd2);
+   assign step_write = top_write && (acc_addr[1:0] == 2'd3) && !report_armed && !report_draining;
+   assign top_rdata = (acc_addr[1:0] == 2'd3) ? {30'd0, report_step}
+                    : (acc_addr[1:0] == 2'd1) ? {30'd0, report_draining, report_armed}
+-                   : {30'd0, arm_lost, align};
++                   : {31'd0, align};
+ 
+   always @(posedge clk or negedge rst_n) begin
+     if (!rst_n) begin
+@@ -105,17 +100,6 @@
+     end
+   end
+ 
+-  // Flag an arm write that the report ignored
+-  always @(posedge clk or negedge rst_n) begin
+-    if (!rst_n) begin
+-      arm_lost <= 1'b0;
+-    end else if (arm_lost_set) begin
+-      arm_lost <= 1'b1;
+-    end else if (arm_lost_clear) begin
+-      arm_lost <= 1'b0;
+-    end
+-  end
+-
+   // Hold the report step while a report is armed or draining
+   always @(posedge clk or negedge rst_n) begin
+     if (!rst_n) begin
diff --git a/tests/cases/bench/step_write_draining.patch b/tests/cases/bench/step_write_draining.patch
index 701f387..de019b4 100644
--- a/tests/cases/bench/step_write_draining.patch
+++ b/tests/cases/bench/step_write_draining.patch
@@ -2,12 +2,12 @@ Deliberate test bug: REPORTSTEP takes a write while a report drains.
 
 --- a/rtl/kfq_hub.v
 +++ b/rtl/kfq_hub.v
-@@ -85,7 +85,7 @@
-   assign top_write = top_access && acc_write;
-   assign report_arm = top_write && acc_wdata[0] && (acc_addr[1:0] == 2'd1);
+@@ -90,7 +90,7 @@
    assign align_clear = top_write && acc_wdata[0] && (acc_addr[1:0] == 2'd2);
+   assign arm_lost_set = report_arm && (report_armed || report_draining);
+   assign arm_lost_clear = top_write && acc_wdata[1] && (acc_addr[1:0] == 2'd2);
 -  assign step_write = top_write && (acc_addr[1:0] == 2'd3) && !report_armed && !report_draining;
 +  assign step_write = top_write && (acc_addr[1:0] == 2'd3) && !report_armed;
    assign top_rdata = (acc_addr[1:0] == 2'd3) ? {30'd0, report_step}
                     : (acc_addr[1:0] == 2'd1) ? {30'd0, report_draining, report_armed}
-                    : {31'd0, align};
+                    : {30'd0, arm_lost, align};
