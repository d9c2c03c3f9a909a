// 35b equalizer top level

module kowmung_feq_35b (
  input  wire         tone_valid,
  input  wire         tone_lead,
  input  wire [127:0] tone_data,
  output wire         eq_valid,
  output wire         eq_first,
  output wire [127:0] eq_data,
  output wire         err_valid,
  input  wire         err_ready,
  output wire         err_last,
  output wire [31:0]  err_data,
  input  wire         hsel,
  input  wire [11:0]  haddr,
  input  wire [1:0]   htrans,
  input  wire         hwrite,
  input  wire [2:0]   hsize,
  input  wire [31:0]  hwdata,
  input  wire         hready,
  output wire [31:0]  hrdata,
  output wire         hreadyout,
  output wire         hresp,
  input  wire         clk,
  input  wire         rst_n,
  input  wire         hclk,
  input  wire         hresetn,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [8:0]   scan_in,
  output wire [8:0]   scan_out
);

  wire         rst_band_n;
  wire         rst_top_n;
  wire [3:0]   band_valid;
  wire [3:0]   band_lead;
  wire [127:0] band_data;
  wire [95:0]  band_upper;
  wire [3:0]   band_eq_valid;
  wire         band_eq_first;
  wire [127:0] band_eq_data;
  wire         align_error;
  wire         main_req;
  wire [5:0]   hold_address;
  wire         hold_write;
  wire [31:0]  hold_wdata;
  wire         main_ack;
  wire [31:0]  main_rdata;
  wire [3:0]   acc_req;
  wire         acc_write;
  wire [2:0]   acc_addr;
  wire [31:0]  acc_wdata;
  wire [3:0]   acc_ack;
  wire [127:0] acc_rdata;
  wire         report_arm;
  wire         report_armed;
  wire         report_draining;
  wire [1:0]   report_step;
  wire         err_arm;
  wire         err_release;
  wire [3:0]   err_full;
  wire [3:0]   err_req;
  wire [10:0]  err_addr;
  wire [3:0]   err_rvalid;
  wire [127:0] err_rdata;

  // Tie scan outputs until stitching
  assign scan_out = 9'd0;

  // Synchronize resets
  kfq_reset u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_band_n (rst_band_n),
    .rst_top_n  (rst_top_n)
  );

  // Distribute tones
  kfq_distributor_35b u_distributor (
    .clk        (clk),
    .rst_n      (rst_top_n),
    .test_mode  (test_mode),
    .tone_valid (tone_valid),
    .tone_lead  (tone_lead),
    .tone_data  (tone_data),
    .band_valid (band_valid),
    .band_lead  (band_lead),
    .band_data  (band_data),
    .band_upper (band_upper)
  );

  // Instantiate bands north to south
  feq_band_35b u_band0 (
    .clk         (clk),
    .rst_n       (rst_band_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1:0]),
    .scan_out    (),
    .tone_valid  (band_valid[0]),
    .tone_lead   (band_lead[0]),
    .tone_data   (band_data[31:0]),
    .tone_upper  (band_upper[31:0]),
    .eq_valid    (band_eq_valid[0]),
    .eq_first    (band_eq_first),
    .eq_data     (band_eq_data[31:0]),
    .acc_req     (acc_req[0]),
    .acc_write   (acc_write),
    .acc_addr    (acc_addr),
    .acc_wdata   (acc_wdata),
    .acc_ack     (acc_ack[0]),
    .acc_rdata   (acc_rdata[31:0]),
    .err_arm     (err_arm),
    .err_release (err_release),
    .err_full    (err_full[0]),
    .err_req     (err_req[0]),
    .err_addr    (err_addr),
    .err_rvalid  (err_rvalid[0]),
    .err_rdata   (err_rdata[31:0])
  );

  feq_band_35b u_band1 (
    .clk         (clk),
    .rst_n       (rst_band_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:2]),
    .scan_out    (),
    .tone_valid  (band_valid[1]),
    .tone_lead   (band_lead[1]),
    .tone_data   (band_data[63:32]),
    .tone_upper  (band_upper[63:32]),
    .eq_valid    (band_eq_valid[1]),
    .eq_first    (),
    .eq_data     (band_eq_data[63:32]),
    .acc_req     (acc_req[1]),
    .acc_write   (acc_write),
    .acc_addr    (acc_addr),
    .acc_wdata   (acc_wdata),
    .acc_ack     (acc_ack[1]),
    .acc_rdata   (acc_rdata[63:32]),
    .err_arm     (err_arm),
    .err_release (err_release),
    .err_full    (err_full[1]),
    .err_req     (err_req[1]),
    .err_addr    (err_addr),
    .err_rvalid  (err_rvalid[1]),
    .err_rdata   (err_rdata[63:32])
  );

  feq_band_35b u_band2 (
    .clk         (clk),
    .rst_n       (rst_band_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:4]),
    .scan_out    (),
    .tone_valid  (band_valid[2]),
    .tone_lead   (band_lead[2]),
    .tone_data   (band_data[95:64]),
    .tone_upper  (band_upper[95:64]),
    .eq_valid    (band_eq_valid[2]),
    .eq_first    (),
    .eq_data     (band_eq_data[95:64]),
    .acc_req     (acc_req[2]),
    .acc_write   (acc_write),
    .acc_addr    (acc_addr),
    .acc_wdata   (acc_wdata),
    .acc_ack     (acc_ack[2]),
    .acc_rdata   (acc_rdata[95:64]),
    .err_arm     (err_arm),
    .err_release (err_release),
    .err_full    (err_full[2]),
    .err_req     (err_req[2]),
    .err_addr    (err_addr),
    .err_rvalid  (err_rvalid[2]),
    .err_rdata   (err_rdata[95:64])
  );

  feq_band_35b u_band3 (
    .clk         (clk),
    .rst_n       (rst_band_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:6]),
    .scan_out    (),
    .tone_valid  (band_valid[3]),
    .tone_lead   (band_lead[3]),
    .tone_data   (band_data[127:96]),
    .tone_upper  (32'd0),
    .eq_valid    (band_eq_valid[3]),
    .eq_first    (),
    .eq_data     (band_eq_data[127:96]),
    .acc_req     (acc_req[3]),
    .acc_write   (acc_write),
    .acc_addr    (acc_addr),
    .acc_wdata   (acc_wdata),
    .acc_ack     (acc_ack[3]),
    .acc_rdata   (acc_rdata[127:96]),
    .err_arm     (err_arm),
    .err_release (err_release),
    .err_full    (err_full[3]),
    .err_req     (err_req[3]),
    .err_addr    (err_addr),
    .err_rvalid  (err_rvalid[3]),
    .err_rdata   (err_rdata[127:96])
  );

  // Merge equalized tones
  kfq_merge u_merge (
    .clk         (clk),
    .rst_n       (rst_top_n),
    .test_mode   (test_mode),
    .band_valid  (band_eq_valid),
    .band_first  (band_eq_first),
    .band_data   (band_eq_data),
    .eq_valid    (eq_valid),
    .eq_first    (eq_first),
    .eq_data     (eq_data),
    .align_error (align_error)
  );

  // Drain error report
  kfq_report_35b u_report (
    .clk         (clk),
    .rst_n       (rst_top_n),
    .test_mode   (test_mode),
    .arm_write   (report_arm),
    .step        (report_step),
    .armed       (report_armed),
    .draining    (report_draining),
    .err_arm     (err_arm),
    .err_release (err_release),
    .err_full    (err_full),
    .err_req     (err_req),
    .err_addr    (err_addr),
    .err_rvalid  (err_rvalid),
    .err_rdata   (err_rdata),
    .err_valid   (err_valid),
    .err_ready   (err_ready),
    .err_last    (err_last),
    .err_data    (err_data)
  );

  // Serve registers
  kfq_hub_35b u_hub (
    .clk             (clk),
    .rst_n           (rst_top_n),
    .test_mode       (test_mode),
    .ahb_req         (main_req),
    .ahb_address     (hold_address),
    .ahb_write       (hold_write),
    .ahb_wdata       (hold_wdata),
    .ahb_ack         (main_ack),
    .ahb_rdata       (main_rdata),
    .acc_req         (acc_req),
    .acc_write       (acc_write),
    .acc_addr        (acc_addr),
    .acc_wdata       (acc_wdata),
    .acc_ack         (acc_ack),
    .acc_rdata       (acc_rdata),
    .report_arm      (report_arm),
    .report_armed    (report_armed),
    .report_draining (report_draining),
    .report_step     (report_step),
    .align_error     (align_error)
  );

  kfq_ahb_slave_35b u_ahb_slave (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .test_mode    (test_mode),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .rst_n        (rst_n),
    .main_ready   (rst_top_n),
    .main_ack     (main_ack),
    .main_rdata   (main_rdata),
    .main_req     (main_req),
    .hold_address (hold_address),
    .hold_write   (hold_write),
    .hold_wdata   (hold_wdata)
  );

endmodule
