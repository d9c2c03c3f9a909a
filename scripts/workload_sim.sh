#!/bin/sh
# Workload run of the bench on the final netlists
# Usage: workload_sim.sh OUT_DIR [PLUSARG...]
set -u

out_dir=$1
shift
limit=${TIME_LIMIT:-1800}
bench=${BENCH:-tb/kowmung_feq_tb.sv}
bench_module=$(basename "$bench" .sv)
cases=${CASES:-tests/cases}
mkdir -p "$out_dir"

if [ -z "${SIMULATION:-}" ]; then
    echo "workload: FAIL, no simulator given (SIMULATION)"
    exit 1
fi
sh scripts/sim_files.sh "$out_dir/netlist.f" "$BAND_DIR/layout/final.v" "$TOP_DIR/layout/final.v" || exit 1

# Wrap the bench to follow every band's beats from the tone pins to the eq_ pins, and to dump the nets of both levels in a window
sed "s/@BENCH@/$bench_module/" > "$out_dir/workload_probe.sv" <<'EOF'
// Workload probe, written by scripts/workload_sim.sh

module workload_probe;

  @BENCH@ tb ();

  wire [3:0] band_valid = {tb.dut.u_band3.eq_valid, tb.dut.u_band2.eq_valid,
                           tb.dut.u_band1.eq_valid, tb.dut.u_band0.eq_valid};
  wire [127:0] band_data = {tb.dut.u_band3.eq_data, tb.dut.u_band2.eq_data,
                            tb.dut.u_band1.eq_data, tb.dut.u_band0.eq_data};

  int sources [4][$];
  int source [4];
  logic [31:0] expected [4];
  bit waiting [4];
  int beats [4];
  int lowest [4];
  int highest [4];
  int misses [4];
  int edges = 0;

  initial begin
    for (int band = 0; band < 4; band++) begin
      beats[band] = 0;
      lowest[band] = 1 << 30;
      highest[band] = -1;
      misses[band] = 0;
      waiting[band] = 1'b0;
    end
  end

  // Note a data beat on the tone pins, which the bench drives between rising edges
  always @(posedge tb.clk) begin
    edges++;
    if (tb.tone_valid === 1'b1 && tb.tone_lead === 1'b0) begin
      for (int band = 0; band < 4; band++) begin
        sources[band].push_back(edges - 1);
      end
    end
  end

  // Sample the outputs after each rising edge has settled
  always @(negedge tb.clk) begin
    for (int band = 0; band < 4; band++) begin
      // Find the band's beat on eq_data
      if (waiting[band] && tb.eq_valid === 1'b1) begin
        waiting[band] = 1'b0;
        if (tb.eq_data[32*band +: 32] === expected[band]) begin
          beats[band]++;
          lowest[band] = (edges - source[band] < lowest[band]) ? edges - source[band] : lowest[band];
          highest[band] = (edges - source[band] > highest[band]) ? edges - source[band] : highest[band];
        end else begin
          misses[band]++;
        end
      end

      // Take a beat from the partition's output
      if (band_valid[band] === 1'b1) begin
        if (sources[band].size() == 0) begin
          misses[band]++;
        end else begin
          source[band] = sources[band].pop_front();
          expected[band] = band_data[32*band +: 32];
          waiting[band] = 1'b1;
        end
      end
    end
  end

  final begin
    for (int band = 0; band < 4; band++) begin
      $display("PROBE band %0d beats %0d latency %0d to %0d misses %0d", band, beats[band], lowest[band],
               highest[band], misses[band] + sources[band].size());
    end
  end

  // Dump the design from one time to another
  initial begin
    string file;
    real from_ns;
    real to_ns;
    if ($value$plusargs("dump_file=%s", file)) begin
      if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns)) begin
        $fatal(1, "dump_file needs dump_from_ns and dump_to_ns");
      end
      $dumpfile(file);
      $dumpvars(1, tb.dut);
      $dumpvars(1, tb.dut.u_band0);
      $dumpvars(1, tb.dut.u_band1);
      $dumpvars(1, tb.dut.u_band2);
      $dumpvars(1, tb.dut.u_band3);
      $dumpoff;
      #(from_ns * 1ns);
      $dumpon;
      $display("PROBE dump on at %0.1f ns", $realtime / 1ns);
      #((to_ns - from_ns) * 1ns);
      $dumpoff;
      $dumpflush;
      $display("PROBE dump off at %0.1f ns", $realtime / 1ns);
    end
  end

endmodule
EOF
echo "${BENCH_DIR:-.}/$bench" >> "$out_dir/netlist.f"
echo "$out_dir/workload_probe.sv" >> "$out_dir/netlist.f"

# Run the workload
echo "workload: netlist simulation of +test=workload started $*"
start=$(date +%s)
timeout "$limit" $SIMULATION "$out_dir/netlist.f" workload_probe +test=workload +cases="${BENCH_DIR:-.}/$cases" "$@" > "$out_dir/workload.log" 2>&1
status=$?
echo "workload: finished with exit $status in $(($(date +%s) - start)) s, log $out_dir/workload.log"
grep "^FIGURE\|^PROBE\|^BENCH\|report complete" "$out_dir/workload.log"
exit $status
