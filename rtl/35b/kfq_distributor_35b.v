// Tone distributor, 35b profile

module kfq_distributor_35b (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire         tone_valid,
  input  wire         tone_lead,
  input  wire [127:0] tone_data,
  output wire [3:0]   band_valid,
  output wire [3:0]   band_lead,
  output wire [127:0] band_data,
  output wire [95:0]  band_upper
);

  reg         input_valid;
  reg         input_lead;
  reg [127:0] input_data;
  reg [3:0]   station_valid;
  reg [3:0]   station_lead;
  wire        input_clk;

  // Capture tone pins
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_lead <= 1'b0;
    end else begin
      input_valid <= tone_valid;
      input_lead <= tone_lead;
    end
  end

  // Load the data register on beats only
  // The enable comes straight from the tone_valid pin, so the gate's setup check
  // takes what the pin's input budget leaves of the cycle. Beats may arrive in a
  // main reset, so the gate also waits for the top's released reset.
  feq_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (tone_valid && rst_n),
    .test_enable (test_mode),
    .gclk        (input_clk)
  );

  always @(posedge input_clk) begin
    input_data <= tone_data;
  end

  // Copy beat flags to stations
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      station_valid <= 4'b0000;
      station_lead <= 4'b0000;
    end else begin
      station_valid <= {4{input_valid}};
      station_lead <= {4{input_lead}};
    end
  end

  assign band_valid = station_valid;
  assign band_lead = station_lead;

  // Load lanes on beats only
  genvar band;
  generate
    for (band = 0; band < 4; band = band + 1) begin : gen_station
      wire      station_clk;
      reg [31:0] lane;

      feq_clock_gate u_gate (
        .clk         (clk),
        .enable      (input_valid),
        .test_enable (test_mode),
        .gclk        (station_clk)
      );

      always @(posedge station_clk) begin
        lane <= input_data[32*band+31:32*band];
      end

      assign band_data[32*band+31:32*band] = lane;

      // Copy upper neighbour lane
      if (band < 3) begin : gen_upper
        reg [31:0] upper;

        always @(posedge station_clk) begin
          upper <= input_data[32*band+63:32*band+32];
        end

        assign band_upper[32*band+31:32*band] = upper;
      end
    end
  endgenerate

endmodule
