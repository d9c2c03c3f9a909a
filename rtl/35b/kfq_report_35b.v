// Error report drain, 35b profile

module kfq_report_35b (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire         arm_write,
  input  wire [1:0]   step,
  output reg          armed,
  output reg          draining,
  output reg          err_arm,
  output reg          err_release,
  input  wire [3:0]   err_full,
  output reg  [3:0]   err_req,
  output wire [10:0]  err_addr,
  input  wire [3:0]   err_rvalid,
  input  wire [127:0] err_rdata,
  output reg          err_valid,
  input  wire         err_ready,
  output wire         err_last,
  output wire [31:0]  err_data
);

  localparam [3:0] DEPTH = 4'd8;

  reg  [13:0] index;
  reg  [3:0]  credits;
  reg  [3:0]  write_pointer;
  reg  [3:0]  read_pointer;
  reg  [31:0] storage [0:7];
  wire        all_full;
  wire        accept;
  wire        finished;
  wire        pop;
  wire        grant;
  wire [13:0] stride;
  wire [13:0] index_next;
  wire        write;
  wire [31:0] write_data;
  wire [3:0]  write_pointer_next;
  wire [3:0]  read_pointer_next;
  wire        capture_clk;
  reg  [3:0]  read_valid;
  reg  [127:0] read_data;

  // Arm, drain and release
  assign all_full = err_full == 4'b1111;
  assign accept = arm_write && !armed && !draining;
  assign finished = index[13] && (credits == DEPTH) && (err_full == 4'b0000);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      draining <= 1'b0;
      err_arm <= 1'b0;
      err_release <= 1'b0;
    end else begin
      armed <= accept || (armed && !all_full);
      draining <= (armed && all_full) || (draining && !finished);
      err_arm <= accept;
      err_release <= pop && err_last;
    end
  end

  // Request words while credits last
  // A credit is a FIFO word reserved at the request and returned when the
  // stream takes it, so every read in flight has room when it returns.
  // Step through every 2^step-th tone, so the last request of a band
  // carries into the band bits and the last of band 3 into bit 13.
  assign pop = err_valid && err_ready;
  assign stride = 14'd1 << step;
  assign index_next = index + ({14{err_req != 4'b0000}} & stride);
  assign grant = draining && !index_next[13] && ((credits != 4'd0) || pop);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= 14'd0;
      credits <= DEPTH;
      err_req <= 4'b0000;
    end else begin
      index <= (armed && all_full) ? 14'd0 : index_next;
      credits <= credits + {3'd0, pop} - {3'd0, grant};
      err_req <= {4{grant}} & (4'b0001 << index_next[12:11]);
    end
  end

  assign err_addr = index[10:0];

  // Capture returning reads
  // The read ports of the outer bands are far up and down the east strip, so
  // their valid and data go straight into flops, and the FIFO write decode
  // works from these copies. The round trip grows by one cycle, which the
  // eight credits still cover at one word a cycle.
  feq_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (draining),
    .test_enable (test_mode),
    .gclk        (capture_clk)
  );

  always @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 4'b0000;
    end else begin
      read_valid <= err_rvalid;
    end
  end

  always @(posedge capture_clk) begin
    read_data <= err_rdata;
  end

  // Collect returning words
  assign write = read_valid != 4'b0000;
  assign write_data = (read_data[31:0] & {32{read_valid[0]}})
                    | (read_data[63:32] & {32{read_valid[1]}})
                    | (read_data[95:64] & {32{read_valid[2]}})
                    | (read_data[127:96] & {32{read_valid[3]}});

  always @(posedge clk) begin
    if (write) begin
      storage[write_pointer[2:0]] <= write_data;
    end
  end

  // Advance FIFO pointers
  assign write_pointer_next = write_pointer + {3'd0, write};
  assign read_pointer_next = read_pointer + {3'd0, pop};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      err_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      read_pointer <= read_pointer_next;
      err_valid <= write_pointer_next != read_pointer_next;
    end
  end

  // Present head word
  // Once every word is requested, seven free credits mean that one word is
  // outstanding, and a valid head is then the last word of the report.
  assign err_data = storage[read_pointer[2:0]];
  assign err_last = err_valid && index[13] && (credits == DEPTH - 4'd1);

endmodule
