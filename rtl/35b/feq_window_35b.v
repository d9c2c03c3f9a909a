// Hann window across tones

module feq_window_35b #(
  parameter DEPTH = 4
) (
  input  wire                  clk,
  input  wire                  reset_n,
  input  wire                  test_mode,
  input  wire                  period_start,
  input  wire [11:0]           slot,
  input  wire                  take,
  input  wire [31:0]           tone,
  input  wire [31:0]           upper,
  output wire [35:0]           window,
  output reg  [36*DEPTH-1:0]   history
);

  reg [15:0] previous_re;
  reg [15:0] previous_im;
  reg [17:0] partial_re;
  reg [17:0] partial_im;
  reg [31:0] neighbour;
  reg        neighbour_period;
  reg        edge_period;

  // Decode the coming period a cycle early, which keeps the slot compares off the window path
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      neighbour_period <= 1'b0;
      edge_period <= 1'b0;
    end else begin
      neighbour_period <= (slot == 12'd2048);
      edge_period <= (slot == 12'd0) | (slot == 12'd2049);
    end
  end

  // Pick X(p) of this period
  wire [31:0] current = neighbour_period ? neighbour : (take ? tone : 32'd0);
  wire [15:0] current_re = current[31:16];
  wire [15:0] current_im = current[15:0];

  // Finish Y(p-1) = 2 X(p-1) - X(p-2) - X(p)
  wire [17:0] difference_re = partial_re - {{2{current_re[15]}}, current_re};
  wire [17:0] difference_im = partial_im - {{2{current_im[15]}}, current_im};
  assign window = edge_period ? 36'd0 : {difference_re, difference_im};

  // Advance once per period
  // Clock the window once a period, and the neighbour once a symbol. The registers keep their enables for test mode,
  // which opens both gates.
  wire period_clk;
  wire neighbour_clk;

  feq_clock_gate u_period_gate (
    .clk         (clk),
    .enable      (period_start),
    .test_enable (test_mode),
    .gclk        (period_clk)
  );

  feq_clock_gate u_neighbour_gate (
    .clk         (clk),
    .enable      (period_start & (slot == 12'd1)),
    .test_enable (test_mode),
    .gclk        (neighbour_clk)
  );

  always @(posedge period_clk) begin
    if (period_start) begin
      previous_re <= current_re;
      previous_im <= current_im;
      partial_re <= {current_re[15], current_re, 1'b0} - {{2{previous_re[15]}}, previous_re};
      partial_im <= {current_im[15], current_im, 1'b0} - {{2{previous_im[15]}}, previous_im};
      history <= {history[36*DEPTH-37:0], window};
    end
  end

  // Keep the upper neighbour of data beat 0
  always @(posedge neighbour_clk) begin
    if (period_start & (slot == 12'd1))
      neighbour <= take ? upper : 32'd0;
  end

endmodule
