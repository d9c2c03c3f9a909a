// Tap and error stores with indirect access

module feq_store_35b (
  input  wire             clk,
  input  wire             store_clk,
  input  wire             report_clk,
  input  wire             reset_n,
  input  wire             test_mode,
  input  wire             quiesce,
  input  wire             busy,
  input  wire [2:0]       phase,
  input  wire [11:0]      slot,
  input  wire             adapt,
  input  wire             loaded,
  input  wire [127:0]     write_back,
  input  wire             capturing,
  input  wire             full,
  input  wire [31:0]      error,
  input  wire             index_write,
  input  wire             command_write,
  input  wire [3:0]       data_write,
  input  wire [31:0]      write_data,
  input  wire             err_req,
  input  wire [10:0]      err_addr,
  output reg              err_rvalid,
  output reg  [31:0]      err_rdata,
  output wire [127:0]     record,
  output reg  [10:0]      index_tone,
  output reg              index_store,
  output reg              pending,
  output reg  [127:0]     data,
  output wire             error_done,
  output wire             report_active
);

  // Phases that decide the store cycles, one cycle ahead of the macros
  localparam [2:0] READ_PHASE = 3'd6;
  localparam [2:0] LAST_WRITE_PHASE = 3'd5;
  localparam [2:0] LAST_READ_PHASE = 3'd4;
  localparam [2:0] ERROR_PHASE = 3'd3;
  localparam [1:0] READ = 2'd1;
  localparam [1:0] FILL = 2'd3;

  reg         report_request;
  reg  [10:0] report_address;
  reg         report_second;

  reg  [1:0]  opcode;
  reg         issued;
  reg  [10:0] command_address;
  reg         read_first;
  reg         read_second;
  reg         read_third;

  reg         tap_enable;
  reg         tap_write;
  reg         tap_command;
  reg  [10:0] tap_address;
  reg  [127:0] tap_data;
  reg         tap_read_first;
  reg         tap_read_second;
  reg  [127:0] tap_capture;

  reg         error_enable;
  reg         error_write;
  reg         error_command;
  reg  [10:0] error_address;
  reg  [31:0] error_data;
  reg         error_half;

  wire [127:0] tap_read;
  wire [63:0]  error_read;

  // Take report reads on the free clock
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      report_request <= 1'b0;
    else
      report_request <= err_req;
  end

  // Load the report address only with a request at the pins, while the request flag follows every edge
  wire address_clk;

  feq_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (err_req),
    .test_enable (test_mode),
    .gclk        (address_clk)
  );

  always @(posedge address_clk) begin
    report_address <= err_addr;
  end

  // Schedule the pipeline's own tap-store cycles, leaving the cycle after every read disabled
  wire pipe_read = busy & (phase == READ_PHASE) & (slot <= 12'd2047);
  wire pipe_write = busy & (phase == 0) & (slot >= 12'd5) & adapt & loaded;
  wire command_writes = (opcode != READ);
  wire [2:0] last_phase = command_writes ? LAST_WRITE_PHASE : LAST_READ_PHASE;
  wire tap_free = ~busy | ((phase != 0) & (phase <= last_phase));

  // Hold a command off its record from the pipeline read to the write-back, so the write-back never undoes it
  wire [11:0] distance = slot - {1'b0, command_address} - 12'd1;
  wire in_flight = busy & (distance < 12'd4);

  // Write E(k) in period k+3 of a captured symbol
  wire error_slot = busy & capturing & (phase == ERROR_PHASE) & (slot >= 12'd4) & (slot <= 12'd2051);
  wire error_hold = report_request & error_enable;

  assign error_done = error_slot & (slot == 12'd2051);

  // Issue a command cycle
  wire ready = pending & ~issued;
  wire tap_go = ready & ~index_store & tap_free & ~in_flight;
  // Hold error-store commands while the band holds a report, so the stream carries the captured words
  wire error_go = ready & index_store & ~full & ~error_slot & ~error_hold;
  wire command_go = tap_go | error_go;

  // Drive the tap stores
  always @(posedge store_clk or negedge reset_n) begin
    if (!reset_n) begin
      tap_enable <= 1'b0;
      tap_write <= 1'b0;
      tap_command <= 1'b0;
    end else begin
      tap_enable <= pipe_read | pipe_write | tap_go;
      tap_write <= pipe_write | (tap_go & command_writes);
      tap_command <= tap_go;
    end
  end

  // Clock the tap stores' address and data only ahead of a store cycle
  wire tap_clk;

  feq_clock_gate u_tap_gate (
    .clk         (store_clk),
    .enable      (pipe_read | pipe_write | tap_go),
    .test_enable (test_mode),
    .gclk        (tap_clk)
  );

  always @(posedge tap_clk) begin
    tap_address <= pipe_read ? slot[10:0] : (pipe_write ? slot[10:0] - 11'd5 : command_address);
    tap_data <= pipe_write ? write_back : data;
  end

  // Drive the error store, holding a cycle that a report read displaced
  always @(posedge report_clk or negedge reset_n) begin
    if (!reset_n) begin
      error_enable <= 1'b0;
      error_write <= 1'b0;
      error_command <= 1'b0;
    end else if (!error_hold) begin
      error_enable <= error_slot | error_go;
      error_write <= error_slot | (error_go & command_writes);
      error_command <= error_go;
    end
  end

  // Clock the error store's address and data only ahead of a store cycle that no report read displaces
  wire error_clk;

  feq_clock_gate u_error_gate (
    .clk         (report_clk),
    .enable      (~error_hold & (error_slot | error_go)),
    .test_enable (test_mode),
    .gclk        (error_clk)
  );

  always @(posedge error_clk) begin
    if (!error_hold) begin
      error_address <= error_slot ? slot[10:0] - 11'd4 : command_address;
      error_data <= error_slot ? error : data[31:0];
    end
  end

  // Block every enable while the reset approaches
  wire tap_select = tap_enable & ~quiesce;
  wire tap_reading = tap_select & ~tap_write;
  wire error_select = (error_enable | report_request) & ~quiesce;
  wire error_writing = error_write & ~report_request;
  wire [10:0] error_tone = report_request ? report_address : error_address;

  feq_sram_2048x64 u_tap_store0 (
    .clk        (store_clk),
    .enable     (tap_select),
    .write      (tap_write),
    .address    (tap_address),
    .write_data (tap_data[63:0]),
    .read_data  (tap_read[63:0])
  );

  feq_sram_2048x64 u_tap_store1 (
    .clk        (store_clk),
    .enable     (tap_select),
    .write      (tap_write),
    .address    (tap_address),
    .write_data (tap_data[127:64]),
    .read_data  (tap_read[127:64])
  );

  // Send report reads straight to the macro to return them in three cycles
  feq_sram_1024x64_mask u_error_store (
    .clk        (report_clk),
    .enable     (error_select),
    .write      (error_writing),
    .upper      (error_tone[0]),
    .address    (error_tone[10:1]),
    .write_data (error_data),
    .read_data  (error_read)
  );

  // Count the edges after a tap-store read
  always @(posedge store_clk or negedge reset_n) begin
    if (!reset_n) begin
      tap_read_first <= 1'b0;
      tap_read_second <= 1'b0;
    end else begin
      tap_read_first <= tap_reading;
      tap_read_second <= tap_read_first;
    end
  end

  // Capture tap-store data on the second edge after the read, the end of its two-cycle path
  wire tap_capture_load = tap_read_second;
  wire capture_clk;

  feq_clock_gate u_capture_gate (
    .clk         (store_clk),
    .enable      (tap_capture_load),
    .test_enable (test_mode),
    .gclk        (capture_clk)
  );

  always @(posedge capture_clk) begin
    if (tap_capture_load)
      tap_capture <= tap_read;
  end

  assign record = tap_capture;

  // Capture the error word's half in the cycle after the read
  always @(posedge report_clk) begin
    if (error_select & ~error_writing)
      error_half <= error_tone[0];
    err_rdata <= error_half ? error_read[63:32] : error_read[31:0];
  end

  // Return report reads three cycles after the request
  always @(posedge report_clk or negedge reset_n) begin
    if (!reset_n) begin
      report_second <= 1'b0;
      err_rvalid <= 1'b0;
    end else begin
      report_second <= report_request;
      err_rvalid <= report_second;
    end
  end

  assign report_active = report_request | report_second | err_rvalid;

  // Track command completion, a tap-store read taking one cycle more than an error-store read
  wire tap_done = tap_enable & tap_command;
  wire error_cycle_done = error_enable & error_command & ~report_request;
  wire cycle_done = tap_done | error_cycle_done;
  wire read_done = index_store ? read_second : read_third;
  wire start = command_write & ~pending & (write_data[1:0] != 2'd0);

  always @(posedge store_clk or negedge reset_n) begin
    if (!reset_n) begin
      pending <= 1'b0;
      opcode <= 2'd0;
      issued <= 1'b0;
      command_address <= 11'd0;
      read_first <= 1'b0;
      read_second <= 1'b0;
      read_third <= 1'b0;
    end else begin
      read_first <= cycle_done & ~command_writes;
      read_second <= read_first;
      read_third <= read_second & ~index_store;
      if (start) begin
        pending <= 1'b1;
        opcode <= write_data[1:0];
        issued <= 1'b0;
        command_address <= (write_data[1:0] == FILL) ? 11'd0 : index_tone;
      end else begin
        if (command_go & ((opcode != FILL) | (command_address == 11'd2047)))
          issued <= 1'b1;
        if (command_go & (opcode == FILL))
          command_address <= command_address + 11'd1;
        if (command_writes ? (issued & cycle_done) : read_done)
          pending <= 1'b0;
      end
    end
  end

  // Keep INDEX and DATA, loading DATA on a completed READ
  wire data_clk;

  feq_clock_gate u_data_gate (
    .clk         (store_clk),
    .enable      (read_done | (~pending & (index_write | (data_write != 4'd0)))),
    .test_enable (test_mode),
    .gclk        (data_clk)
  );

  always @(posedge data_clk or negedge reset_n) begin
    if (!reset_n) begin
      index_tone <= 11'd0;
      index_store <= 1'b0;
      data <= 128'd0;
    end else if (read_done) begin
      data <= index_store ? {96'd0, err_rdata} : record;
    end else if (!pending) begin
      if (index_write) begin
        index_tone <= write_data[10:0];
        index_store <= write_data[16];
      end
      if (data_write[0])
        data[31:0] <= write_data;
      if (data_write[1])
        data[63:32] <= write_data;
      if (data_write[2])
        data[95:64] <= write_data;
      if (data_write[3])
        data[127:96] <= write_data;
    end
  end

`ifndef SYNTHESIS
  // Check the two-cycle tap-store read that the multicycle constraint relies on. The checks compare by case equality, so that the unknown state ahead of the reset passes.
  reg       check_read_first;
  reg       check_read_second;
  reg [1:0] check_ready;

  initial check_ready = 2'b00;

  always @(posedge store_clk or negedge reset_n) begin
    if (!reset_n) begin
      check_read_first <= 1'b0;
      check_read_second <= 1'b0;
      check_ready <= 2'b00;
    end else begin
      check_read_first <= tap_reading;
      check_read_second <= check_read_first;
      check_ready <= {check_ready[0], 1'b1};
      assert (!check_ready[1] || !((check_read_first === 1'b1) && (tap_select === 1'b1)))
        else $fatal(1, "tap store enabled in the cycle after a read");
      assert (!check_ready[1] || (tap_capture_load === check_read_second))
        else $fatal(1, "tap capture flops loaded on an edge other than the second after a read");
    end
  end
`endif

endmodule
