#!/bin/sh
# Known control outputs after reset, in four states on the final netlists
set -u

out_dir=${OUT_DIR:-${OWN_OUT:-build/own}/reset}
top_level=${TOP_LEVEL:-kowmung_feq}
mkdir -p "$out_dir"

if [ -z "${SIMULATION:-}" ]; then
    echo "reset: FAIL, no simulator given (SIMULATION)"
    exit 1
fi
sh scripts/sim_files.sh "$out_dir/netlist.f" "$BAND_DIR/layout/final.v" "$TOP_DIR/layout/final.v" || exit 1

# Take the width of the scan ports from the top's netlist
scan_msb=$(sed -n 's/^ *output \[\([0-9]*\):0\] scan_out;$/\1/p' "$TOP_DIR/layout/final.v" | head -1)
if [ -z "$scan_msb" ]; then
    echo "reset: FAIL, no scan_out port found in $TOP_DIR/layout/final.v"
    exit 1
fi

# Hold both resets for their minimum length from an unknown start, then watch the control outputs
sed -e "s/@TOP@/$top_level/" -e "s/@SCAN_MSB@/$scan_msb/" -e "s/@SCAN_WIDTH@/$((scan_msb + 1))/" \
    > "$out_dir/reset_bench.sv" <<'EOF'
// Reset bench, written by scripts/reset_check.sh

module reset_bench;

  localparam int WATCHED = 22;
  localparam int CYCLES = 400;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  wire eq_valid;
  wire eq_first;
  wire [127:0] eq_data;
  wire err_valid;
  wire err_last;
  wire [31:0] err_data;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire [@SCAN_MSB@:0] scan_out;

  @TOP@ dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (@SCAN_WIDTH@'d0),
    .scan_out   (scan_out),
    .tone_valid (1'b0),
    .tone_lead  (1'b0),
    .tone_data  (128'd0),
    .eq_valid   (eq_valid),
    .eq_first   (eq_first),
    .eq_data    (eq_data),
    .err_valid  (err_valid),
    .err_ready  (1'b0),
    .err_last   (err_last),
    .err_data   (err_data),
    .hsel       (1'b0),
    .haddr      (12'd0),
    .htrans     (2'd0),
    .hwrite     (1'b0),
    .hsize      (3'd2),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp)
  );

  wire [WATCHED-1:0] watched = {
    eq_valid, eq_first, err_valid, err_last, hreadyout, hresp,
    dut.u_band0.acc_ack, dut.u_band0.err_full, dut.u_band0.err_rvalid, dut.u_band0.eq_valid,
    dut.u_band1.acc_ack, dut.u_band1.err_full, dut.u_band1.err_rvalid, dut.u_band1.eq_valid,
    dut.u_band2.acc_ack, dut.u_band2.err_full, dut.u_band2.err_rvalid, dut.u_band2.eq_valid,
    dut.u_band3.acc_ack, dut.u_band3.err_full, dut.u_band3.err_rvalid, dut.u_band3.eq_valid};
  string names [WATCHED] = '{
    "eq_valid", "eq_first", "err_valid", "err_last", "hreadyout", "hresp",
    "u_band0/acc_ack", "u_band0/err_full", "u_band0/err_rvalid", "u_band0/eq_valid",
    "u_band1/acc_ack", "u_band1/err_full", "u_band1/err_rvalid", "u_band1/eq_valid",
    "u_band2/acc_ack", "u_band2/err_full", "u_band2/err_rvalid", "u_band2/eq_valid",
    "u_band3/acc_ack", "u_band3/err_full", "u_band3/err_rvalid", "u_band3/eq_valid"};

  int unknown [WATCHED];
  int first [WATCHED];
  bit watching = 1'b0;
  int samples = 0;

  // Run both clocks, out of phase
  always #5 clk = ~clk;
  initial begin
    #3.7;
    forever #10 hclk = ~hclk;
  end

  // Sample both clocks' outputs between their edges
  always @(negedge clk or negedge hclk) begin
    if (watching) begin
      samples++;
      for (int signal = 0; signal < WATCHED; signal++) begin
        if ($isunknown(watched[WATCHED-1-signal])) begin
          unknown[signal]++;
          first[signal] = (first[signal] < 0) ? samples : first[signal];
        end
      end
    end
  end

  initial begin
    for (int signal = 0; signal < WATCHED; signal++) begin
      unknown[signal] = 0;
      first[signal] = -1;
    end

    // Release the AHB reset after four hclk cycles and the main reset after eight clk cycles
    repeat (4) @(posedge hclk);
    hresetn <= 1'b1;
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    $display("RESET released at %0.1f ns", $realtime);
    watching = 1'b1;
    repeat (CYCLES) @(posedge clk);
    watching = 1'b0;

    for (int signal = 0; signal < WATCHED; signal++) begin
      $display("RESET %s unknown %0d of %0d first %0d", names[signal], unknown[signal], samples, first[signal]);
    end
    $display("RESET done");
    $finish;
  end

endmodule
EOF
echo "$out_dir/reset_bench.sv" >> "$out_dir/netlist.f"

echo "reset: four-state simulation of both resets at their minimum length started"
timeout 1800 $SIMULATION "$out_dir/netlist.f" reset_bench > "$out_dir/reset.log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q "^RESET done" "$out_dir/reset.log"; then
    tail -20 "$out_dir/reset.log"
    echo "reset: FAIL, the simulation did not finish (exit $status), see $out_dir/reset.log"
    exit 1
fi
grep "^RESET released" "$out_dir/reset.log"

# Judge every output
awk '
    /^RESET .* unknown / {
        count++
        printf "%-20s %s of %s samples unknown\n", $2, $4, $6
        if ($4 != 0) { bad++; printf "reset: %s unknown after reset, first at sample %s\n", $2, $8 }
    }
    END {
        if (count != 22) { print "reset: FAIL, " count " outputs reported, expected 22"; exit 1 }
        if (bad) { print "reset: FAIL"; exit 1 }
        print "reset: PASS"
    }' "$out_dir/reset.log"
