// Tone schedule and bus checks

module feq_schedule_35b (
  input  wire             clk,
  input  wire             pipe_clk,
  input  wire             reset_n,
  input  wire             test_mode,
  input  wire             tone_valid,
  input  wire             tone_lead,
  input  wire [31:0]      tone_data,
  input  wire [31:0]      tone_upper,
  output reg  [31:0]      tone,
  output reg  [31:0]      upper,
  output wire             take,
  output wire             accept,
  output reg              busy,
  output wire [2:0]       phase,
  output reg  [11:0]      slot,
  output wire             missing,
  output wire             stray,
  output wire             lead_error
);

  reg             beat_valid;
  reg             beat_lead;
  reg [2:0]       count;

  // Register the bus on the free clock
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      beat_lead <= 1'b0;
    end else begin
      beat_valid <= tone_valid;
      beat_lead <= tone_lead;
    end
  end

  // Load the beat's data only with a valid beat at the pins, while its flags follow every edge
  wire beat_clk;

  feq_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (tone_valid),
    .test_enable (test_mode),
    .gclk        (beat_clk)
  );

  always @(posedge beat_clk) begin
    tone <= tone_data;
    upper <= tone_upper;
  end

  // Classify the beat
  wire data_beat = beat_valid & ~beat_lead;
  wire lead_beat = beat_valid & beat_lead;
  wire data_slot = busy & (count == 0) & (slot != 12'd0) & (slot <= 12'd2048);

  assign accept = lead_beat & ~busy;
  assign take = data_beat | accept;
  assign missing = data_slot & ~data_beat;
  assign stray = data_beat & ~data_slot;
  assign lead_error = lead_beat & busy;

  // Count phases and periods from the accepted lead
  wire period_end = (count == 3'd7);
  wire symbol_end = period_end & (slot == 12'd2052);

  always @(posedge pipe_clk or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
      count <= 3'd0;
      slot <= 12'd0;
    end else begin
      busy <= accept | (busy & ~symbol_end);
      count <= ((busy | accept) & ~period_end) ? count + 3'd1 : 3'd0;
      if (period_end)
        slot <= symbol_end ? 12'd0 : slot + 12'd1;
    end
  end

  assign phase = count;

endmodule
