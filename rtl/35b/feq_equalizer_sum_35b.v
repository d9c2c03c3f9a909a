// Equalizer sum and output register

module feq_equalizer_sum_35b (
  input  wire               clk,
  input  wire               reset_n,
  input  wire               test_mode,
  input  wire signed [37:0] product_re,
  input  wire signed [37:0] product_im,
  input  wire               first,
  input  wire               second,
  input  wire               last,
  input  wire               out_load,
  input  wire               out_first,
  output wire [31:0]        z,
  output reg                eq_valid,
  output reg                eq_first,
  output reg  [31:0]        eq_data
);

  // Start each sum at the rounding half
  localparam [39:0] HALF = 40'd131072;

  reg [37:0] first_re;
  reg [37:0] first_im;
  reg [38:0] second_re;
  reg [38:0] second_im;
  reg        [15:0] z_re;
  reg        [15:0] z_im;

  // Share one adder over the three products
  wire [39:0] addend_re = last ? {second_re[38], second_re} : (second ? {{2{first_re[37]}}, first_re} : HALF);
  wire [39:0] addend_im = last ? {second_im[38], second_im} : (second ? {{2{first_im[37]}}, first_im} : HALF);
  wire [39:0] total_re = addend_re + {{2{product_re[37]}}, product_re};
  wire [39:0] total_im = addend_im + {{2{product_im[37]}}, product_im};

  // Shift by 18 and saturate to 16 bits
  wire [21:0] scaled_re = total_re[39:18];
  wire [21:0] scaled_im = total_im[39:18];
  wire fits_re = (scaled_re[21:15] == {7{scaled_re[15]}});
  wire fits_im = (scaled_im[21:15] == {7{scaled_im[15]}});
  wire [15:0] clipped_re = fits_re ? scaled_re[15:0] : {scaled_re[21], {15{~scaled_re[21]}}};
  wire [15:0] clipped_im = fits_im ? scaled_im[15:0] : {scaled_im[21], {15{~scaled_im[21]}}};

  // Accumulate and round
  // Clock each partial sum, the sum and the output only in the phase that loads it. The registers keep their enables
  // for test mode, which opens every gate.
  wire first_clk;
  wire second_clk;
  wire last_clk;
  wire out_clk;

  feq_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first),
    .test_enable (test_mode),
    .gclk        (first_clk)
  );

  feq_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second),
    .test_enable (test_mode),
    .gclk        (second_clk)
  );

  feq_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (last),
    .test_enable (test_mode),
    .gclk        (last_clk)
  );

  feq_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (test_mode),
    .gclk        (out_clk)
  );

  always @(posedge first_clk) begin
    if (first) begin
      first_re <= total_re[37:0];
      first_im <= total_im[37:0];
    end
  end

  always @(posedge second_clk) begin
    if (second) begin
      second_re <= total_re[38:0];
      second_im <= total_im[38:0];
    end
  end

  always @(posedge last_clk) begin
    if (last) begin
      z_re <= clipped_re;
      z_im <= clipped_im;
    end
  end

  assign z = {z_re, z_im};

  // Hold the output between beats
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      eq_valid <= 1'b0;
      eq_first <= 1'b0;
    end else begin
      eq_valid <= out_load;
      eq_first <= out_first;
    end
  end

  always @(posedge out_clk or negedge reset_n) begin
    if (!reset_n)
      eq_data <= 32'd0;
    else if (out_load)
      eq_data <= z;
  end

endmodule
