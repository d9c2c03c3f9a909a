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
  wire        returned;
  wire [31:0] returned_data;
  reg         write;
  reg  [31:0] write_data;
  wire [3:0]  write_pointer_next;
  wire [3:0]  read_pointer_next;
  wire        drain_start;
  wire        read_active;
  wire        read_clk;
  wire        return_clk;

  // Arm, drain and release
  assign all_full = err_full == 4'b1111;
  assign drain_start = armed && all_full;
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
      draining <= drain_start || (draining && !finished);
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

  // Clock the read path while a drain runs or a word is held
  // Requests, credits and pointers change only in a drain, at a write or at a pop
  // of a held word. The drain's first edge clears the index, so it opens the gate too.
  assign read_active = drain_start || draining || write || err_valid;

  feq_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_active),
    .test_enable (test_mode),
    .gclk        (read_clk)
  );

  always @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= 14'd0;
      credits <= DEPTH;
      err_req <= 4'b0000;
    end else begin
      index <= drain_start ? 14'd0 : index_next;
      credits <= credits + {3'd0, pop} - {3'd0, grant};
      err_req <= {4{grant}} & (4'b0001 << index_next[12:11]);
    end
  end

  assign err_addr = index[10:0];

  // Collect returning words
  // The read ports of the outer bands lie far along the east strip, so the
  // returning word is registered before the FIFO write decode. The round trip
  // grows by one cycle, which the eight credits still cover at one word a cycle.
  assign returned = err_rvalid != 4'b0000;
  assign returned_data = (err_rdata[31:0] & {32{err_rvalid[0]}})
                       | (err_rdata[63:32] & {32{err_rvalid[1]}})
                       | (err_rdata[95:64] & {32{err_rvalid[2]}})
                       | (err_rdata[127:96] & {32{err_rvalid[3]}});

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write <= 1'b0;
    end else begin
      write <= returned;
    end
  end

  feq_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (returned),
    .test_enable (test_mode),
    .gclk        (return_clk)
  );

  always @(posedge return_clk) begin
    write_data <= returned_data;
  end

  // Write each FIFO word on its own gated clock
  genvar word;
  generate
    for (word = 0; word < 8; word = word + 1) begin : gen_word
      wire word_clk;

      feq_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (write && (write_pointer[2:0] == word)),
        .test_enable (test_mode),
        .gclk        (word_clk)
      );

      always @(posedge word_clk) begin
        storage[word] <= write_data;
      end
    end
  endgenerate

  // Advance FIFO pointers
  assign write_pointer_next = write_pointer + {3'd0, write};
  assign read_pointer_next = read_pointer + {3'd0, pop};

  always @(posedge read_clk or negedge rst_n) begin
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
