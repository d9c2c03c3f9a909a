// Equalizer and tap update pipeline

module feq_datapath_35b (
  input  wire             clk,
  input  wire             reset_n,
  input  wire             test_mode,
  input  wire [2:0]       phase,
  input  wire [11:0]      slot,
  input  wire             take,
  input  wire [31:0]      tone,
  input  wire [31:0]      upper,
  input  wire [127:0]     record,
  input  wire [3:0]       leak,
  output wire             eq_valid,
  output wire             eq_first,
  output wire [31:0]      eq_data,
  output reg  [31:0]      error,
  output wire [127:0]     write_back,
  output wire             loaded
);

  // Place the sum, error and update steps in the period
  localparam [2:0] FIRST_PHASE = 3'd4;
  localparam [2:0] ERROR_PHASE = 3'd2;
  localparam [2:0] MINUS_PHASE = 3'd5;
  localparam [2:0] ZERO_PHASE = 3'd6;
  localparam DEPTH = 4;

  wire [35:0]         window;
  wire [36*DEPTH-1:0] history;
  wire [35:0]         y1 = history[35:0];
  wire [35:0]         y2 = history[71:36];
  wire [35:0]         y3 = history[107:72];

  reg  [127:0]        record1;
  reg  [127:0]        record2;
  reg  [127:0]        record3;
  reg  [127:0]        record4;
  reg  [39:0]         new_minus;
  reg  [39:0]         new_zero;
  reg  [3:0]          leak_held;

  wire signed [37:0]  lane_re;
  wire signed [37:0]  lane_im;
  wire [31:0]         z;

  // Window the tones
  feq_window_35b #(
    .DEPTH (DEPTH)
  ) u_window (
    .clk          (clk),
    .reset_n      (reset_n),
    .test_mode    (test_mode),
    .period_start (phase == 0),
    .slot         (slot),
    .take         (take),
    .tone         (tone),
    .upper        (upper),
    .window       (window),
    .history      (history)
  );

  // Clock the registers that load once a period, each group in its own phase. The registers keep their enables,
  // because test_mode opens every gate and the function must hold in test mode with the functional clocks.
  wire record_clk;
  wire minus_clk;
  wire zero_clk;

  feq_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (phase == ERROR_PHASE),
    .test_enable (test_mode),
    .gclk        (record_clk)
  );

  feq_clock_gate u_minus_gate (
    .clk         (clk),
    .enable      (phase == MINUS_PHASE),
    .test_enable (test_mode),
    .gclk        (minus_clk)
  );

  feq_clock_gate u_zero_gate (
    .clk         (clk),
    .enable      (phase == ZERO_PHASE),
    .test_enable (test_mode),
    .gclk        (zero_clk)
  );

  // Hold the tone records from read to write-back
  always @(posedge record_clk) begin
    if (phase == ERROR_PHASE) begin
      record1 <= record;
      record2 <= record1;
      record3 <= record2;
      record4 <= record3;
    end
  end

  // Sign-extend the error for the update products
  wire [19:0] error_re = {{4{error[31]}}, error[31:16]};
  wire [19:0] error_im = {{4{error[15]}}, error[15:0]};

  // Select the operands of the lane
  reg  [39:0] tap;
  reg  [35:0] operand;
  wire [35:0] y4 = history[143:108];

  always @(*) begin
    case (phase)
      3'd0: begin
        tap = record2[119:80];
        operand = window;
      end
      3'd1: begin
        tap = record1[79:40];
        operand = y1;
      end
      3'd2: begin
        tap = record[39:0];
        operand = y1;
      end
      3'd3: begin
        tap = {error_re, error_im};
        operand = y4;
      end
      3'd4: begin
        tap = {error_re, error_im};
        operand = y3;
      end
      default: begin
        tap = {error_re, error_im};
        operand = y2;
      end
    endcase
  end

  // Take operands in the phases whose products the sum, the update or the write-back use: none are used from
  // phases 5 and 7, whose products would arrive in phases 7 and 1
  feq_complex_multiplier_35b u_lane (
    .clk          (clk),
    .test_mode    (test_mode),
    .operand_used ((phase != 3'd5) & (phase != 3'd7)),
    .product_used ((phase != 3'd6) & (phase != 3'd0)),
    .a_re         (tap[39:20]),
    .a_im         (tap[19:0]),
    .b_re         (operand[35:18]),
    .b_im         (operand[17:0]),
    .conjugate    (phase > 3'd2),
    .product_re   (lane_re),
    .product_im   (lane_im)
  );

  // Sum, round and register the output
  feq_equalizer_sum_35b u_sum (
    .clk        (clk),
    .reset_n    (reset_n),
    .test_mode  (test_mode),
    .product_re (lane_re),
    .product_im (lane_im),
    .first      (phase == FIRST_PHASE),
    .second     (phase == 3),
    .last       (phase == 2),
    .out_load   ((phase == 3) & (slot >= 12'd3) & (slot <= 12'd2050)),
    .out_first  ((phase == 3) & (slot == 12'd3)),
    .z          (z),
    .eq_valid   (eq_valid),
    .eq_first   (eq_first),
    .eq_data    (eq_data)
  );

  // Slice and register the error
  wire [15:0] slice_error_re;
  wire [15:0] slice_error_im;

  feq_slicer u_slicer (
    .z_re  (z[31:16]),
    .z_im  (z[15:0]),
    .bits  (record3[123:120]),
    .d_re  (),
    .d_im  (),
    .e_re  (slice_error_re),
    .e_im  (slice_error_im)
  );

  always @(posedge record_clk) begin
    if (phase == ERROR_PHASE)
      error <= {slice_error_re, slice_error_im};
  end

  // Update C-, C0 and C+ of tone p-3 in turn
  wire [39:0] old_tap = (phase == MINUS_PHASE) ? record4[39:0] : ((phase == ZERO_PHASE) ? record4[79:40] : record4[119:80]);
  wire [3:0] update_mu = record4[127:124];
  wire [3:0] update_leak = (phase == MINUS_PHASE) ? leak : leak_held;
  wire [19:0] new_re;
  wire [19:0] new_im;

  feq_tap_update u_update (
    .tap_re  (old_tap[39:20]),
    .tap_im  (old_tap[19:0]),
    .prod_re (lane_re),
    .prod_im (lane_im),
    .mu      (update_mu),
    .leak    (update_leak),
    .new_re  (new_re),
    .new_im  (new_im)
  );

  // Hold C- and C0 until C+ is ready, and use one leak setting for all three taps
  always @(posedge minus_clk) begin
    if (phase == MINUS_PHASE) begin
      new_minus <= {new_re, new_im};
      leak_held <= leak;
    end
  end

  always @(posedge zero_clk) begin
    if (phase == ZERO_PHASE)
      new_zero <= {new_re, new_im};
  end

  // Assemble the record for write-back
  assign write_back = {record4[127:120], new_re, new_im, new_zero, new_minus};
  assign loaded = (record4[123:120] != 4'd0);

endmodule
