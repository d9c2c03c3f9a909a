// Equalizer band partition

module feq_band_35b (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [1:0]  scan_in,
  output wire [1:0]  scan_out,
  input  wire        tone_valid,
  input  wire        tone_lead,
  input  wire [31:0] tone_data,
  input  wire [31:0] tone_upper,
  output wire        eq_valid,
  output wire        eq_first,
  output wire [31:0] eq_data,
  input  wire        acc_req,
  input  wire        acc_write,
  input  wire [2:0]  acc_addr,
  input  wire [31:0] acc_wdata,
  output wire        acc_ack,
  output wire [31:0] acc_rdata,
  input  wire        err_arm,
  input  wire        err_release,
  output wire        err_full,
  input  wire        err_req,
  input  wire [10:0] err_addr,
  output wire        err_rvalid,
  output wire [31:0] err_rdata
);

  wire             quiesce;
  wire             reset_n;
  wire             pipe_clk;
  wire             store_clk;
  wire             report_clk;

  wire [31:0]      tone;
  wire [31:0]      upper;
  wire             take;
  wire             accept;
  wire             busy;
  wire [2:0]       phase;
  wire [11:0]      slot;
  wire             missing;
  wire             stray;
  wire             lead_error;

  wire [127:0]     record;
  wire [31:0]      error;
  wire [127:0]     write_back;
  wire             loaded;

  wire             adapt;
  wire [3:0]       leak;
  wire             capturing;
  wire             error_done;
  wire             index_write;
  wire             command_write;
  wire [3:0]       data_write;
  wire [31:0]      write_data;
  wire [10:0]      index_tone;
  wire             index_store;
  wire             pending;
  wire [127:0]     data;
  wire             access_active;
  wire             report_active;

  // Sequence the reset
  feq_reset_sequencer u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .quiesce   (quiesce),
    .reset_n   (reset_n)
  );

  // Gate the pipeline, the stores and the report
  wire pipe_enable = accept | busy;
  wire store_enable = ~quiesce & (busy | pending | access_active);
  wire report_enable = ~quiesce & (busy | pending | access_active | report_active);

  feq_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (test_mode),
    .gclk        (pipe_clk)
  );

  feq_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (store_enable),
    .test_enable (test_mode),
    .gclk        (store_clk)
  );

  // Open the report gate with the store gate and for report reads, which clock only the error store and its read path
  feq_clock_gate u_report_gate (
    .clk         (clk),
    .enable      (report_enable),
    .test_enable (test_mode),
    .gclk        (report_clk)
  );

  // Follow the tone bus
  feq_schedule_35b u_schedule (
    .clk        (clk),
    .pipe_clk   (pipe_clk),
    .reset_n    (reset_n),
    .test_mode  (test_mode),
    .tone_valid (tone_valid),
    .tone_lead  (tone_lead),
    .tone_data  (tone_data),
    .tone_upper (tone_upper),
    .tone       (tone),
    .upper      (upper),
    .take       (take),
    .accept     (accept),
    .busy       (busy),
    .phase      (phase),
    .slot       (slot),
    .missing    (missing),
    .stray      (stray),
    .lead_error (lead_error)
  );

  // Equalize and adapt
  feq_datapath_35b u_datapath (
    .clk        (pipe_clk),
    .reset_n    (reset_n),
    .test_mode  (test_mode),
    .phase      (phase),
    .slot       (slot),
    .take       (take),
    .tone       (tone),
    .upper      (upper),
    .record     (record),
    .leak       (leak),
    .eq_valid   (eq_valid),
    .eq_first   (eq_first),
    .eq_data    (eq_data),
    .error      (error),
    .write_back (write_back),
    .loaded     (loaded)
  );

  // Serve the stores
  feq_store_35b u_store (
    .clk           (clk),
    .store_clk     (store_clk),
    .report_clk    (report_clk),
    .reset_n       (reset_n),
    .test_mode     (test_mode),
    .quiesce       (quiesce),
    .busy          (busy),
    .phase         (phase),
    .slot          (slot),
    .adapt         (adapt),
    .loaded        (loaded),
    .write_back    (write_back),
    .capturing     (capturing),
    .full          (err_full),
    .error         (error),
    .index_write   (index_write),
    .command_write (command_write),
    .data_write    (data_write),
    .write_data    (write_data),
    .err_req       (err_req),
    .err_addr      (err_addr),
    .err_rvalid    (err_rvalid),
    .err_rdata     (err_rdata),
    .record        (record),
    .index_tone    (index_tone),
    .index_store   (index_store),
    .pending       (pending),
    .data          (data),
    .error_done    (error_done),
    .report_active (report_active)
  );

  // Keep the registers
  feq_registers_35b u_registers (
    .clk           (clk),
    .store_clk     (store_clk),
    .reset_n       (reset_n),
    .test_mode     (test_mode),
    .acc_req       (acc_req),
    .acc_write     (acc_write),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .acc_ack       (acc_ack),
    .acc_rdata     (acc_rdata),
    .err_arm       (err_arm),
    .err_release   (err_release),
    .err_full      (err_full),
    .busy          (busy),
    .accept        (accept),
    .missing       (missing),
    .stray         (stray),
    .lead_error    (lead_error),
    .error_done    (error_done),
    .index_tone    (index_tone),
    .index_store   (index_store),
    .pending       (pending),
    .data          (data),
    .adapt         (adapt),
    .leak          (leak),
    .capturing     (capturing),
    .index_write   (index_write),
    .command_write (command_write),
    .data_write    (data_write),
    .write_data    (write_data),
    .access_active (access_active)
  );

  // Leave the scan chains to the scan step
  assign scan_out = 2'b00;

endmodule
