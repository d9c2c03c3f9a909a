// Error store macro wrapper, one half written at a time

module feq_sram_1024x64_mask (
  input  wire        clk,
  input  wire        enable,
  input  wire        write,
  input  wire        upper,
  input  wire [9:0]  address,
  input  wire [31:0] write_data,
  output wire [63:0] read_data
);

  // Write the upper half for an odd tone and the lower half for an even one
  wire [63:0] mask = upper ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       ({write_data, write_data}),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
