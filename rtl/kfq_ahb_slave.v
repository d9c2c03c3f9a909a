// AHB-Lite register slave

module kfq_ahb_slave (
  input  wire        hclk,
  input  wire        hresetn,
  input  wire        hsel,
  input  wire [11:0] haddr,
  input  wire [1:0]  htrans,
  input  wire        hwrite,
  input  wire [2:0]  hsize,
  input  wire [31:0] hwdata,
  input  wire        hready,
  output reg  [31:0] hrdata,
  output wire        hreadyout,
  output wire        hresp,
  input  wire        main_ready,
  input  wire        main_ack,
  input  wire [31:0] main_rdata,
  output reg         main_req,
  output reg  [5:0]  hold_address,
  output reg         hold_write,
  output reg  [31:0] hold_wdata
);

  localparam [31:0] IDENTITY = 32'h4B46_4551;

  wire main_running;
  wire acknowledged;
  wire start;
  wire word;
  wire id_register;
  wire top_register;
  wire band_register;
  wire local_access;
  wire main_access;
  wire refused;
  wire raise;
  wire complete;
  wire abort;
  reg  waiting;
  reg  error_first;
  reg  error_second;

  // Track main domain reset
  // Neither synchronizer has a reset. The main reset reaches hclk only through
  // their stages, and an acknowledge still high after an AHB reset holds off the
  // next request.
  feq_sync2 u_ready_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (main_ready),
    .q     (main_running)
  );

  feq_sync2 u_ack_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (main_ack),
    .q     (acknowledged)
  );

  // Decode address phase
  assign start = hsel && hready && htrans[1];
  assign word = (hsize == 3'b010) && (haddr[1:0] == 2'b00);
  assign id_register = haddr[11:2] == 10'd0;
  assign top_register = (haddr[11:4] == 8'd0) && (haddr[3:2] != 2'b00);
  assign band_register = (haddr[11:10] == 2'b01) && (haddr[7:5] == 3'b000);
  assign local_access = start && word && id_register;
  assign main_access = start && word && (top_register || band_register) && main_running;
  assign refused = start && !local_access && !main_access;

  // Hold address and direction
  always @(posedge hclk) begin
    if (main_access) begin
      hold_address <= {haddr[10:8], haddr[4:2]};
      hold_write <= hwrite;
    end
  end

  // Handshake with main domain
  assign raise = waiting && main_running && !main_req && !acknowledged;
  assign complete = waiting && main_running && main_req && acknowledged;
  assign abort = waiting && !main_running;

  always @(posedge hclk) begin
    if (raise && hold_write) begin
      hold_wdata <= hwdata;
    end
  end

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      main_req <= 1'b0;
      waiting <= 1'b0;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      main_req <= (raise || main_req) && main_running && !acknowledged;
      waiting <= main_access || (waiting && !complete && !abort);
      error_first <= refused || abort;
      error_second <= error_first;
    end
  end

  // Drive response
  assign hreadyout = !(waiting || error_first);
  assign hresp = error_first || error_second;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= 32'd0;
    end else if (local_access && !hwrite) begin
      hrdata <= IDENTITY;
    end else if (complete && !hold_write) begin
      hrdata <= main_rdata;
    end else begin
      hrdata <= 32'd0;
    end
  end

endmodule
