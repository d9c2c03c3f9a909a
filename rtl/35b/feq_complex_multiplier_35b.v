// Two-stage complex multiplier

module feq_complex_multiplier_35b (
  input  wire               clk,
  input  wire               test_mode,
  input  wire               operand_used,
  input  wire               product_used,
  input  wire signed [19:0] a_re,
  input  wire signed [19:0] a_im,
  input  wire signed [17:0] b_re,
  input  wire signed [17:0] b_im,
  input  wire               conjugate,
  output reg  signed [37:0] product_re,
  output reg  signed [37:0] product_im
);

  // Split the 18-bit operand at bit 9
  wire signed [8:0] b_re_high = b_re[17:9];
  wire signed [8:0] b_im_high = b_im[17:9];
  wire signed [9:0] b_re_low = {1'b0, b_re[8:0]};
  wire signed [9:0] b_im_low = {1'b0, b_im[8:0]};

  reg signed [28:0] re_re_high;
  reg signed [28:0] re_re_low;
  reg signed [28:0] im_im_high;
  reg signed [28:0] im_im_low;
  reg signed [28:0] re_im_high;
  reg signed [28:0] re_im_low;
  reg signed [28:0] im_re_high;
  reg signed [28:0] im_re_low;
  reg               conjugate_held;

  // Form the partial products
  // Clock the partial products and the products only in the cycles whose results are used, so that they hold still
  // in the others
  wire partial_clk;
  wire product_clk;

  feq_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (operand_used),
    .test_enable (test_mode),
    .gclk        (partial_clk)
  );

  feq_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_used),
    .test_enable (test_mode),
    .gclk        (product_clk)
  );

  always @(posedge partial_clk) begin
    re_re_high <= a_re * b_re_high;
    re_re_low <= a_re * b_re_low;
    im_im_high <= a_im * b_im_high;
    im_im_low <= a_im * b_im_low;
    re_im_high <= a_re * b_im_high;
    re_im_low <= a_re * b_im_low;
    im_re_high <= a_im * b_re_high;
    im_re_low <= a_im * b_re_low;
    conjugate_held <= conjugate;
  end

  // Negate one product by inverting both halves and adding two
  wire [37:0] flip_re = {38{~conjugate_held}};
  wire [37:0] flip_im = {38{conjugate_held}};
  wire [37:0] carry_re = {36'd0, ~conjugate_held, 1'b0};
  wire [37:0] carry_im = {36'd0, conjugate_held, 1'b0};

  // Sum the partial products
  always @(posedge product_clk) begin
    product_re <= {re_re_high, 9'd0} + {{9{re_re_low[28]}}, re_re_low}
                + ({im_im_high, 9'd0} ^ flip_re) + ({{9{im_im_low[28]}}, im_im_low} ^ flip_re) + carry_re;
    product_im <= {im_re_high, 9'd0} + {{9{im_re_low[28]}}, im_re_low}
                + ({re_im_high, 9'd0} ^ flip_im) + ({{9{re_im_low[28]}}, re_im_low} ^ flip_im) + carry_im;
  end

endmodule
