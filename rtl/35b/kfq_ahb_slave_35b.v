// AHB-Lite register slave, 35b profile

module kfq_ahb_slave_35b (
  input  wire        hclk,
  input  wire        hresetn,
  input  wire        test_mode,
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
  input  wire        rst_n,
  input  wire        main_ready,
  input  wire        main_ack,
  input  wire [31:0] main_rdata,
  output reg         main_req,
  output reg  [5:0]  hold_address,
  output reg         hold_write,
  output reg  [31:0] hold_wdata
);

  localparam [15:0] FAMILY = 16'h4B46;
  localparam [7:0]  PRODUCT = 8'h35;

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
  wire [3:0] revision;
  wire [31:0] identity;
  wire        wdata_clk;
  wire        response_clk;
  wire        read_load;
  reg         read_held;

  // Track main domain reset
  // Both synchronizers clear on the main reset pin, not on hresetn, so that an
  // acknowledge still high after an AHB reset holds off the next request.
  feq_sync2 u_ready_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (main_ready),
    .q     (main_running)
  );

  feq_sync2 u_ack_sync (
    .clk   (hclk),
    .rst_n (rst_n),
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

  feq_clock_gate u_wdata_gate (
    .clk         (hclk),
    .enable      (raise && hold_write),
    .test_enable (test_mode),
    .gclk        (wdata_clk)
  );

  always @(posedge wdata_clk) begin
    hold_wdata <= hwdata;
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

  // Read revision ties beside the read multiplexer
  kfq_revision_35b u_revision (
    .revision (revision)
  );

  assign identity = {FAMILY, PRODUCT, 4'd0, revision};

  // Drive response
  assign hreadyout = !(waiting || error_first);
  assign hresp = error_first || error_second;

  // Clock read data at a load and at the clear that follows it
  // hrdata is zero outside the cycle after a read, so it needs no edge while it holds zero.
  assign read_load = (local_access && !hwrite) || (complete && !hold_write);

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      read_held <= 1'b0;
    end else begin
      read_held <= read_load;
    end
  end

  feq_clock_gate u_response_gate (
    .clk         (hclk),
    .enable      (read_load || read_held),
    .test_enable (test_mode),
    .gclk        (response_clk)
  );

  always @(posedge response_clk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= 32'd0;
    end else if (local_access && !hwrite) begin
      hrdata <= identity;
    end else if (complete && !hold_write) begin
      hrdata <= main_rdata;
    end else begin
      hrdata <= 32'd0;
    end
  end

endmodule
