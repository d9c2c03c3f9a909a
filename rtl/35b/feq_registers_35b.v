// Band registers and report state

module feq_registers_35b (
  input  wire         clk,
  input  wire         store_clk,
  input  wire         reset_n,
  input  wire         test_mode,
  input  wire         acc_req,
  input  wire         acc_write,
  input  wire [2:0]   acc_addr,
  input  wire [31:0]  acc_wdata,
  output reg          acc_ack,
  output reg  [31:0]  acc_rdata,
  input  wire         err_arm,
  input  wire         err_release,
  output reg          err_full,
  input  wire         busy,
  input  wire         accept,
  input  wire         missing,
  input  wire         stray,
  input  wire         lead_error,
  input  wire         error_done,
  input  wire [10:0]  index_tone,
  input  wire         index_store,
  input  wire         pending,
  input  wire [127:0] data,
  output reg          adapt,
  output reg  [3:0]   leak,
  output reg          capturing,
  output wire         index_write,
  output wire         command_write,
  output wire [3:0]   data_write,
  output reg  [31:0]  write_data,
  output wire         access_active
);

  reg       request;
  reg       request_write;
  reg [2:0] request_address;
  reg       arm;
  reg       release_report;
  reg       armed;
  reg       missing_seen;
  reg       stray_seen;
  reg       lead_seen;
  reg       request_second;
  reg       read_second;
  reg [2:0] address_second;
  reg [31:0] read_value;

  // Take requests on the free clock
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      request <= 1'b0;
      arm <= 1'b0;
      release_report <= 1'b0;
    end else begin
      request <= acc_req;
      arm <= err_arm;
      release_report <= err_release;
    end
  end

  // Load the request's fields only with a request at the pins, while the request flag follows every edge
  wire request_clk;

  feq_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (acc_req),
    .test_enable (test_mode),
    .gclk        (request_clk)
  );

  always @(posedge request_clk) begin
    request_write <= acc_write;
    request_address <= acc_addr;
    write_data <= acc_wdata;
  end

  // Decode register writes
  wire writing = request & request_write;
  wire control_write = writing & (request_address == 3'd0);
  wire status_write = writing & (request_address == 3'd1);

  assign index_write = writing & (request_address == 3'd2);
  assign command_write = writing & (request_address == 3'd3);
  assign data_write[0] = writing & (request_address == 3'd4);
  assign data_write[1] = writing & (request_address == 3'd5);
  assign data_write[2] = writing & (request_address == 3'd6);
  assign data_write[3] = writing & (request_address == 3'd7);

  // Keep CTRL and the sticky STATUS bits
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      adapt <= 1'b0;
      leak <= 4'd0;
      missing_seen <= 1'b0;
      stray_seen <= 1'b0;
      lead_seen <= 1'b0;
    end else begin
      if (control_write) begin
        adapt <= write_data[0];
        leak <= write_data[7:4];
      end
      missing_seen <= missing | (missing_seen & ~(status_write & write_data[0]));
      stray_seen <= stray | (stray_seen & ~(status_write & write_data[1]));
      lead_seen <= lead_error | (lead_seen & ~(status_write & write_data[2]));
    end
  end

  // Step the report from idle to armed, capturing and full
  wire idle = ~armed & ~capturing & ~err_full;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      armed <= 1'b0;
      capturing <= 1'b0;
      err_full <= 1'b0;
    end else begin
      armed <= (idle & arm) | (armed & ~accept);
      capturing <= (armed & accept) | (capturing & ~error_done);
      err_full <= (capturing & error_done) | (err_full & ~release_report);
    end
  end

  // Answer three cycles after the request
  always @(posedge store_clk or negedge reset_n) begin
    if (!reset_n) begin
      request_second <= 1'b0;
      read_second <= 1'b0;
      acc_ack <= 1'b0;
    end else begin
      request_second <= request;
      read_second <= request & ~request_write;
      acc_ack <= request_second;
    end
  end

  // Clock the read data for a read's answer and for its return to zero after the acknowledge
  wire answer_clk;

  feq_clock_gate u_answer_gate (
    .clk         (store_clk),
    .enable      (read_second | acc_ack),
    .test_enable (test_mode),
    .gclk        (answer_clk)
  );

  always @(posedge answer_clk or negedge reset_n) begin
    if (!reset_n)
      acc_rdata <= 32'd0;
    else
      acc_rdata <= read_second ? read_value : 32'd0;
  end

  always @(posedge store_clk) begin
    address_second <= request_address;
  end

  assign access_active = request | request_second | acc_ack;

  // Select the register read
  always @(*) begin
    case (address_second)
      3'd0: read_value = {24'd0, leak, 3'd0, adapt};
      3'd1: read_value = {21'd0, capturing | err_full, armed | err_full, busy, 5'd0, lead_seen, stray_seen, missing_seen};
      3'd2: read_value = {15'd0, index_store, 5'd0, index_tone};
      3'd3: read_value = {31'd0, pending};
      3'd4: read_value = data[31:0];
      3'd5: read_value = data[63:32];
      3'd6: read_value = data[95:64];
      default: read_value = data[127:96];
    endcase
  end

endmodule
