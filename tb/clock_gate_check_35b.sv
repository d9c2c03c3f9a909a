// Clock gate checks around the 35b testbench

// Edges of every clock gate cell, counted by its probe
package clock_gate_edges_35b;

  string paths [$];
  int edges [$];

  function automatic int enrol(string path);
    paths.push_back(path);
    edges.push_back(0);
    return paths.size() - 1;
  endfunction

  function automatic void count(int index);
    edges[index] = edges[index] + 1;
  endfunction

  // Pins of each band, as they stood before the last rising edge of clk
  bit tone_valid_before [0:3];
  bit acc_req_before [0:3];
  bit err_req_before [0:3];
  int band_probes = 0;

  // Flag registers, compared with their pin at every edge of their clock
  int flag_probes = 0;
  int flag_edges = 0;
  int flag_errors = 0;

  function automatic int band_of(string path);
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_band" && path[i + 6] >= 8'h30 && path[i + 6] <= 8'h33) begin
        return int'(path[i + 6]) - 48;
      end
    end
    return -1;
  endfunction

endpackage

// Bound to the gate cell, so that it finds the cells of a netlist as well
module clock_gate_probe_35b (
  input wire CLK,
  input wire GCLK
);

  int index = -1;

  initial begin
    index = clock_gate_edges_35b::enrol($sformatf("%m"));
  end

  always @(posedge GCLK) begin
    if (index >= 0) begin
      clock_gate_edges_35b::count(index);
    end
  end

endmodule

// Bound to the partition, to sample the pins that enable its data gates
module clock_gate_band_pins_35b (
  input wire clk,
  input wire tone_valid,
  input wire acc_req,
  input wire err_req
);

  int band = -1;

  initial begin
    band = clock_gate_edges_35b::band_of($sformatf("%m"));
    clock_gate_edges_35b::band_probes++;
  end

  always @(posedge clk) begin
    if (band >= 0) begin
      clock_gate_edges_35b::tone_valid_before[band] = tone_valid === 1'b1;
      clock_gate_edges_35b::acc_req_before[band] = acc_req === 1'b1;
      clock_gate_edges_35b::err_req_before[band] = err_req === 1'b1;
    end
  end

endmodule

// Bound beside a flag register that must load its pin at every edge of its clock
module clock_gate_flag_probe_35b (
  input wire clk,
  input wire reset_n,
  input wire pin,
  input wire flag
);

  logic expected = 1'bx;
  bit armed = 1'b0;
  int errors = 0;

  initial begin
    clock_gate_edges_35b::flag_probes++;
  end

  always @(posedge clk) begin
    expected = pin;
    armed = reset_n === 1'b1;
  end

  // Compare in the low phase, after the edge has loaded the flag
  always @(negedge clk) begin
    if (armed && reset_n === 1'b1 && !$isunknown(expected)) begin
      clock_gate_edges_35b::flag_edges++;
      if (flag !== expected) begin
        clock_gate_edges_35b::flag_errors++;
        errors++;
        if (errors <= 3) begin
          $display("ERROR %0.1f ns: flag probe %m: the flag held %b after an edge of its clock, where its pin gave %b",
                   $realtime / 1ns, flag, expected);
        end
      end
    end
    armed = 1'b0;
  end

endmodule

// The bench stands inside unchanged; the rules read its pins and those of each band
module clock_gate_check_35b;

  // Tone bus timing
  localparam int TONE_INTERVAL = 8;
  localparam int TONES = 2048;
  localparam int BANDS = 4;
  localparam int REPORT_WORDS = BANDS * TONES;

  // Edges counted from the cycle in which a leading beat is on the pins. The partition's input register
  // holds it three edges later, so period p begins in cycle lead + 3 + 8 (p + 1); a symbol runs until
  // the end of period 2051, and the next leading beat may come 2,053 T after the last. Record 0 is read
  // in the last phase of period -1, so the store gate opens one edge before period 0.
  localparam int SYMBOL_CYCLES = (TONES + 5) * TONE_INTERVAL;
  localparam int PIPELINE_FIRST_EDGE = 4;
  localparam int PIPELINE_LAST_EDGE = 3 + SYMBOL_CYCLES;
  localparam int STORE_FIRST_EDGE = 3 + TONE_INTERVAL;
  localparam int STORE_LAST_EDGE = 3 + (TONES + 4) * TONE_INTERVAL + 2;
  localparam int FULL_EDGE = 3 + (TONES + 2) * TONE_INTERVAL;

  // Phases of the register gates. Edge lead + PIPELINE_FIRST_EDGE + 8 s + p ends the cycle of phase p in slot s,
  // slot 0 being the accepted lead and slot s the period that takes data beat s. A gate passes exactly the edges
  // that end a cycle of its phase. The stores' gates are modelled one cycle ahead of the macros: a pipeline read
  // in phase 6 is captured two edges after the macro's, in phase 1 of the next slot, and a write-back goes out in
  // phase 0 five slots after the read. A captured symbol writes error k in phase 3 of slot k + 4.
  localparam int LAST_SLOT = TONES + 4;
  localparam int RECORD_PHASE = 2;
  localparam int MINUS_PHASE = 5;
  localparam int ZERO_PHASE = 6;
  localparam int PERIOD_PHASE = 0;
  localparam int NEIGHBOUR_SLOT = 1;
  localparam int FIRST_PHASE = 4;
  localparam int SECOND_PHASE = 3;
  localparam int LAST_PHASE = 2;
  localparam int OUT_PHASE = 3;
  // The lane's products of phases 5 and 7 would arrive in phases 7 and 1, where nothing takes them, so its partial
  // products are not clocked after phases 5 and 7 and its products not after phases 6 and 0
  localparam int UNUSED_OPERAND_PHASE_A = 5;
  localparam int UNUSED_OPERAND_PHASE_B = 7;
  localparam int UNUSED_PRODUCT_PHASE_A = 6;
  localparam int UNUSED_PRODUCT_PHASE_B = 0;
  localparam int OUT_FIRST_SLOT = 3;
  localparam int OUT_LAST_SLOT = TONES + 2;
  localparam int TAP_READ_PHASE = 6;
  localparam int TAP_WRITE_PHASE = 0;
  localparam int TAP_WRITE_FIRST_SLOT = 5;
  localparam int CAPTURE_PHASE = 1;
  localparam int ERROR_PHASE = 3;
  localparam int ERROR_FIRST_SLOT = 4;
  localparam int ERROR_LAST_SLOT = TONES + 3;

  // Bounds of a main reset. The partitions take rst_n at once and their sequencer's two synchronizer stages raise
  // quiesce after the second edge, so the store and report gates refuse the third edge of the reset. The partition's
  // own reset follows two edges later and closes the pipeline gate at the fifth; the top keeps the sixth.
  localparam int QUIESCE_CYCLES = 3;
  localparam int RESET_CYCLES = 6;

  // Margins
  localparam int SETTLE_CYCLES = 24;
  localparam int ACCESS_CYCLES = 8;
  localparam int AHB_RESET_CYCLES = 40;
  localparam int FIFO_WORDS = 16;
  localparam int STEP_SETTLE_CYCLES = 64;
  localparam int NEVER = -1_000_000;

  // Gate families
  localparam int GATE_PIPELINE = 0;
  localparam int GATE_STORE = 1;
  localparam int GATE_REPORT = 2;
  localparam int GATE_WEST = 3;
  localparam int GATE_EAST = 4;
  localparam int GATE_OUTPUT = 5;
  localparam int GATE_RECORD = 6;
  localparam int GATE_MINUS = 7;
  localparam int GATE_ZERO = 8;
  localparam int GATE_PERIOD = 9;
  localparam int GATE_NEIGHBOUR = 10;
  localparam int GATE_FIRST = 11;
  localparam int GATE_SECOND = 12;
  localparam int GATE_LAST = 13;
  localparam int GATE_OUT = 14;
  localparam int GATE_BEAT = 15;
  localparam int GATE_REQUEST = 16;
  localparam int GATE_ADDRESS = 17;
  localparam int GATE_ANSWER = 18;
  localparam int GATE_TAP = 19;
  localparam int GATE_ERROR = 20;
  localparam int GATE_CAPTURE = 21;
  localparam int GATE_DATA = 22;
  localparam int GATE_PARTIAL = 23;
  localparam int GATE_PRODUCT = 24;
  localparam int GATE_INPUT = 25;
  localparam int GATE_WRITE_DATA = 26;
  localparam int GATE_RESPONSE = 27;
  localparam int GATE_ACCESS = 28;
  localparam int GATE_HUB_READ = 29;
  localparam int GATE_REPORT_READ = 30;
  localparam int GATE_RETURN = 31;
  localparam int GATE_WORD = 32;
  localparam int GATE_OTHER = 33;
  localparam int FIRST_TOP_31 = GATE_INPUT;

  // Where a family stands: in each band, in each station of the top, or once in the top
  localparam int SCOPE_BAND = 0;
  localparam int SCOPE_STATION = 1;
  localparam int SCOPE_TOP = 2;
  localparam int MAX_UNITS = 8;

  // Flag registers of a band: beat valid and lead, request, arm, release and report request, eq valid and first
  localparam int BAND_FLAGS = 8;

  // Flag registers of the top: the distributor's input valid and lead
  localparam int TOP_FLAGS = 2;

  // A band holds 22 gates and the top 24 (four west and four east stations, the output, the input, two of the AHB
  // slave, two of the hub, and the report's read and return gates and its eight FIFO words), 112 in all
  localparam int MAX_GATES = 128;

  kowmung_feq_35b_tb tb ();

  bind sg13g2_slgcp_1 clock_gate_probe_35b u_edge_probe (
    .CLK  (CLK),
    .GCLK (GCLK)
  );

  bind feq_band_35b clock_gate_band_pins_35b u_pin_probe (
    .clk        (clk),
    .tone_valid (tone_valid),
    .acc_req    (acc_req),
    .err_req    (err_req)
  );

  // Flags that stay on their free clock
  bind feq_schedule_35b clock_gate_flag_probe_35b u_beat_valid_flag (
    .clk (clk), .reset_n (reset_n), .pin (tone_valid), .flag (beat_valid)
  );
  bind feq_schedule_35b clock_gate_flag_probe_35b u_beat_lead_flag (
    .clk (clk), .reset_n (reset_n), .pin (tone_lead), .flag (beat_lead)
  );
  bind feq_registers_35b clock_gate_flag_probe_35b u_request_flag (
    .clk (clk), .reset_n (reset_n), .pin (acc_req), .flag (request)
  );
  bind feq_registers_35b clock_gate_flag_probe_35b u_arm_flag (
    .clk (clk), .reset_n (reset_n), .pin (err_arm), .flag (arm)
  );
  bind feq_registers_35b clock_gate_flag_probe_35b u_release_report_flag (
    .clk (clk), .reset_n (reset_n), .pin (err_release), .flag (release_report)
  );
  bind feq_store_35b clock_gate_flag_probe_35b u_report_request_flag (
    .clk (clk), .reset_n (reset_n), .pin (err_req), .flag (report_request)
  );
  bind feq_equalizer_sum_35b clock_gate_flag_probe_35b u_eq_valid_flag (
    .clk (clk), .reset_n (reset_n), .pin (out_load), .flag (eq_valid)
  );
  bind feq_equalizer_sum_35b clock_gate_flag_probe_35b u_eq_first_flag (
    .clk (clk), .reset_n (reset_n), .pin (out_first), .flag (eq_first)
  );
  bind kfq_distributor_35b clock_gate_flag_probe_35b u_input_valid_flag (
    .clk (clk), .reset_n (rst_n), .pin (tone_valid), .flag (input_valid)
  );
  bind kfq_distributor_35b clock_gate_flag_probe_35b u_input_lead_flag (
    .clk (clk), .reset_n (rst_n), .pin (tone_lead), .flag (input_lead)
  );

  // Families
  string kind_label [0:GATE_OTHER];
  string kind_module [0:GATE_OTHER];
  string kind_cell [0:GATE_OTHER];
  int kind_scope [0:GATE_OTHER];
  int kind_units [0:GATE_OTHER];
  int kind_parent [0:GATE_OTHER];
  int kind_reset [0:GATE_OTHER];

  // Gates
  int gate_count = 0;
  int gate_kind [0:MAX_GATES-1];
  int gate_band [0:MAX_GATES-1];
  int gate_parent [0:MAX_GATES-1];
  string gate_name [0:MAX_GATES-1];
  int gate_edges_seen [0:MAX_GATES-1];
  bit gate_clocked_before [0:MAX_GATES-1];
  int gate_tally [0:MAX_GATES-1];
  int gate_total [0:MAX_GATES-1];
  int gate_errors [0:MAX_GATES-1];
  int store_gate_of [0:BANDS-1];
  int report_gate_of [0:BANDS-1];
  int report_misses [0:BANDS-1];
  bit checking = 1'b0;
  int edges_checked = 0;
  int errors = 0;

  // Pins, in rising edges of clk
  int cycle = 0;
  bit sampled_valid [0:3];
  int lead_cycles [$];
  int last_lead = NEVER;
  int reset_fell_at = NEVER;
  int reset_rose_at = NEVER;
  int test_mode_changed_at = 0;
  logic test_mode_before = 1'b0;
  int ahb_reset_seen_at = NEVER;

  // AHB transfers and band commands
  bit phase_open = 1'b0;
  int phase_band = -1;
  bit phase_write = 1'b0;
  logic [11:0] phase_address = '0;
  bit band_access_open [0:BANDS-1];
  int band_access_ended_at [0:BANDS-1];
  bit command_pending [0:BANDS-1];
  int transfer_ended_at = NEVER;
  int hclk_edges = 0;
  int hclk_edges_seen = 0;

  // Report
  bit report_pending = 1'b0;
  int capture_lead = NEVER;
  int words = 0;
  int last_word_at = NEVER;
  int report_allowed_until [0:BANDS-1];

  // Steps that REPORTSTEP and the report in progress may hold, one bit each
  logic [3:0] register_steps = 4'b0001;
  logic [3:0] report_steps = 4'b0001;

  // Idle window of the workload
  bit tally_wanted = 1'b0;
  bit tally_done = 1'b0;
  int tally_from = NEVER;
  int tally_to = NEVER;
  int window_words [0:BANDS-1];

  initial begin
    string test_name;
    for (int i = 0; i < 4; i++) begin
      sampled_valid[i] = 1'b0;
    end
    for (int band = 0; band < BANDS; band++) begin
      band_access_open[band] = 1'b0;
      band_access_ended_at[band] = NEVER;
      command_pending[band] = 1'b0;
      report_allowed_until[band] = NEVER;
      window_words[band] = 0;
      store_gate_of[band] = 0;
      report_gate_of[band] = 0;
      report_misses[band] = 0;
    end
    if ($value$plusargs("test=%s", test_name) && test_name == "workload") begin
      tally_wanted = 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Messages

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.1f ns cycle %0d: %s", $realtime / 1ns, cycle, message);
  endfunction

  function automatic void note(string message);
    $display("%11.1f ns  %s", $realtime / 1ns, message);
  endfunction

  // ------------------------------------------------------------------
  // Gate names

  function automatic int text_position(string text, string pattern);
    for (int i = 0; i + pattern.len() <= text.len(); i++) begin
      if (text.substr(i, i + pattern.len() - 1) == pattern) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Read the index after a name, as in u_band2, gen_station[1] or a netlist's gen_station_1_
  function automatic int index_after(string text, string pattern);
    int position;
    position = text_position(text, pattern);
    if (position < 0) begin
      return -1;
    end
    for (int i = position + pattern.len(); i < text.len(); i++) begin
      if (text[i] >= 8'h30 && text[i] <= 8'h39) begin
        return int'(text[i]) - 48;
      end
      if (text[i] != 8'h5B && text[i] != 8'h5F && text[i] != 8'h5C) begin
        return -1;
      end
    end
    return -1;
  endfunction

  function automatic void define_kind(int kind, string label, int scope, int units, string module_name, string pattern,
                                      int parent, int reset_cycles);
    kind_label[kind] = label;
    kind_scope[kind] = scope;
    kind_units[kind] = units;
    kind_module[kind] = module_name;
    kind_cell[kind] = pattern;
    kind_parent[kind] = parent;
    kind_reset[kind] = reset_cycles;
  endfunction

  // Name each family by the instance names in its path, its parent gate and its bound in a main reset
  function automatic void define_kinds();
    define_kind(GATE_PIPELINE, "pipeline", SCOPE_BAND, BANDS, "", "pipe_gate", -1, RESET_CYCLES);
    define_kind(GATE_STORE, "store", SCOPE_BAND, BANDS, "", "store_gate", -1, QUIESCE_CYCLES);
    define_kind(GATE_REPORT, "report", SCOPE_BAND, BANDS, "", "report_gate", -1, QUIESCE_CYCLES);
    define_kind(GATE_WEST, "west station", SCOPE_STATION, BANDS, "u_distributor", "gen_station", -1, RESET_CYCLES);
    define_kind(GATE_EAST, "east station", SCOPE_STATION, BANDS, "u_merge", "gen_station", -1, RESET_CYCLES);
    define_kind(GATE_OUTPUT, "output", SCOPE_TOP, 1, "u_merge", "output_gate", -1, RESET_CYCLES);
    define_kind(GATE_RECORD, "record", SCOPE_BAND, BANDS, "", "u_record_gate", GATE_PIPELINE, RESET_CYCLES);
    define_kind(GATE_MINUS, "minus", SCOPE_BAND, BANDS, "", "u_minus_gate", GATE_PIPELINE, RESET_CYCLES);
    define_kind(GATE_ZERO, "zero", SCOPE_BAND, BANDS, "", "u_zero_gate", GATE_PIPELINE, RESET_CYCLES);
    define_kind(GATE_PERIOD, "period", SCOPE_BAND, BANDS, "", "u_period_gate", GATE_PIPELINE, RESET_CYCLES);
    define_kind(GATE_NEIGHBOUR, "neighbour", SCOPE_BAND, BANDS, "", "u_neighbour_gate", GATE_PIPELINE, RESET_CYCLES);
    define_kind(GATE_FIRST, "first sum", SCOPE_BAND, BANDS, "", "u_first_gate", GATE_PIPELINE, RESET_CYCLES);
    define_kind(GATE_SECOND, "second sum", SCOPE_BAND, BANDS, "", "u_second_gate", GATE_PIPELINE, RESET_CYCLES);
    define_kind(GATE_LAST, "last sum", SCOPE_BAND, BANDS, "", "u_last_gate", GATE_PIPELINE, RESET_CYCLES);
    define_kind(GATE_OUT, "equalized output", SCOPE_BAND, BANDS, "", "u_out_gate", GATE_PIPELINE, RESET_CYCLES);
    define_kind(GATE_PARTIAL, "lane partial", SCOPE_BAND, BANDS, "", "u_partial_gate", GATE_PIPELINE, RESET_CYCLES);
    define_kind(GATE_PRODUCT, "lane product", SCOPE_BAND, BANDS, "", "u_product_gate", GATE_PIPELINE, RESET_CYCLES);
    define_kind(GATE_BEAT, "beat", SCOPE_BAND, BANDS, "", "u_beat_gate", -1, RESET_CYCLES);
    define_kind(GATE_REQUEST, "request", SCOPE_BAND, BANDS, "", "u_request_gate", -1, RESET_CYCLES);
    define_kind(GATE_ADDRESS, "report address", SCOPE_BAND, BANDS, "", "u_address_gate", -1, RESET_CYCLES);
    define_kind(GATE_ANSWER, "answer", SCOPE_BAND, BANDS, "", "u_answer_gate", GATE_STORE, QUIESCE_CYCLES);
    define_kind(GATE_TAP, "tap", SCOPE_BAND, BANDS, "", "u_tap_gate", GATE_STORE, QUIESCE_CYCLES);
    define_kind(GATE_ERROR, "error", SCOPE_BAND, BANDS, "", "u_error_gate", GATE_REPORT, QUIESCE_CYCLES);
    define_kind(GATE_CAPTURE, "capture", SCOPE_BAND, BANDS, "", "u_capture_gate", GATE_STORE, QUIESCE_CYCLES);
    define_kind(GATE_DATA, "data", SCOPE_BAND, BANDS, "", "u_data_gate", GATE_STORE, QUIESCE_CYCLES);
    define_kind(GATE_INPUT, "input", SCOPE_TOP, 1, "u_distributor", "u_input_gate", -1, RESET_CYCLES);
    define_kind(GATE_WRITE_DATA, "AHB write data", SCOPE_TOP, 1, "u_ahb_slave", "u_wdata_gate", -1, AHB_RESET_CYCLES);
    define_kind(GATE_RESPONSE, "AHB response", SCOPE_TOP, 1, "u_ahb_slave", "u_response_gate", -1, AHB_RESET_CYCLES);
    define_kind(GATE_ACCESS, "hub access", SCOPE_TOP, 1, "u_hub", "u_access_gate", -1, RESET_CYCLES);
    define_kind(GATE_HUB_READ, "hub read", SCOPE_TOP, 1, "u_hub", "u_read_gate", -1, RESET_CYCLES);
    define_kind(GATE_REPORT_READ, "report read", SCOPE_TOP, 1, "u_report.", "u_read_gate", -1, RESET_CYCLES);
    define_kind(GATE_RETURN, "report return", SCOPE_TOP, 1, "u_report.", "u_return_gate", -1, RESET_CYCLES);
    define_kind(GATE_WORD, "report word", SCOPE_STATION, 8, "u_report.", "gen_word", -1, RESET_CYCLES);
    define_kind(GATE_OTHER, "other", SCOPE_TOP, 0, "", "", -1, RESET_CYCLES);
  endfunction

  function automatic int kind_of(string path, output int unit);
    int band;
    band = clock_gate_edges_35b::band_of(path);
    unit = 0;
    for (int kind = 0; kind < GATE_OTHER; kind++) begin
      if ((kind_scope[kind] == SCOPE_BAND) != (band >= 0) || text_position(path, kind_cell[kind]) < 0 ||
          (kind_module[kind] != "" && text_position(path, kind_module[kind]) < 0)) begin
        continue;
      end
      case (kind_scope[kind])
        SCOPE_BAND: unit = band;
        SCOPE_STATION: unit = index_after(path, kind_cell[kind]);
        default: unit = 0;
      endcase
      return kind;
    end
    return GATE_OTHER;
  endfunction

  function automatic bit classify_gates();
    string path;
    int found [0:GATE_OTHER][0:MAX_UNITS-1];
    int top_found;
    int top_expected;
    int position;
    int unit;
    bit complete;

    define_kinds();
    for (int kind = 0; kind <= GATE_OTHER; kind++) begin
      for (int index = 0; index < MAX_UNITS; index++) begin
        found[kind][index] = 0;
      end
    end
    gate_count = clock_gate_edges_35b::paths.size();
    if (gate_count > MAX_GATES) begin
      fail($sformatf("%0d clock gates, more than the check follows", gate_count));
      return 1'b0;
    end

    // Name each gate by its place
    complete = 1'b1;
    for (int i = 0; i < gate_count; i++) begin
      path = clock_gate_edges_35b::paths[i];
      position = text_position(path, "dut.");
      gate_name[i] = (position >= 0) ? path.substr(position + 4, path.len() - 1) : path;
      position = text_position(gate_name[i], ".u_edge_probe");
      if (position > 0) begin
        gate_name[i] = gate_name[i].substr(0, position - 1);
      end
      gate_kind[i] = kind_of(path, unit);
      if (gate_kind[i] == GATE_OTHER || unit < 0 || unit >= kind_units[gate_kind[i]]) begin
        fail($sformatf("clock gate %s is of no family that the check knows", gate_name[i]));
        complete = 1'b0;
        gate_kind[i] = GATE_OTHER;
        unit = 0;
      end
      gate_band[i] = unit;
      found[gate_kind[i]][unit]++;
      if (gate_kind[i] == GATE_STORE) begin
        store_gate_of[unit] = i;
      end else if (gate_kind[i] == GATE_REPORT) begin
        report_gate_of[unit] = i;
      end
    end

    // Require each gate of the partition and of the 3.0.1 top once, and the top's 3.1 gates all or none
    top_found = 0;
    top_expected = 0;
    for (int kind = 0; kind < GATE_OTHER; kind++) begin
      for (int index = 0; index < kind_units[kind]; index++) begin
        if (kind >= FIRST_TOP_31) begin
          top_expected++;
          top_found += (found[kind][index] == 1) ? 1 : 0;
        end
        if (found[kind][index] > 1 || (found[kind][index] == 0 && kind < FIRST_TOP_31)) begin
          fail($sformatf("found %0d %s gates for unit %0d, expected one", found[kind][index], kind_label[kind], index));
          complete = 1'b0;
        end
      end
    end
    if (top_found != 0 && top_found != top_expected) begin
      fail($sformatf("found %0d of the top's %0d register gates", top_found, top_expected));
      complete = 1'b0;
    end

    // Find each gate's parent in its band
    for (int i = 0; i < gate_count; i++) begin
      gate_parent[i] = -1;
      if (kind_parent[gate_kind[i]] >= 0) begin
        for (int j = 0; j < gate_count; j++) begin
          if (gate_kind[j] == kind_parent[gate_kind[i]] && gate_band[j] == gate_band[i]) begin
            gate_parent[i] = j;
          end
        end
      end
    end

    // Require the probes of the band pins and of the flags
    if (clock_gate_edges_35b::band_probes != BANDS) begin
      fail($sformatf("%0d bands probed at their pins, expected %0d", clock_gate_edges_35b::band_probes, BANDS));
      complete = 1'b0;
    end
    if (clock_gate_edges_35b::flag_probes != BANDS * BAND_FLAGS + TOP_FLAGS) begin
      fail($sformatf("%0d flag registers probed, expected %0d", clock_gate_edges_35b::flag_probes,
                     BANDS * BAND_FLAGS + TOP_FLAGS));
      complete = 1'b0;
    end
    return complete;
  endfunction

  // ------------------------------------------------------------------
  // Pins of the main clock

  function automatic bit main_running();
    return tb.rst_n === 1'b1 && (tb.test_mode === 1'b1 || cycle - reset_rose_at >= 8);
  endfunction

  always @(posedge tb.clk) begin
    cycle++;

    // Take the beat driven in the cycle before, and accept a leading beat after the last symbol
    sampled_valid[cycle & 3] = tb.tone_valid === 1'b1;
    if (tb.tone_valid === 1'b1 && tb.tone_lead === 1'b1 && main_running() && cycle - 1 - last_lead >= SYMBOL_CYCLES) begin
      last_lead = cycle - 1;
      lead_cycles.push_back(last_lead);
      if (report_pending && capture_lead == NEVER) begin
        capture_lead = last_lead;
        if (tally_wanted && !tally_done) begin
          tally_from = capture_lead + PIPELINE_LAST_EDGE + 1;
        end
      end else if (tally_from != NEVER && tally_to == NEVER && last_lead > tally_from) begin
        tally_to = last_lead - 1;
      end
    end

    // Count the words of the report, and those of each band that the idle window takes
    if (tb.err_valid === 1'b1 && tb.err_ready === 1'b1 && report_pending) begin
      if (tally_from != NEVER && cycle >= tally_from && tally_to == NEVER && words / TONES < BANDS) begin
        window_words[words / TONES]++;
      end
      words++;
      if (tb.err_last === 1'b1 || words == REPORT_WORDS) begin
        report_pending = 1'b0;
        last_word_at = cycle;
      end
    end
  end

  // Follow a write of REPORTSTEP. The design takes it only once the bands are released after the last word, which
  // the pins do not show, so a write that ends soon after the last word may hold either step.
  function automatic void note_step_write(logic [1:0] value, bit certain);
    if (report_pending) begin
      return;
    end
    if (certain && cycle - last_word_at > STEP_SETTLE_CYCLES) begin
      register_steps = 4'b0001 << value;
    end else begin
      register_steps = register_steps | (4'b0001 << value);
    end
  endfunction

  // Forget the symbols, commands and report in a main reset
  always @(negedge tb.rst_n) begin
    reset_fell_at = cycle;
    lead_cycles.delete();
    last_lead = NEVER;
    report_pending = 1'b0;
    capture_lead = NEVER;
    register_steps = 4'b0001;
    report_steps = 4'b0001;
    for (int band = 0; band < BANDS; band++) begin
      command_pending[band] = 1'b0;
    end
  end

  always @(posedge tb.rst_n) begin
    reset_rose_at = cycle;
  end

  // ------------------------------------------------------------------
  // AHB pins

  always @(posedge tb.hclk) begin
    hclk_edges++;
    if (tb.hresetn !== 1'b1) begin
      // A CMD write that the AHB reset cuts may still start its command
      if (phase_open && phase_band >= 0 && phase_write && phase_address[4:0] == 5'h0C) begin
        command_pending[phase_band] = 1'b1;
      end
      if (phase_open && phase_write && phase_address == 12'h00C) begin
        note_step_write(tb.hwdata[1:0], 1'b0);
      end
      phase_open = 1'b0;
      for (int band = 0; band < BANDS; band++) begin
        band_access_open[band] = 1'b0;
        band_access_ended_at[band] = cycle;
      end
    end else begin
      // End a data phase
      if (phase_open && tb.hreadyout === 1'b1) begin
        if (tb.hresp === 1'b0) begin
          if (phase_band >= 0 && phase_address[4:0] == 5'h0C) begin
            if (phase_write && tb.hwdata[1:0] != 2'b00) begin
              command_pending[phase_band] = 1'b1;
            end else if (!phase_write && tb.hrdata[0] === 1'b0) begin
              command_pending[phase_band] = 1'b0;
            end
          end
          if (phase_address == 12'h00C && phase_write) begin
            note_step_write(tb.hwdata[1:0], 1'b1);
          end
          if (phase_address == 12'h004 && phase_write && tb.hwdata[0] === 1'b1 && !report_pending) begin
            report_pending = 1'b1;
            report_steps = register_steps;
            capture_lead = NEVER;
            words = 0;
          end
        end
        phase_open = 1'b0;
        transfer_ended_at = cycle;
        if (phase_band >= 0) begin
          band_access_open[phase_band] = 1'b0;
          band_access_ended_at[phase_band] = cycle;
        end
      end

      // Start a data phase
      if (tb.hsel === 1'b1 && tb.hready === 1'b1 && tb.htrans[1] === 1'b1) begin
        phase_open = 1'b1;
        phase_address = tb.haddr;
        phase_write = tb.hwrite;
        phase_band = (tb.haddr[11:10] == 2'b01) ? int'(tb.haddr[9:8]) : -1;
        if (phase_band >= 0) begin
          band_access_open[phase_band] = 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Rules

  function automatic bit in_symbol(int edge_cycle, int first, int last);
    foreach (lead_cycles[i]) begin
      if (edge_cycle >= lead_cycles[i] + first && edge_cycle <= lead_cycles[i] + last) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Find the slot and phase that an edge ends, in the symbol that holds it, or the captured symbol only
  function automatic bit symbol_position(int edge_cycle, bit captured, output int slot, output int phase);
    int offset;
    slot = -1;
    phase = -1;
    foreach (lead_cycles[i]) begin
      offset = edge_cycle - lead_cycles[i] - PIPELINE_FIRST_EDGE;
      if (offset >= 0 && offset < SYMBOL_CYCLES && (!captured || lead_cycles[i] == capture_lead)) begin
        slot = offset / TONE_INTERVAL;
        phase = offset % TONE_INTERVAL;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit in_phase(int edge_cycle, int wanted, int first_slot, int last_slot, bit captured = 1'b0);
    int slot;
    int phase;
    return symbol_position(edge_cycle, captured, slot, phase) && phase == wanted && slot >= first_slot &&
           slot <= last_slot;
  endfunction

  function automatic string position_text(int edge_cycle);
    int slot;
    int phase;
    if (!symbol_position(edge_cycle, 1'b0, slot, phase)) begin
      return "with no symbol in progress";
    end
    return $sformatf("in slot %0d phase %0d", slot, phase);
  endfunction

  // Give what a gate must and may do at one rising edge of clk
  function automatic void gate_rule(int index, int edge_cycle, bit parent_clocked, output bit must, output bit may,
                                    output string rule);
    int band;
    int kind;
    bit settled;
    bit beat;
    bit pin;
    bit store_busy;
    bit report_read;
    bit ahb_busy;
    bit report_running;
    bit certain;
    int slot;
    int phase;

    band = gate_band[index];
    kind = gate_kind[index];
    must = 1'b0;
    may = 1'b1;
    rule = "";

    // Judge the AHB slave's gates only in cycles of clk that hold an edge of hclk
    if ((kind == GATE_WRITE_DATA || kind == GATE_RESPONSE) && hclk_edges == hclk_edges_seen) begin
      may = 1'b0;
      rule = "with no edge of hclk";
      return;
    end

    // Open every gate in test mode
    if (cycle - test_mode_changed_at < 3) begin
      return;
    end
    if (tb.test_mode === 1'b1) begin
      must = 1'b1;
      rule = "with test_mode high";
      return;
    end

    // Pass a register gate's edge only with its parent's
    if (gate_parent[index] >= 0 && !parent_clocked) begin
      may = 1'b0;
      rule = $sformatf("with its parent gate %s closed", gate_name[gate_parent[index]]);
      return;
    end

    // Follow the band's pin at a data gate of the free clock, in a reset as well
    if (kind == GATE_BEAT || kind == GATE_REQUEST || kind == GATE_ADDRESS) begin
      case (kind)
        GATE_BEAT: pin = clock_gate_edges_35b::tone_valid_before[band];
        GATE_REQUEST: pin = clock_gate_edges_35b::acc_req_before[band];
        default: pin = clock_gate_edges_35b::err_req_before[band];
      endcase
      must = pin;
      may = pin;
      rule = pin ? "after its enable pin was high" : "after its enable pin was low";
      return;
    end

    // Close every gate in reset. The sequencer closes the store and report gates from its synchronizer, two
    // stages ahead of the partition's own reset that closes the pipeline gate. The top's gates keep the later bound.
    if (tb.rst_n !== 1'b1) begin
      if (edge_cycle >= reset_fell_at + kind_reset[kind]) begin
        may = 1'b0;
        rule = $sformatf("%0d cycles into a main reset", edge_cycle - reset_fell_at);
      end
      return;
    end
    settled = edge_cycle - reset_rose_at >= SETTLE_CYCLES;

    // Follow the beats, the symbols, the accesses and the report reads of this band
    store_busy = band_access_open[band] || edge_cycle <= band_access_ended_at[band] + ACCESS_CYCLES ||
                 command_pending[band] || edge_cycle <= ahb_reset_seen_at + AHB_RESET_CYCLES;
    report_read = edge_cycle <= report_allowed_until[band];
    ahb_busy = phase_open || edge_cycle <= transfer_ended_at + ACCESS_CYCLES ||
               edge_cycle <= ahb_reset_seen_at + AHB_RESET_CYCLES;
    report_running = report_pending || edge_cycle <= last_word_at + SETTLE_CYCLES;
    case (kind)
      GATE_WEST, GATE_INPUT: begin
        beat = sampled_valid[(edge_cycle - (kind == GATE_WEST ? 1 : 0)) & 3];
        may = beat;
        must = beat && settled;
        rule = beat ? "for a beat on the tone bus" : "with no beat on the tone bus";
      end
      GATE_EAST, GATE_OUTPUT: begin
        beat = tb.eq_valid === 1'b1;
        may = beat;
        must = beat && settled;
        rule = beat ? "for an equalized beat" : "with no equalized beat";
      end
      GATE_PIPELINE: begin
        must = settled && in_symbol(edge_cycle, PIPELINE_FIRST_EDGE, PIPELINE_LAST_EDGE - 1);
        may = in_symbol(edge_cycle, PIPELINE_FIRST_EDGE, PIPELINE_LAST_EDGE);
        rule = must ? "inside a symbol" : "with no symbol in progress";
      end
      GATE_STORE: begin
        must = settled && in_symbol(edge_cycle, STORE_FIRST_EDGE, STORE_LAST_EDGE);
        may = in_symbol(edge_cycle, PIPELINE_FIRST_EDGE - 1, PIPELINE_LAST_EDGE + 1) || store_busy;
        rule = "with no symbol, access or command";
        if (report_read) begin
          rule = "with only a report read of its band";
        end
        if (must) begin
          rule = "while the symbol uses the stores";
        end
      end
      GATE_REPORT: begin
        must = settled && in_symbol(edge_cycle, STORE_FIRST_EDGE, STORE_LAST_EDGE);
        may = in_symbol(edge_cycle, PIPELINE_FIRST_EDGE - 1, PIPELINE_LAST_EDGE + 1) || store_busy || report_read;
        rule = "with no symbol, access, command or report read of its band";
        if (must) begin
          rule = "while the symbol uses the stores";
        end
      end

      // Pipeline registers, in their phase of every slot that loads them
      GATE_RECORD, GATE_MINUS, GATE_ZERO, GATE_PERIOD, GATE_NEIGHBOUR, GATE_FIRST, GATE_SECOND, GATE_LAST,
      GATE_OUT: begin
        case (kind)
          GATE_RECORD: certain = in_phase(edge_cycle, RECORD_PHASE, 0, LAST_SLOT);
          GATE_MINUS: certain = in_phase(edge_cycle, MINUS_PHASE, 0, LAST_SLOT);
          GATE_ZERO: certain = in_phase(edge_cycle, ZERO_PHASE, 0, LAST_SLOT);
          GATE_PERIOD: certain = in_phase(edge_cycle, PERIOD_PHASE, 0, LAST_SLOT);
          GATE_NEIGHBOUR: certain = in_phase(edge_cycle, PERIOD_PHASE, NEIGHBOUR_SLOT, NEIGHBOUR_SLOT);
          GATE_FIRST: certain = in_phase(edge_cycle, FIRST_PHASE, 0, LAST_SLOT);
          GATE_SECOND: certain = in_phase(edge_cycle, SECOND_PHASE, 0, LAST_SLOT);
          GATE_LAST: certain = in_phase(edge_cycle, LAST_PHASE, 0, LAST_SLOT);
          default: certain = in_phase(edge_cycle, OUT_PHASE, OUT_FIRST_SLOT, OUT_LAST_SLOT);
        endcase
        must = certain;
        may = certain;
        rule = position_text(edge_cycle);
      end

      // The lane, in every phase but those whose results nothing takes
      GATE_PARTIAL, GATE_PRODUCT: begin
        certain = symbol_position(edge_cycle, 1'b0, slot, phase) && slot <= LAST_SLOT;
        if (kind == GATE_PARTIAL) begin
          certain = certain && phase != UNUSED_OPERAND_PHASE_A && phase != UNUSED_OPERAND_PHASE_B;
        end else begin
          certain = certain && phase != UNUSED_PRODUCT_PHASE_A && phase != UNUSED_PRODUCT_PHASE_B;
        end
        must = certain;
        may = certain;
        rule = position_text(edge_cycle);
      end

      // Store registers, at the pipeline's own store cycles and otherwise only for an access or command
      GATE_TAP: begin
        must = in_phase(edge_cycle, TAP_READ_PHASE, 0, TONES - 1);
        may = must || in_phase(edge_cycle, TAP_WRITE_PHASE, TAP_WRITE_FIRST_SLOT, LAST_SLOT) || store_busy;
        rule = position_text(edge_cycle);
      end
      GATE_CAPTURE: begin
        must = in_phase(edge_cycle, CAPTURE_PHASE, 1, TONES);
        may = must || store_busy;
        rule = position_text(edge_cycle);
      end
      GATE_ERROR: begin
        must = !report_read && in_phase(edge_cycle, ERROR_PHASE, ERROR_FIRST_SLOT, ERROR_LAST_SLOT, 1'b1);
        may = in_phase(edge_cycle, ERROR_PHASE, ERROR_FIRST_SLOT, ERROR_LAST_SLOT) || store_busy;
        rule = position_text(edge_cycle);
      end
      GATE_ANSWER, GATE_DATA: begin
        may = store_busy;
        rule = "with no access or command of its band";
      end

      // The top's registers of the AHB side and of the report
      GATE_WRITE_DATA, GATE_RESPONSE, GATE_ACCESS, GATE_HUB_READ: begin
        may = ahb_busy;
        rule = "with no AHB transfer";
      end
      default: begin
        may = report_running;
        rule = "with no report running";
      end
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Check every gate at every edge

  function automatic void start_checks();
    if (!classify_gates()) begin
      $display("BENCH FAIL: the clock gates could not be named");
      $fatal(1, "clock gate check stopped");
    end
    for (int i = 0; i < gate_count; i++) begin
      gate_edges_seen[i] = clock_gate_edges_35b::edges[i];
      gate_clocked_before[i] = 1'b0;
      gate_tally[i] = 0;
      gate_total[i] = 0;
      gate_errors[i] = 0;
    end
    checking = 1'b1;
    note($sformatf("clock gates: %0d found, checked at every edge of clk", gate_count));
  endfunction

  // Print the edges of each family, one number a gate in the order of the bands, stations or words
  function automatic void print_family_counts(string title, bit idle);
    string counts;
    int gates;
    for (int kind = 0; kind < GATE_OTHER; kind++) begin
      counts = "";
      gates = 0;
      for (int unit = 0; unit < kind_units[kind]; unit++) begin
        for (int i = 0; i < gate_count; i++) begin
          if (gate_kind[i] == kind && gate_band[i] == unit) begin
            counts = {counts, $sformatf(" %0d", idle ? gate_tally[i] : gate_total[i])};
            gates++;
          end
        end
      end
      if (gates > 0) begin
        $display("clock gates: %s, %s:%s", title, kind_label[kind], counts);
      end
    end
  endfunction

  function automatic void check_idle_window();
    int words;
    for (int i = 0; i < gate_count; i++) begin
      words = window_words[gate_band[i]];
      case (gate_kind[i])
        // The full report outlasts the idle window, so a band's report gate is held only to the words taken in it
        GATE_REPORT: begin
          if (gate_tally[i] < words - FIFO_WORDS) begin
            fail($sformatf("clock gate %s clocked %0d times in the idle window, too few for its %0d report reads",
                           gate_name[i], gate_tally[i], words));
          end
        end
        GATE_ADDRESS: begin
          if (gate_tally[i] < words - FIFO_WORDS || gate_tally[i] > words + FIFO_WORDS) begin
            fail($sformatf("clock gate %s clocked %0d times in the idle window for %0d report reads",
                           gate_name[i], gate_tally[i], words));
          end
        end
        GATE_REPORT_READ, GATE_RETURN, GATE_WORD: begin
        end
        default: begin
          if (gate_tally[i] != 0) begin
            fail($sformatf("clock gate %s clocked %0d times in the idle window", gate_name[i], gate_tally[i]));
          end
        end
      endcase
    end
    note($sformatf("clock gates in the idle window, cycles %0d to %0d:", tally_from, tally_to));
    print_family_counts("idle window", 1'b1);
    note($sformatf("report words taken in the idle window: %0d %0d %0d %0d", window_words[0], window_words[1],
                   window_words[2], window_words[3]));
    if (window_words[0] == 0) begin
      fail("no report word was taken in the idle window");
    end
  endfunction

  function automatic void check_edges();
    bit clocked [0:MAX_GATES-1];
    bit judged;
    bit must;
    bit may;
    int edge_cycle;
    int band_words;
    string rule;

    if (tb.test_mode !== test_mode_before) begin
      test_mode_changed_at = cycle;
      test_mode_before = tb.test_mode;
    end
    if (tb.hresetn !== 1'b1) begin
      ahb_reset_seen_at = cycle;
    end

    // Start once the first reset has been released
    if (!checking) begin
      if (reset_rose_at != NEVER && tb.rst_n === 1'b1 && cycle - reset_rose_at >= SETTLE_CYCLES) begin
        start_checks();
      end
      return;
    end

    // Open a band's store while the report reads its words, at each step that the report may run
    if (report_pending && capture_lead != NEVER && cycle >= capture_lead + FULL_EDGE) begin
      for (int step = 0; step < 4; step++) begin
        band_words = TONES >> step;
        for (int band = 0; band < BANDS; band++) begin
          if (report_steps[step] && words >= band * band_words - FIFO_WORDS && words <= (band + 1) * band_words) begin
            report_allowed_until[band] = cycle + ACCESS_CYCLES;
          end
        end
      end
    end
    while (lead_cycles.size() > 0 && cycle > lead_cycles[0] + PIPELINE_LAST_EDGE + 4 * TONE_INTERVAL) begin
      void'(lead_cycles.pop_front());
    end

    // Take the edges of every gate before judging any, since a register gate is judged with its parent
    for (int i = 0; i < gate_count; i++) begin
      clocked[i] = clock_gate_edges_35b::edges[i] != gate_edges_seen[i];
      gate_edges_seen[i] = clock_gate_edges_35b::edges[i];
      if (clocked[i]) begin
        gate_total[i]++;
      end
      if (clocked[i] && tally_from != NEVER && cycle >= tally_from && (tally_to == NEVER || cycle <= tally_to)) begin
        gate_tally[i]++;
      end
    end

    // Judge each gate
    for (int i = 0; i < gate_count; i++) begin

      // An east station loads its beat one edge before eq_data does, so it is judged a cycle late
      if (gate_kind[i] == GATE_EAST) begin
        judged = gate_clocked_before[i];
        edge_cycle = cycle - 1;
      end else begin
        judged = clocked[i];
        edge_cycle = cycle;
      end
      gate_clocked_before[i] = clocked[i];
      gate_rule(i, edge_cycle, gate_parent[i] >= 0 && clocked[gate_parent[i]], must, may, rule);
      if (judged && !may) begin
        gate_errors[i]++;
        if (gate_errors[i] <= 3) begin
          fail($sformatf("clock gate %s clocked at the edge of cycle %0d %s", gate_name[i], edge_cycle, rule));
        end
      end else if (!judged && must) begin
        gate_errors[i]++;
        if (gate_errors[i] <= 3) begin
          fail($sformatf("clock gate %s did not clock at the edge of cycle %0d %s", gate_name[i], edge_cycle, rule));
        end
      end
    end

    // Clock the error store at every edge of the tap stores, outside test mode
    if (tb.test_mode === 1'b0 && cycle - test_mode_changed_at >= 3) begin
      for (int band = 0; band < BANDS; band++) begin
        if (clocked[store_gate_of[band]] && !clocked[report_gate_of[band]]) begin
          report_misses[band]++;
          if (report_misses[band] <= 3) begin
            fail($sformatf("clock gate %s did not clock at the edge of cycle %0d with the store gate of its band",
                           gate_name[report_gate_of[band]], cycle));
          end
        end
      end
    end
    hclk_edges_seen = hclk_edges;
    edges_checked++;

    // Judge the idle window of the workload when the next symbol has come
    if (tally_to != NEVER && !tally_done && cycle > tally_to) begin
      tally_done = 1'b1;
      check_idle_window();
    end
  endfunction

  always @(negedge tb.clk) begin
    check_edges();
  end

  final begin
    int wrong;
    wrong = 0;
    for (int i = 0; i < gate_count; i++) begin
      wrong += gate_errors[i];
    end
    for (int band = 0; band < BANDS; band++) begin
      wrong += report_misses[band];
    end
    wrong += clock_gate_edges_35b::flag_errors;
    if (checking) begin
      print_family_counts("whole run", 1'b0);
      $display("clock gates: %0d flag registers at %0d edges, %0d wrong", clock_gate_edges_35b::flag_probes,
               clock_gate_edges_35b::flag_edges, clock_gate_edges_35b::flag_errors);
    end
    if (!checking) begin
      $display("ERROR clock gates were never checked");
    end else if (tally_wanted && !tally_done) begin
      $display("ERROR clock gates: the workload had no idle window after its report symbol");
    end else if (wrong != 0) begin
      $display("ERROR clock gates: %0d wrong edges", wrong);
    end
    $display("clock gates: %0d gates at %0d edges, %0d wrong", gate_count, edges_checked, wrong);
  end

endmodule
