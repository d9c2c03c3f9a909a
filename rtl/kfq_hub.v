// Register access hub

module kfq_hub (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         ahb_req,
  input  wire [5:0]   ahb_address,
  input  wire         ahb_write,
  input  wire [31:0]  ahb_wdata,
  output reg          ahb_ack,
  output reg  [31:0]  ahb_rdata,
  output reg  [3:0]   acc_req,
  output reg          acc_write,
  output reg  [2:0]   acc_addr,
  output reg  [31:0]  acc_wdata,
  input  wire [3:0]   acc_ack,
  input  wire [127:0] acc_rdata,
  output wire         report_arm,
  input  wire         report_armed,
  input  wire         report_draining,
  output reg  [1:0]   report_step,
  input  wire         align_error
);

  wire        request;
  reg         band_wait;
  reg         top_access;
  reg  [1:0]  target_band;
  reg         align;
  reg         arm_lost;
  wire        start;
  wire        band_done;
  wire        top_write;
  wire        align_clear;
  wire        arm_lost_set;
  wire        arm_lost_clear;
  wire        step_write;
  wire [31:0] top_rdata;

  // Synchronize request
  feq_sync2 u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ahb_req),
    .q     (request)
  );

  assign start = request && !band_wait && !top_access && !ahb_ack;
  assign band_done = band_wait && (acc_ack != 4'b0000);

  // Sample holding registers once
  always @(posedge clk) begin
    if (start) begin
      target_band <= ahb_address[4:3];
      acc_addr <= ahb_address[2:0];
      acc_write <= ahb_write;
      acc_wdata <= ahb_wdata;
    end
  end

  // Sequence the access
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_req <= 4'b0000;
      band_wait <= 1'b0;
      top_access <= 1'b0;
      ahb_ack <= 1'b0;
    end else begin
      acc_req <= {4{start && ahb_address[5]}} & (4'b0001 << ahb_address[4:3]);

      if (start) begin
        band_wait <= ahb_address[5];
        top_access <= !ahb_address[5];
      end else begin
        band_wait <= band_wait && !band_done;
        top_access <= 1'b0;
      end

      if (band_done || top_access) begin
        ahb_ack <= 1'b1;
      end else if (!request) begin
        ahb_ack <= 1'b0;
      end
    end
  end

  // Serve top registers
  assign top_write = top_access && acc_write;
  assign report_arm = top_write && acc_wdata[0] && (acc_addr[1:0] == 2'd1);
  assign align_clear = top_write && acc_wdata[0] && (acc_addr[1:0] == 2'd2);
  assign arm_lost_set = report_arm && (report_armed || report_draining);
  assign arm_lost_clear = top_write && acc_wdata[1] && (acc_addr[1:0] == 2'd2);
  assign step_write = top_write && (acc_addr[1:0] == 2'd3) && !report_armed && !report_draining;
  assign top_rdata = (acc_addr[1:0] == 2'd3) ? {30'd0, report_step}
                   : (acc_addr[1:0] == 2'd1) ? {30'd0, report_draining, report_armed}
                   : {30'd0, arm_lost, align};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align <= 1'b0;
    end else if (align_error) begin
      align <= 1'b1;
    end else if (align_clear) begin
      align <= 1'b0;
    end
  end

  // Flag an arm write that the report ignored
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_lost <= 1'b0;
    end else if (arm_lost_set) begin
      arm_lost <= 1'b1;
    end else if (arm_lost_clear) begin
      arm_lost <= 1'b0;
    end
  end

  // Hold the report step while a report is armed or draining
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_step <= 2'd0;
    end else if (step_write) begin
      report_step <= acc_wdata[1:0];
    end
  end

  // Capture read data
  always @(posedge clk) begin
    if (band_done) begin
      ahb_rdata <= acc_rdata[32*target_band +: 32];
    end else if (top_access) begin
      ahb_rdata <= top_rdata;
    end
  end

endmodule
