// Kowmung-FEQ top-level testbench

module kowmung_feq_tb;

  // Tone bus timing
  localparam int TONE_INTERVAL = 8;
  localparam int LATENCY = 2 * TONE_INTERVAL + 9;
  localparam int TONES = 1024;
  localparam int BANDS = 4;
  localparam int BEATS = TONES + 1;
  localparam int MINIMUM_SPACING = (TONES + 5) * TONE_INTERVAL;
  localparam int REPORT_WORDS = BANDS * TONES;
  localparam int REPORT_STEPS = 4;
  localparam int STEPPED_WORDS = REPORT_WORDS - REPORT_WORDS / (1 << (REPORT_STEPS - 1));

  // Case sizes
  localparam int MAX_SYMBOLS = 8;
  localparam int MAX_RECORD_LINES = 512;

  // Register map
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] REPORT_ADDRESS = 12'h004;
  localparam logic [11:0] TOPSTATUS_ADDRESS = 12'h008;
  localparam logic [11:0] REPORTSTEP_ADDRESS = 12'h00C;
  localparam logic [11:0] CTRL_OFFSET = 12'h000;
  localparam logic [11:0] STATUS_OFFSET = 12'h004;
  localparam logic [11:0] INDEX_OFFSET = 12'h008;
  localparam logic [11:0] CMD_OFFSET = 12'h00C;
  localparam logic [11:0] DATA_OFFSET = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h4B46_4551;
  localparam int TOP_REGISTER_COUNT = 3;
  localparam int REGISTER_COUNT = TOP_REGISTER_COUNT + 8 * BANDS;

  // Register fields
  localparam logic [31:0] CTRL_MASK = 32'h0000_00F1;
  localparam logic [31:0] STEP_MASK = 32'h0000_0003;
  localparam logic [31:0] INDEX_MASK = 32'h0001_03FF;
  localparam logic [31:0] STATUS_MASK = 32'h0000_0707;
  localparam logic [31:0] ERROR_STORE = 32'h0001_0000;
  localparam logic [31:0] ARMLOST = 32'h0000_0002;
  localparam logic [2:0] MISSING = 3'b001;
  localparam logic [2:0] STRAY = 3'b010;
  localparam logic [2:0] LEAD = 3'b100;
  localparam int COMMAND_READ = 1;
  localparam int COMMAND_WRITE = 2;
  localparam int COMMAND_FILL = 3;
  localparam int STATE_IDLE = 0;
  localparam int STATE_ARMED = 1;
  localparam int STATE_CAPTURING = 2;
  localparam int STATE_FULL = 3;
  localparam int UNCHECKED = -1;

  // Injected bus events: valid, lead, and a lead in a data slot
  localparam logic [2:0] INJECT_STRAY = 3'b100;
  localparam logic [2:0] INJECT_LEAD = 3'b110;
  localparam logic [2:0] INJECT_LEAD_IN_SLOT = 3'b111;
  localparam logic [2:0] INJECT_LEAD_ONLY = 3'b010;

  // AHB encodings
  localparam logic [1:0] TRANSFER_IDLE = 2'b00;
  localparam logic [1:0] TRANSFER_BUSY = 2'b01;
  localparam logic [1:0] TRANSFER_NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_BYTE = 3'd0;
  localparam logic [2:0] SIZE_HALFWORD = 3'd1;
  localparam logic [2:0] SIZE_WORD = 3'd2;
  localparam logic [2:0] SIZE_DOUBLEWORD = 3'd3;
  localparam int RESPONSE_OKAY = 0;
  localparam int RESPONSE_ERROR = 1;
  localparam int RESPONSE_ABORTED = 2;
  localparam int AHB_TIMEOUT = 400;

  // Report step sweep, in cycles of clk from the start of a transfer to the last word
  localparam int SWEEP_LEAD = 8;
  localparam int SWEEP_FIRST = 1;
  localparam int SWEEP_LAST = 8;
  localparam int HOLD_FOREVER = 32'h7FFF_FFFF;

  // Design ports
  logic clk;
  logic rst_n;
  logic hclk;
  logic hresetn;
  logic test_mode;
  logic scan_en;
  logic [8:0] scan_in;
  wire [8:0] scan_out;
  logic tone_valid;
  logic tone_lead;
  logic [127:0] tone_data;
  wire eq_valid;
  wire eq_first;
  wire [127:0] eq_data;
  wire err_valid;
  logic err_ready;
  wire err_last;
  wire [31:0] err_data;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  wire hready;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;

  // Single slave on the bus
  assign hready = hreadyout;

  kowmung_feq dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .tone_valid (tone_valid),
    .tone_lead  (tone_lead),
    .tone_data  (tone_data),
    .eq_valid   (eq_valid),
    .eq_first   (eq_first),
    .eq_data    (eq_data),
    .err_valid  (err_valid),
    .err_ready  (err_ready),
    .err_last   (err_last),
    .err_data   (err_data),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp)
  );

  // Run settings
  string test_name;
  string case_root;
  realtime clock_period;
  realtime clock_rise_time;
  realtime ahb_period;
  realtime ahb_shift;
  int cycle;
  int watchdog_cycles;
  int error_count;
  bit monitors_enabled;
  bit ahb_monitor_enabled;

  // Random streams
  logic [31:0] ready_random_state;
  logic [31:0] data_random_state;
  logic [31:0] test_random_state;

  // Case data
  string case_name;
  logic [31:0] case_parameters [0:7];
  logic [127:0] fill_records [0:BANDS-1];
  logic [139:0] write_lines [0:MAX_RECORD_LINES-1];
  logic [127:0] tone_lines [0:MAX_SYMBOLS*BEATS-1];
  logic [127:0] equalized_lines [0:MAX_SYMBOLS*TONES-1];
  logic [31:0] error_words [0:REPORT_WORDS-1];
  logic [32:0] stepped_words [0:STEPPED_WORDS-1];
  logic [139:0] final_lines [0:MAX_RECORD_LINES-1];
  int symbol_count;
  int report_symbol;
  logic [31:0] case_control;
  int spacing;
  int write_count;
  int final_count;
  int dropped_symbol;
  int dropped_beat;

  // Expected-result adjustments
  logic [3:0] lane_skip [0:MAX_SYMBOLS*TONES-1];
  bit final_skip [0:REPORT_WORDS-1];
  bit final_override_valid [0:REPORT_WORDS-1];
  logic [127:0] final_override [0:REPORT_WORDS-1];

  // Tone bus schedule
  int scheduled_symbols [$];
  int scheduled_leads [$];
  int planned_lead [0:MAX_SYMBOLS-1];
  int last_planned_lead;
  int active_symbol;
  int active_lead;
  bit active_abandoned;
  bit junk_between_beats;
  int injection_cycles [$];
  logic [2:0] injection_kinds [$];
  int lead_cycle_of [0:MAX_SYMBOLS-1];
  realtime lead_time_of [0:MAX_SYMBOLS-1];
  int main_reset_released_at;

  // Expected STATUS sticky bits
  logic [2:0] expected_sticky [0:BANDS-1];
  logic [2:0] sticky_unknown [0:BANDS-1];
  int last_sticky_event;

  // Equalized bus checking
  typedef struct packed {
    int due;
    int source;
    int symbol;
    int tone;
  } beat_t;
  beat_t expected_beats [$];
  logic [127:0] previous_eq_data;
  int lane_changed_at [0:BANDS-1];
  int previous_beat_cycle;
  int band_latency [0:BANDS-1];
  int symbol_first_beat;
  int symbol_cycles_largest;
  int last_eq_cycle_of [0:MAX_SYMBOLS-1];
  realtime last_eq_time_of [0:MAX_SYMBOLS-1];
  int beats_checked;
  int edge_tone_errors;

  // Error stream checking
  bit report_expected;
  int report_step;
  int report_length;
  int step_register;
  int report_received;
  int report_started_at;
  int report_ended_at;
  int alternate_index;
  logic [31:0] alternate_word;
  logic [31:0] streamed_alternate;
  bit offer_waiting;
  logic [31:0] offer_data;
  logic offer_last;
  int ready_percent;
  int ready_run_minimum;
  int ready_run_maximum;
  int ready_stall_minimum;
  int ready_stall_maximum;
  int ready_phase_left;
  bit ready_stalling;
  bit last_word_held;
  int last_word_release;
  bit arm_lost_expected;

  // AHB master and monitor state
  bit request_pending;
  bit request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [2:0] request_size;
  bit request_select;
  logic [1:0] request_kind;
  logic [31:0] result_data;
  int result_response;
  int result_wait_states;
  realtime ahb_free_at;
  bit monitor_data_phase;
  bit monitor_read;
  bit monitor_error_first;
  int ahb_transfers;
  bit band_pending [0:BANDS-1];
  bit cut_reset_done;
  realtime cut_delay;
  realtime hclk_rise_before;
  realtime okay_settled_at;
  realtime cut_reset_time;
  int test_mode_changed_at;
  logic test_mode_before;

  // ------------------------------------------------------------------
  // Messages and failures

  function automatic void note(string message);
    $display("%11.1f ns  %s", $realtime / 1ns, message);
  endfunction

  function automatic void stop_with_failure(string message);
    $display("ERROR %0.1f ns cycle %0d: %s", $realtime / 1ns, cycle, message);
    $display("BENCH FAIL: %0d errors, stopped", error_count + 1);
    $fatal(1, "testbench stopped");
  endfunction

  function automatic void fail(string message);
    error_count = error_count + 1;
    if (error_count <= 40) begin
      $display("ERROR %0.1f ns cycle %0d: %s", $realtime / 1ns, cycle, message);
    end
    if (error_count == 40) begin
      $display("ERROR further errors are counted, not printed");
    end
    if (error_count >= 400) begin
      stop_with_failure("too many errors");
    end
  endfunction

  // ------------------------------------------------------------------
  // Random numbers

  function automatic logic [31:0] step_random(logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic logic [31:0] next_test_random();
    test_random_state = step_random(test_random_state);
    return test_random_state;
  endfunction

  function automatic logic [31:0] next_data_random();
    data_random_state = step_random(data_random_state);
    return data_random_state;
  endfunction

  function automatic int random_between(int low, int high);
    ready_random_state = step_random(ready_random_state);
    if (high <= low) begin
      return low;
    end
    return low + int'(ready_random_state % (high - low + 1));
  endfunction

  function automatic logic [127:0] random_record(logic [3:0] loading, logic [3:0] step);
    logic [127:0] record;
    record = {next_test_random(), next_test_random(), next_test_random(), next_test_random()};
    record[123:120] = loading;
    record[127:124] = step;
    return record;
  endfunction

  // ------------------------------------------------------------------
  // Clocks

  task automatic run_main_clock();
    forever begin
      #(clock_period / 2);
      clk = 1'b1;
      cycle = cycle + 1;
      clock_rise_time = $realtime;
      #(clock_period / 2);
      clk = 1'b0;
    end
  endtask

  // Take a shift as the low phase starts, so that one requested during the low phase is not lost
  task automatic run_ahb_clock();
    realtime shift;
    #(3.7ns);
    forever begin
      hclk = 1'b1;
      #(ahb_period / 2);
      hclk = 1'b0;
      shift = ahb_shift;
      ahb_shift = 0;
      #(ahb_period / 2 + shift);
    end
  endtask

  task automatic run_watchdog();
    forever begin
      @(negedge clk);
      if (cycle > watchdog_cycles) begin
        stop_with_failure($sformatf("watchdog expired after %0d cycles", watchdog_cycles));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Case data

  function automatic logic [127:0] initial_record(int band, int tone);
    logic [127:0] record;
    record = fill_records[band];
    for (int i = 0; i < write_count; i++) begin
      if (int'(write_lines[i][139:128]) == band * TONES + tone) begin
        record = write_lines[i][127:0];
      end
    end
    return record;
  endfunction

  function automatic bit is_final_tone(int global_tone);
    for (int i = 0; i < final_count; i++) begin
      if (int'(final_lines[i][139:128]) == global_tone) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void clear_adjustments();
    for (int i = 0; i < MAX_SYMBOLS * TONES; i++) begin
      lane_skip[i] = 4'b0000;
    end
    for (int i = 0; i < REPORT_WORDS; i++) begin
      final_skip[i] = 1'b0;
      final_override_valid[i] = 1'b0;
      final_override[i] = '0;
    end
  endfunction

  // ------------------------------------------------------------------
  // Tone bus driver

  function automatic void note_sticky(logic [2:0] bits);
    for (int band = 0; band < BANDS; band++) begin
      expected_sticky[band] = expected_sticky[band] | bits;
    end
    last_sticky_event = cycle;
  endfunction

  // A beat of an interrupted symbol is stray once the main domain has left reset.
  function automatic void note_orphan_beat();
    if (rst_n !== 1'b1) begin
      return;
    end
    if (cycle - main_reset_released_at >= 40) begin
      note_sticky(STRAY);
    end else begin
      for (int band = 0; band < BANDS; band++) begin
        sticky_unknown[band] = sticky_unknown[band] | STRAY;
      end
      last_sticky_event = cycle;
    end
  endfunction

  function automatic logic [127:0] junk_word();
    return {next_data_random(), next_data_random(), next_data_random(), next_data_random()};
  endfunction

  function automatic void drive_tone_bus();
    logic valid;
    logic lead;
    logic [127:0] data;
    int offset;
    int beat;
    beat_t expectation;

    valid = 1'b0;
    lead = 1'b0;
    data = junk_between_beats ? junk_word() : '0;

    // Start the next scheduled symbol
    if (active_symbol < 0 && scheduled_symbols.size() > 0) begin
      if (scheduled_leads[0] < cycle) begin
        fail($sformatf("symbol %0d scheduled in the past", scheduled_symbols[0]));
        void'(scheduled_symbols.pop_front());
        void'(scheduled_leads.pop_front());
      end else if (scheduled_leads[0] == cycle) begin
        active_symbol = scheduled_symbols.pop_front();
        active_lead = scheduled_leads.pop_front();
        active_abandoned = 1'b0;
      end
    end

    // Drive the beats of the active symbol
    if (active_symbol >= 0) begin
      offset = cycle - active_lead;
      if (offset == 0) begin
        valid = 1'b1;
        lead = 1'b1;
        data = tone_lines[BEATS * active_symbol];
        lead_cycle_of[active_symbol] = cycle;
        lead_time_of[active_symbol] = $realtime;
      end else if (offset % TONE_INTERVAL == 0) begin
        beat = offset / TONE_INTERVAL - 1;
        data = tone_lines[BEATS * active_symbol + beat + 1];
        valid = !(active_symbol == dropped_symbol && beat == dropped_beat);
        if (!active_abandoned) begin
          expectation.due = cycle + LATENCY;
          expectation.source = cycle;
          expectation.symbol = active_symbol;
          expectation.tone = beat;
          expected_beats.push_back(expectation);
          if (!valid) begin
            note_sticky(MISSING);
          end
        end else if (valid) begin
          note_orphan_beat();
        end
        if (beat == TONES - 1) begin
          active_symbol = -1;
        end
      end
    end

    // Apply an injected protocol event
    if (injection_cycles.size() > 0) begin
      if (injection_cycles[0] < cycle) begin
        fail("protocol event scheduled in the past");
        void'(injection_cycles.pop_front());
        void'(injection_kinds.pop_front());
      end else if (injection_cycles[0] == cycle) begin
        void'(injection_cycles.pop_front());
        {valid, lead} = injection_kinds[0][2:1];
        note_sticky(effect_of_injection(injection_kinds.pop_front()));
        data = junk_word();
      end
    end

    tone_valid = valid;
    tone_lead = lead;
    tone_data = data;
  endfunction

  function automatic logic [2:0] effect_of_injection(logic [2:0] kind);
    case (kind)
      3'b100: return STRAY;
      3'b110: return LEAD;
      3'b111: return MISSING | LEAD;
      default: return 3'b000;
    endcase
  endfunction

  function automatic int slot_cycle(int lead, int beat);
    return lead + (beat + 1) * TONE_INTERVAL;
  endfunction

  // ------------------------------------------------------------------
  // Equalized bus monitor

  function automatic void check_equalized_bus();
    beat_t beat;
    logic [127:0] expected;
    int line;
    int latency;

    if (test_mode !== test_mode_before) begin
      test_mode_changed_at = cycle;
      test_mode_before = test_mode;
    end

    // Keep the outputs quiet in reset
    if (rst_n !== 1'b1) begin
      if (eq_valid !== 1'b0 || eq_first !== 1'b0) begin
        fail("eq_valid or eq_first high while rst_n is low");
      end
      if (eq_data !== '0) begin
        fail($sformatf("eq_data %032h not zero while rst_n is low", eq_data));
      end
      previous_eq_data = '0;
      return;
    end

    // Track each lane
    for (int band = 0; band < BANDS; band++) begin
      if (eq_data[32*band +: 32] !== previous_eq_data[32*band +: 32]) begin
        lane_changed_at[band] = cycle;
      end
    end

    if (eq_valid === 1'b1) begin
      if (expected_beats.size() == 0 || expected_beats[0].due != cycle) begin
        fail("equalized beat at an unexpected cycle");
      end else begin
        beat = expected_beats.pop_front();
        line = beat.symbol * TONES + beat.tone;
        expected = equalized_lines[line];
        beats_checked++;

        // Compare every lane
        for (int band = 0; band < BANDS; band++) begin
          if (lane_skip[line][band]) begin
          end else if (eq_data[32*band +: 32] !== expected[32*band +: 32]) begin
            fail($sformatf("symbol %0d band %0d tone %0d: eq_data %08h, expected %08h",
                           beat.symbol, band, beat.tone, eq_data[32*band +: 32], expected[32*band +: 32]));
            if (beat.tone < 2) begin
              edge_tone_errors++;
            end
          end else if (lane_changed_at[band] > previous_beat_cycle) begin
            latency = lane_changed_at[band] - beat.source;
            if (latency > band_latency[band]) begin
              band_latency[band] = latency;
            end
          end
        end
        if (eq_first !== (beat.tone == 0)) begin
          fail($sformatf("symbol %0d tone %0d: eq_first %b", beat.symbol, beat.tone, eq_first));
        end

        // Measure the symbol
        if (beat.tone == 0) begin
          symbol_first_beat = cycle;
        end
        if (beat.tone == TONES - 1) begin
          if (symbol_first_beat >= 0) begin
            if (cycle - symbol_first_beat + (cycle - previous_beat_cycle) > symbol_cycles_largest) begin
              symbol_cycles_largest = cycle - symbol_first_beat + (cycle - previous_beat_cycle);
            end
          end
          symbol_first_beat = -1;
          last_eq_cycle_of[beat.symbol] = cycle;
          last_eq_time_of[beat.symbol] = $realtime;
        end
        previous_beat_cycle = cycle;
      end
    end else begin
      if (eq_valid !== 1'b0) begin
        fail("eq_valid unknown");
      end
      if (eq_first !== 1'b0) begin
        fail("eq_first high without eq_valid");
      end
      // The output gate opens with test_mode, so the hold is checked in the functional mode alone
      if (eq_data !== previous_eq_data && test_mode === 1'b0 && cycle - test_mode_changed_at > 2) begin
        fail($sformatf("eq_data changed while eq_valid is low: %032h to %032h", previous_eq_data, eq_data));
      end
      if (expected_beats.size() > 0 && expected_beats[0].due <= cycle) begin
        beat = expected_beats.pop_front();
        fail($sformatf("symbol %0d tone %0d: no equalized beat %0d cycles after its tone", beat.symbol, beat.tone, LATENCY));
      end
    end
    previous_eq_data = eq_data;
  endfunction

  // ------------------------------------------------------------------
  // Error stream monitor and err_ready

  function automatic logic next_ready();
    if (ready_phase_left <= 0) begin
      ready_stalling = !ready_stalling && ready_stall_maximum > 0;
      if (ready_stalling) begin
        ready_phase_left = random_between(ready_stall_minimum, ready_stall_maximum);
      end else begin
        ready_phase_left = random_between(ready_run_minimum, ready_run_maximum);
      end
    end
    ready_phase_left--;
    if (ready_stalling) begin
      return 1'b0;
    end
    return random_between(0, 99) < ready_percent;
  endfunction

  // Word i of the report at the expected step, with its last flag in bit 32
  function automatic logic [32:0] expected_error_word(int index);
    if (report_step == 0) begin
      return {index == REPORT_WORDS - 1, error_words[index]};
    end
    return stepped_words[REPORT_WORDS - (REPORT_WORDS >> (report_step - 1)) + index];
  endfunction

  function automatic void serve_error_stream();
    logic ready;
    logic [32:0] expected;
    int band_words;

    // Keep the stream quiet in reset
    if (rst_n !== 1'b1) begin
      if (err_valid !== 1'b0) begin
        fail("err_valid high while rst_n is low");
      end
      offer_waiting = 1'b0;
      err_ready = next_ready();
      return;
    end

    // Hold the last word until the cycle that the run chose
    ready = next_ready();
    if (last_word_held && report_expected && report_received == report_length - 1 && cycle < last_word_release) begin
      ready = 1'b0;
    end
    err_ready = ready;
    if (err_valid === 1'b1) begin
      if (!report_expected || report_received >= report_length) begin
        fail("err_valid high with no report draining");
      end else begin
        if (offer_waiting && (err_data !== offer_data || err_last !== offer_last)) begin
          fail($sformatf("error word %0d changed before it was taken: %08h to %08h", report_received, offer_data, err_data));
        end
        if (ready) begin
          if (report_received == alternate_index) begin
            streamed_alternate = err_data;
          end
          expected = expected_error_word(report_received);
          band_words = TONES >> report_step;
          if (err_data !== expected[31:0] &&
              !(report_received == alternate_index && err_data === alternate_word)) begin
            fail($sformatf("error word %0d at step %0d (band %0d tone %0d): %08h, expected %08h", report_received,
                           report_step, report_received / band_words, (report_received % band_words) << report_step,
                           err_data, expected[31:0]));
          end
          if (err_last !== expected[32]) begin
            fail($sformatf("error word %0d of %0d at step %0d: err_last %b", report_received, report_length,
                           report_step, err_last));
          end
          if (report_received == 0) begin
            report_started_at = cycle;
          end
          report_received++;
          if (report_received == report_length) begin
            report_ended_at = cycle;
          end
          offer_waiting = 1'b0;
        end else begin
          offer_waiting = 1'b1;
          offer_data = err_data;
          offer_last = err_last;
        end
      end
    end else begin
      if (err_valid !== 1'b0) begin
        fail("err_valid unknown");
      end
      if (offer_waiting) begin
        fail($sformatf("err_valid fell before error word %0d was taken", report_received));
      end
      offer_waiting = 1'b0;
    end
  endfunction

  always @(negedge clk) begin
    if (monitors_enabled) begin
      drive_tone_bus();
      check_equalized_bus();
      serve_error_stream();
    end
  end

  // ------------------------------------------------------------------
  // AHB monitor

  always @(posedge hclk) begin
    if (hresetn === 1'b0) begin
      ahb_monitor_enabled = 1'b1;
    end
    if (ahb_monitor_enabled) begin
      check_ahb_cycle();
    end
    hclk_rise_before = $realtime;
  end

  function automatic void check_ahb_cycle();
    if (hresetn !== 1'b1) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== '0) begin
        fail($sformatf("AHB in reset: hreadyout %b hresp %b hrdata %08h", hreadyout, hresp, hrdata));
      end
      monitor_data_phase = 1'b0;
      monitor_error_first = 1'b0;
      return;
    end

    // Check the response of a data phase
    if (monitor_data_phase) begin
      case ({hreadyout, hresp})
        2'b00: begin
          if (monitor_error_first) begin
            fail("ERROR response dropped hresp in its second cycle");
          end
          if (hrdata !== '0) begin
            fail($sformatf("hrdata %08h during a wait state", hrdata));
          end
        end
        2'b01: begin
          if (monitor_error_first) begin
            fail("ERROR response with hreadyout low for two cycles");
          end
          if (hrdata !== '0) begin
            fail($sformatf("hrdata %08h during an ERROR response", hrdata));
          end
          monitor_error_first = 1'b1;
        end
        2'b11: begin
          if (!monitor_error_first) begin
            fail("ERROR response without its first cycle");
          end
          if (hrdata !== '0) begin
            fail($sformatf("hrdata %08h during an ERROR response", hrdata));
          end
          monitor_data_phase = 1'b0;
        end
        2'b10: begin
          if (monitor_error_first) begin
            fail("ERROR response ended without hresp");
          end
          if (!monitor_read && hrdata !== '0) begin
            fail($sformatf("hrdata %08h at the end of a write", hrdata));
          end
          monitor_data_phase = 1'b0;
          okay_settled_at = hclk_rise_before;
        end
        default: begin
          fail("AHB response unknown");
          monitor_data_phase = 1'b0;
        end
      endcase
      if (!monitor_data_phase) begin
        monitor_error_first = 1'b0;
      end
    end else begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== '0) begin
        fail($sformatf("AHB idle: hreadyout %b hresp %b hrdata %08h", hreadyout, hresp, hrdata));
      end
    end

    // Start a data phase
    if (hsel === 1'b1 && hready === 1'b1 && htrans[1] === 1'b1) begin
      monitor_data_phase = 1'b1;
      monitor_read = !hwrite;
      monitor_error_first = 1'b0;
    end
  endfunction

  // ------------------------------------------------------------------
  // AHB master

  // One process drives the bus, so that its code is built once and not at every call
  task automatic run_ahb_master();
    forever begin
      wait (request_pending == 1'b1);
      perform_transfer();
      request_pending = 1'b0;
    end
  endtask

  task automatic perform_transfer();
    result_data = '0;
    result_response = RESPONSE_OKAY;
    result_wait_states = 0;

    // Start on a falling edge of hclk
    if ($realtime != ahb_free_at) begin
      @(negedge hclk);
    end
    if (hresetn !== 1'b1) begin
      result_response = RESPONSE_ABORTED;
      return;
    end
    if (hreadyout !== 1'b1) begin
      fail("hreadyout low before an address phase");
    end
    ahb_transfers++;

    // Drive the address phase
    hsel = request_select;
    haddr = request_address;
    htrans = request_kind;
    hwrite = request_write;
    hsize = request_size;
    @(negedge hclk);
    hsel = 1'b0;
    haddr = '0;
    htrans = TRANSFER_IDLE;
    hwrite = 1'b0;
    hsize = SIZE_WORD;
    if (!(request_select && request_kind[1])) begin
      ahb_free_at = $realtime;
      return;
    end
    if (request_write) begin
      hwdata = request_data;
    end

    // Wait through the wait states
    while (hresetn === 1'b1 && hreadyout === 1'b0 && hresp === 1'b0) begin
      result_wait_states++;
      if (result_wait_states > AHB_TIMEOUT) begin
        stop_with_failure($sformatf("AHB transfer at %03h timed out", request_address));
      end
      @(negedge hclk);
    end

    // Take the response
    if (hresetn !== 1'b1) begin
      result_response = RESPONSE_ABORTED;
      ahb_free_at = -1;
      return;
    end
    if (hreadyout === 1'b1 && hresp === 1'b0) begin
      result_data = hrdata;
    end else if (hreadyout === 1'b0 && hresp === 1'b1) begin
      @(negedge hclk);
      if (hresetn !== 1'b1) begin
        result_response = RESPONSE_ABORTED;
        ahb_free_at = -1;
        return;
      end
      if (hreadyout !== 1'b1 || hresp !== 1'b1) begin
        fail($sformatf("ERROR response at %03h not two cycles", request_address));
      end
      result_response = RESPONSE_ERROR;
    end else begin
      fail($sformatf("bad response at %03h: hreadyout %b hresp %b", request_address, hreadyout, hresp));
      result_response = RESPONSE_ERROR;
    end
    ahb_free_at = $realtime;
  endtask

  function automatic logic [11:0] band_register(int band, logic [11:0] offset);
    return 12'h400 + 12'(band) * 12'h100 + offset;
  endfunction

  // ------------------------------------------------------------------
  // Resets

  function automatic realtime main_reset_minimum();
    if (8 * clock_period > 61ns) begin
      return 8 * clock_period;
    end
    return 61ns;
  endfunction

  function automatic void forget_main_domain();
    if (active_symbol >= 0) begin
      active_abandoned = 1'b1;
    end
    expected_beats.delete();
    report_expected = 1'b0;
    step_register = 0;
    arm_lost_expected = 1'b0;
    offer_waiting = 1'b0;
    for (int band = 0; band < BANDS; band++) begin
      expected_sticky[band] = 3'b000;
      sticky_unknown[band] = 3'b000;
      band_pending[band] = 1'b0;
    end
  endfunction

  // ------------------------------------------------------------------
  // Start-up

  task automatic initialize();
    logic [31:0] seed;

    // Read the run settings
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", clock_period)) begin
      clock_period = 10.0;
    end
    clock_period = clock_period * 1ns;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 32'd1;
    end
    if (!$value$plusargs("cases=%s", case_root)) begin
      case_root = "tests/cases";
    end
    ahb_period = 20ns;
    ahb_shift = 0;
    ready_random_state = 32'h2545_F491 ^ seed;
    data_random_state = 32'h9E37_79B9 ^ (seed << 1);
    test_random_state = 32'h7F4A_7C15 ^ (seed << 2);

    // Clear the bench state
    cycle = 0;
    watchdog_cycles = 1_000_000;
    error_count = 0;
    monitors_enabled = 1'b0;
    ahb_monitor_enabled = 1'b0;
    symbol_count = 0;
    report_symbol = -1;
    write_count = 0;
    final_count = 0;
    dropped_symbol = -1;
    dropped_beat = -1;
    active_symbol = -1;
    active_lead = 0;
    active_abandoned = 1'b0;
    junk_between_beats = 1'b0;
    last_planned_lead = 0;
    main_reset_released_at = 0;
    last_sticky_event = -1000;
    previous_eq_data = '0;
    previous_beat_cycle = 0;
    symbol_first_beat = -1;
    symbol_cycles_largest = 0;
    beats_checked = 0;
    edge_tone_errors = 0;
    report_expected = 1'b0;
    report_step = 0;
    report_length = REPORT_WORDS;
    step_register = 0;
    report_received = 0;
    report_started_at = -1;
    report_ended_at = -1;
    last_word_held = 1'b0;
    last_word_release = 0;
    arm_lost_expected = 1'b0;
    alternate_index = -1;
    alternate_word = '0;
    streamed_alternate = '0;
    offer_waiting = 1'b0;
    offer_data = '0;
    offer_last = 1'b0;
    ahb_free_at = -1;
    request_pending = 1'b0;
    request_write = 1'b0;
    request_address = '0;
    request_data = '0;
    request_size = SIZE_WORD;
    request_select = 1'b0;
    request_kind = TRANSFER_IDLE;
    result_data = '0;
    result_response = RESPONSE_OKAY;
    result_wait_states = 0;
    monitor_data_phase = 1'b0;
    monitor_read = 1'b0;
    monitor_error_first = 1'b0;
    ahb_transfers = 0;
    cut_reset_done = 1'b0;
    cut_delay = 0;
    test_mode_changed_at = 0;
    test_mode_before = 1'b0;
    for (int band = 0; band < BANDS; band++) begin
      expected_sticky[band] = 3'b000;
      sticky_unknown[band] = 3'b000;
      lane_changed_at[band] = 0;
      band_latency[band] = -1;
      band_pending[band] = 1'b0;
    end
    for (int symbol = 0; symbol < MAX_SYMBOLS; symbol++) begin
      planned_lead[symbol] = 0;
      lead_cycle_of[symbol] = 0;
      lead_time_of[symbol] = 0;
      last_eq_cycle_of[symbol] = 0;
      last_eq_time_of[symbol] = 0;
    end
    clear_adjustments();
    ready_percent = 100;
    ready_run_minimum = 1000;
    ready_run_maximum = 1000;
    ready_stall_minimum = 0;
    ready_stall_maximum = 0;
    ready_phase_left = 0;
    ready_stalling = 1'b1;

    // Drive every input
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    tone_valid = 1'b0;
    tone_lead = 1'b0;
    tone_data = '0;
    err_ready = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = TRANSFER_IDLE;
    hwrite = 1'b0;
    hsize = SIZE_WORD;
    hwdata = '0;
    rst_n = 1'b1;
    hresetn = 1'b1;
    clk = 1'b0;
    hclk = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Procedures of the runs

  // Class methods are built once, where module tasks would be copied into every call.
  class procedures;

    // Waits
    static task shift_ahb_clock(realtime amount);
      ahb_shift = amount;
      repeat (2) @(negedge hclk);
    endtask

    static task wait_cycle(int target);
      while (cycle < target) begin
        @(negedge clk);
      end
    endtask

    // ------------------------------------------------------------------
    // Case files

    static task require_file(string path);
      int handle;
      handle = $fopen(path, "r");
      if (handle == 0) begin
        stop_with_failure({"missing case file ", path});
      end
      $fclose(handle);
    endtask

    static task load_case(string name);
      string folder;
      case_name = name;
      folder = {case_root, "/", name, "/"};

      // Read the parameters
      for (int i = 0; i < 8; i++) begin
        case_parameters[i] = 32'hFFFF_FFFF;
      end
      require_file({folder, "params.hex"});
      $readmemh({folder, "params.hex"}, case_parameters);
      symbol_count = int'(case_parameters[0]);
      report_symbol = (case_parameters[1] == 32'hFFFF_FFFF) ? -1 : int'(case_parameters[1]);
      case_control = case_parameters[2] & CTRL_MASK;
      spacing = int'(case_parameters[3]);
      write_count = int'(case_parameters[4]);
      final_count = int'(case_parameters[5]);
      if (case_parameters[6] == 32'hFFFF_FFFF) begin
        dropped_symbol = -1;
        dropped_beat = -1;
      end else begin
        dropped_symbol = int'(case_parameters[6][31:16]);
        dropped_beat = int'(case_parameters[6][15:0]);
      end

      // Check the parameters
      if (symbol_count < 1 || symbol_count > MAX_SYMBOLS) begin
        stop_with_failure($sformatf("case %s: bad symbol count %0d", name, symbol_count));
      end
      if (report_symbol >= symbol_count) begin
        stop_with_failure($sformatf("case %s: bad report symbol %0d", name, report_symbol));
      end
      if (spacing < MINIMUM_SPACING) begin
        stop_with_failure($sformatf("case %s: spacing %0d below the minimum", name, spacing));
      end
      if (write_count < 0 || write_count > MAX_RECORD_LINES || final_count < 0 || final_count > MAX_RECORD_LINES) begin
        stop_with_failure($sformatf("case %s: bad record counts %0d %0d", name, write_count, final_count));
      end

      // Read the data
      require_file({folder, "fill.hex"});
      $readmemh({folder, "fill.hex"}, fill_records);
      if (write_count > 0) begin
        require_file({folder, "writes.hex"});
        $readmemh({folder, "writes.hex"}, write_lines, 0, write_count - 1);
      end
      require_file({folder, "tones.hex"});
      $readmemh({folder, "tones.hex"}, tone_lines, 0, symbol_count * BEATS - 1);
      require_file({folder, "eq.hex"});
      $readmemh({folder, "eq.hex"}, equalized_lines, 0, symbol_count * TONES - 1);
      if (report_symbol >= 0) begin
        require_file({folder, "err.hex"});
        $readmemh({folder, "err.hex"}, error_words);
        for (int step = 1; step < REPORT_STEPS; step++) begin
          require_file({folder, $sformatf("err_step%0d.hex", step)});
          $readmemh({folder, $sformatf("err_step%0d.hex", step)}, stepped_words,
                    REPORT_WORDS - (REPORT_WORDS >> (step - 1)), REPORT_WORDS - (REPORT_WORDS >> step) - 1);
        end
      end
      if (final_count > 0) begin
        require_file({folder, "final.hex"});
        $readmemh({folder, "final.hex"}, final_lines, 0, final_count - 1);
      end
      clear_adjustments();

      note($sformatf("case %s: %0d symbols, report on %0d, CTRL %02h, spacing %0d, %0d writes, %0d read-backs, drop %0d/%0d",
                     name, symbol_count, report_symbol, case_control, spacing, write_count, final_count,
                     dropped_symbol, dropped_beat));
    endtask

    // ------------------------------------------------------------------
    // Tone bus schedule

    static task inject(int at_cycle, logic [2:0] kind);
      int position;
      position = 0;
      while (position < injection_cycles.size() && injection_cycles[position] < at_cycle) begin
        position++;
      end
      injection_cycles.insert(position, at_cycle);
      injection_kinds.insert(position, kind);
    endtask

    static task schedule_symbol(int symbol, int lead);
      if (lead <= cycle + 1) begin
        stop_with_failure($sformatf("symbol %0d scheduled too late", symbol));
      end
      scheduled_symbols.push_back(symbol);
      scheduled_leads.push_back(lead);
      planned_lead[symbol] = lead;
      last_planned_lead = lead;
    endtask

    static task schedule_case_symbols(int first_symbol, int last_symbol, int first_lead, int lead_spacing);
      for (int symbol = first_symbol; symbol <= last_symbol; symbol++) begin
        schedule_symbol(symbol, first_lead + (symbol - first_symbol) * lead_spacing);
      end
    endtask

    static task wait_symbols_done();
      int deadline;
      deadline = last_planned_lead + BEATS * TONE_INTERVAL + LATENCY + 400;
      while (scheduled_symbols.size() > 0 || active_symbol >= 0 || expected_beats.size() > 0) begin
        @(negedge clk);
        if (cycle > deadline) begin
          stop_with_failure("symbols did not complete");
        end
      end
      repeat (24) @(negedge clk);
    endtask

    // ------------------------------------------------------------------
    // Error stream readiness

    static task set_ready_pattern(int percent, int run_minimum, int run_maximum, int stall_minimum, int stall_maximum);
      ready_percent = percent;
      ready_run_minimum = run_minimum;
      ready_run_maximum = run_maximum;
      ready_stall_minimum = stall_minimum;
      ready_stall_maximum = stall_maximum;
      ready_phase_left = 0;
      ready_stalling = 1'b1;
    endtask

    // ------------------------------------------------------------------
    // Register access

    static task ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                                input logic [2:0] size, input bit select, input logic [1:0] kind,
                                output logic [31:0] read_data, output int response, output int wait_states);
      request_write = write;
      request_address = address;
      request_data = write_data;
      request_size = size;
      request_select = select;
      request_kind = kind;
      request_pending = 1'b1;
      wait (request_pending == 1'b0);
      read_data = result_data;
      response = result_response;
      wait_states = result_wait_states;
    endtask

    static task write_register(logic [11:0] address, logic [31:0] data);
      logic [31:0] ignored;
      int response;
      int wait_states;
      ahb_transfer(1'b1, address, data, SIZE_WORD, 1'b1, TRANSFER_NONSEQ, ignored, response, wait_states);
      if (response != RESPONSE_OKAY) begin
        fail($sformatf("write of %08h to %03h: response %0d", data, address, response));
      end
    endtask

    static task read_register(logic [11:0] address, output logic [31:0] data);
      int response;
      int wait_states;
      ahb_transfer(1'b0, address, '0, SIZE_WORD, 1'b1, TRANSFER_NONSEQ, data, response, wait_states);
      if (response != RESPONSE_OKAY) begin
        fail($sformatf("read of %03h: response %0d", address, response));
      end
    endtask

    // Write REPORTSTEP while no report is armed or draining
    static task write_step(logic [31:0] value);
      write_register(REPORTSTEP_ADDRESS, value);
      step_register = int'(value & STEP_MASK);
    endtask

    static task expect_register(logic [11:0] address, logic [31:0] expected, string what);
      logic [31:0] data;
      read_register(address, data);
      if (data !== expected) begin
        fail($sformatf("%s at %03h: read %08h, expected %08h", what, address, data, expected));
      end
    endtask

    // Read TOPSTATUS with ALIGN low and ARMLOST as the run left it
    static task expect_topstatus(string what);
      expect_register(TOPSTATUS_ADDRESS, arm_lost_expected ? ARMLOST : 32'h0, {"TOPSTATUS ", what});
    endtask

    static task expect_response(bit write, logic [11:0] address, logic [2:0] size, int expected, string what);
      logic [31:0] data;
      int response;
      int wait_states;
      ahb_transfer(write, address, 32'hFFFF_FFFF, size, 1'b1, TRANSFER_NONSEQ, data, response, wait_states);
      if (response != expected) begin
        fail($sformatf("%s at %03h: response %0d, expected %0d", what, address, response, expected));
      end
    endtask

    // ------------------------------------------------------------------
    // Resets and bring-up

    static task assert_main_reset();
      rst_n = 1'b0;
      monitors_enabled = 1'b1;
      forget_main_domain();
    endtask

    static task release_main_reset();
      rst_n = 1'b1;
      main_reset_released_at = cycle;
    endtask

    static task pulse_main_reset(realtime length);
      assert_main_reset();
      #(length);
      release_main_reset();
    endtask

    static task assert_ahb_reset();
      hresetn = 1'b0;
      ahb_free_at = -1;
    endtask

    // Release on a falling edge, so that a transfer can start in the first cycle.
    static task release_ahb_reset_after_minimum();
      realtime start;
      start = $realtime;
      repeat (4) @(posedge hclk);
      while ($realtime - start < 4 * ahb_period) begin
        @(posedge hclk);
      end
      @(negedge hclk);
      hresetn = 1'b1;
      ahb_free_at = $realtime;
    endtask

    static task pulse_both_resets();
      assert_main_reset();
      assert_ahb_reset();
      fork
        begin
          #(main_reset_minimum());
          release_main_reset();
        end
      join_none
      release_ahb_reset_after_minimum();
      wait (rst_n === 1'b1);
    endtask

    static task wait_main_ready();
      logic [31:0] data;
      int response;
      int wait_states;
      for (int attempt = 0; attempt < 200; attempt++) begin
        if (hresetn !== 1'b1) begin
          wait (hresetn === 1'b1);
        end
        ahb_transfer(1'b0, REPORT_ADDRESS, '0, SIZE_WORD, 1'b1, TRANSFER_NONSEQ, data, response, wait_states);
        if (response == RESPONSE_OKAY) begin
          return;
        end
      end
      stop_with_failure("main domain never answered after reset");
    endtask

    // Run the clocks before the first reset. From a random start, a reset made inside the design (the top's
    // delayed release) may start low, and its flops reset only on a falling edge in simulation.
    static task bring_up(bit minimum);
      repeat (12) @(negedge clk);
      #(1ns);
      if (minimum) begin
        note("both resets together at their minimum length");
        pulse_both_resets();
      end else begin
        note("both resets asserted");
        assert_main_reset();
        assert_ahb_reset();
        #(20 * clock_period);
        release_main_reset();
        release_ahb_reset_after_minimum();
      end
      wait_main_ready();
      check_id();
      check_reset_values();
      note("design out of reset");
    endtask

    static task check_id();
      logic [31:0] data;
      int response;
      int wait_states;
      ahb_transfer(1'b0, ID_ADDRESS, '0, SIZE_WORD, 1'b1, TRANSFER_NONSEQ, data, response, wait_states);
      if (response != RESPONSE_OKAY || data !== ID_VALUE || wait_states != 0) begin
        fail($sformatf("ID read: response %0d, %08h, %0d wait states", response, data, wait_states));
      end
    endtask

    // ------------------------------------------------------------------
    // Band registers and commands

    static task check_status(int band, int busy, int state);
      logic [31:0] data;
      logic [2:0] expected;
      logic [2:0] care;
      if (cycle - last_sticky_event < 24) begin
        fail("bench read STATUS too soon after a protocol event");
      end
      read_register(band_register(band, STATUS_OFFSET), data);
      expected = expected_sticky[band];
      care = ~sticky_unknown[band];
      if ((data[2:0] & care) !== (expected & care)) begin
        fail($sformatf("band %0d STATUS %08h: sticky bits %03b, expected %03b", band, data, data[2:0], expected));
      end
      if (busy != UNCHECKED && data[8] !== busy[0]) begin
        fail($sformatf("band %0d STATUS %08h: BUSY %b, expected %0d", band, data, data[8], busy));
      end
      if (state != UNCHECKED && data[10:9] !== state[1:0]) begin
        fail($sformatf("band %0d STATUS %08h: report state %0d, expected %0d", band, data, data[10:9], state));
      end
      if ((data & ~STATUS_MASK) !== '0) begin
        fail($sformatf("band %0d STATUS %08h: unlisted bits set", band, data));
      end
    endtask

    static task check_all_status(int busy, int state);
      for (int band = 0; band < BANDS; band++) begin
        check_status(band, busy, state);
      end
    endtask

    static task clear_sticky(int band);
      write_register(band_register(band, STATUS_OFFSET), 32'hFFFF_FFFF);
      expected_sticky[band] = 3'b000;
      sticky_unknown[band] = 3'b000;
    endtask

    static task clear_all_sticky();
      for (int band = 0; band < BANDS; band++) begin
        clear_sticky(band);
      end
    endtask

    static task write_control(logic [31:0] control);
      for (int band = 0; band < BANDS; band++) begin
        write_register(band_register(band, CTRL_OFFSET), control);
      end
    endtask

    static task wait_command_done(int band, int timeout_cycles);
      logic [31:0] data;
      int deadline;
      deadline = cycle + timeout_cycles;
      read_register(band_register(band, CMD_OFFSET), data);
      while (data === 32'h0000_0001) begin
        if (cycle > deadline) begin
          stop_with_failure($sformatf("band %0d command still pending after %0d cycles", band, timeout_cycles));
        end
        read_register(band_register(band, CMD_OFFSET), data);
      end
      if (data !== 32'h0000_0000) begin
        fail($sformatf("band %0d CMD reads %08h", band, data));
      end
      band_pending[band] = 1'b0;
    endtask

    static task ensure_band_idle(int band);
      if (band_pending[band]) begin
        wait_command_done(band, 20000);
      end
    endtask

    static task write_data_registers(int band, logic [127:0] record);
      for (int word = 0; word < 4; word++) begin
        write_register(band_register(band, DATA_OFFSET + 12'(4 * word)), record[32*word +: 32]);
      end
    endtask

    static task start_command(int band, int tone, bit error_store, int command);
      write_register(band_register(band, INDEX_OFFSET), (error_store ? ERROR_STORE : 32'h0) | 32'(tone));
      write_register(band_register(band, CMD_OFFSET), 32'(command));
      band_pending[band] = 1'b1;
    endtask

    static task write_record(int band, int tone, logic [127:0] record);
      ensure_band_idle(band);
      write_data_registers(band, record);
      start_command(band, tone, 1'b0, COMMAND_WRITE);
    endtask

    static task read_data_registers(int band, output logic [127:0] record);
      logic [31:0] data;
      for (int word = 0; word < 4; word++) begin
        read_register(band_register(band, DATA_OFFSET + 12'(4 * word)), data);
        record[32*word +: 32] = data;
      end
    endtask

    static task read_record(int band, int tone, output logic [127:0] record);
      ensure_band_idle(band);
      start_command(band, tone, 1'b0, COMMAND_READ);
      wait_command_done(band, 20000);
      read_data_registers(band, record);
    endtask

    static task expect_record(int band, int tone, logic [127:0] expected, string what);
      logic [127:0] record;
      read_record(band, tone, record);
      if (record !== expected) begin
        fail($sformatf("%s: band %0d tone %0d record %032h, expected %032h", what, band, tone, record, expected));
      end
    endtask

    static task read_error_word(int band, int tone, output logic [31:0] word);
      logic [127:0] record;
      ensure_band_idle(band);
      start_command(band, tone, 1'b1, COMMAND_READ);
      wait_command_done(band, 40000);
      read_data_registers(band, record);
      if (record[127:32] !== '0) begin
        fail($sformatf("band %0d error word %0d: DATA1 to DATA3 not cleared (%024h)", band, tone, record[127:32]));
      end
      word = record[31:0];
    endtask

    static task configure_case(logic [31:0] control);
      int global_tone;
      note($sformatf("loading case %s: CTRL %02h, FILL of every band, %0d record writes", case_name, control, write_count));

      // Set the band controls
      write_control(control);

      // Fill the four bands at once
      for (int band = 0; band < BANDS; band++) begin
        ensure_band_idle(band);
        write_data_registers(band, fill_records[band]);
        start_command(band, 0, 1'b0, COMMAND_FILL);
      end
      for (int band = 0; band < BANDS; band++) begin
        wait_command_done(band, 6000);
      end

      // Write the single records
      for (int i = 0; i < write_count; i++) begin
        global_tone = int'(write_lines[i][139:128]);
        write_record(global_tone / TONES, global_tone % TONES, write_lines[i][127:0]);
      end
      for (int band = 0; band < BANDS; band++) begin
        ensure_band_idle(band);
      end
    endtask

    // ------------------------------------------------------------------
    // Reports and read-back

    // Expect a report at the step that REPORTSTEP holds
    static task expect_report();
      report_expected = 1'b1;
      report_step = step_register;
      report_length = REPORT_WORDS >> report_step;
      report_received = 0;
      report_started_at = -1;
      report_ended_at = -1;
    endtask

    static task arm_report_for(int symbol);
      int lead;
      int previous_end;
      int arm_at;
      logic [31:0] data;
      lead = planned_lead[symbol];

      // Arm after the previous symbol, or inside it when the gap is too short for a register write
      arm_at = cycle;
      if (symbol > 0 && planned_lead[symbol - 1] < lead && planned_lead[symbol - 1] > cycle - 2 * BEATS * TONE_INTERVAL) begin
        previous_end = planned_lead[symbol - 1] + TONES * TONE_INTERVAL + LATENCY;
        if (lead - previous_end >= 400) begin
          arm_at = previous_end + 8;
        end else begin
          arm_at = planned_lead[symbol - 1] + 512 * TONE_INTERVAL;
        end
      end
      wait_cycle(arm_at);
      note($sformatf("arming the report for symbol %0d at step %0d", symbol, step_register));
      expect_report();
      write_register(REPORT_ADDRESS, 32'h0000_0001);
      if (cycle > lead - 4) begin
        fail("report armed too late for its symbol");
      end

      // Check the armed state while there is time
      if (lead - cycle > 120) begin
        read_register(REPORT_ADDRESS, data);
        if (data !== 32'h0000_0001) begin
          fail($sformatf("REPORT reads %08h after arming", data));
        end
      end
    endtask

    static task wait_report_done(int timeout_cycles);
      int deadline;
      bit draining_seen;
      logic [31:0] data;
      deadline = cycle + timeout_cycles;
      draining_seen = 1'b0;
      while (report_expected && report_received < report_length) begin
        if (!draining_seen && report_received > 16 && report_received < report_length - 256) begin
          read_register(REPORT_ADDRESS, data);
          if (report_received < report_length - 16 && data[1] !== 1'b1) begin
            fail($sformatf("REPORT reads %08h while the report drains", data));
          end
          draining_seen = 1'b1;
        end
        @(negedge clk);
        if (cycle > deadline) begin
          stop_with_failure($sformatf("report incomplete after %0d cycles: %0d words", timeout_cycles, report_received));
        end
      end
      if (report_expected) begin
        note($sformatf("report complete: %0d words at step %0d from cycle %0d to %0d", report_received, report_step,
                       report_started_at, report_ended_at));
        repeat (16) @(negedge clk);
        expect_register(REPORT_ADDRESS, 32'h0, "REPORT after the report");
        expect_topstatus("after the report");
        report_expected = 1'b0;
      end
    endtask

    static task check_final_records();
      int global_tone;
      int checked;
      logic [127:0] expected;
      checked = 0;
      for (int i = 0; i < final_count; i++) begin
        global_tone = int'(final_lines[i][139:128]);
        if (!final_skip[global_tone]) begin
          expected = final_override_valid[global_tone] ? final_override[global_tone] : final_lines[i][127:0];
          expect_record(global_tone / TONES, global_tone % TONES, expected, "final record");
          checked++;
        end
      end
      note($sformatf("%0d final records read back", checked));
    endtask

    static task check_reset_values();
      expect_register(REPORT_ADDRESS, 32'h0, "REPORT after reset");
      expect_register(TOPSTATUS_ADDRESS, 32'h0, "TOPSTATUS after reset");
      expect_register(REPORTSTEP_ADDRESS, 32'h0, "REPORTSTEP after reset");
      for (int band = 0; band < BANDS; band++) begin
        expect_register(band_register(band, CTRL_OFFSET), 32'h0, "CTRL after reset");
        check_status(band, 0, STATE_IDLE);
        expect_register(band_register(band, INDEX_OFFSET), 32'h0, "INDEX after reset");
        expect_register(band_register(band, CMD_OFFSET), 32'h0, "CMD after reset");
        for (int word = 0; word < 4; word++) begin
          expect_register(band_register(band, DATA_OFFSET + 12'(4 * word)), 32'h0, "DATA after reset");
        end
      end
    endtask

    static task check_end();
      note("final checks");
      if (scheduled_symbols.size() > 0 || active_symbol >= 0 || expected_beats.size() > 0) begin
        fail("symbols still in flight at the end");
      end
      if (report_expected && report_received != report_length) begin
        fail($sformatf("report incomplete: %0d words", report_received));
      end
      expect_register(TOPSTATUS_ADDRESS, 32'h0, "TOPSTATUS at the end");
      expect_register(REPORT_ADDRESS, 32'h0, "REPORT at the end");
      check_all_status(0, STATE_IDLE);
    endtask

    static task finish_run();
      note($sformatf("%0d equalized beats and %0d AHB transfers checked", beats_checked, ahb_transfers));
      if (error_count == 0) begin
        $display("BENCH PASS");
        $finish;
      end else begin
        $display("BENCH FAIL: %0d errors", error_count);
        $fatal(1, "testbench failed");
      end
    endtask

    // ------------------------------------------------------------------
    // Run: workload

    static task test_workload();
      int first_lead;
      int active_index;
      int idle_from;
      int idle_to;
      int spread;
      int largest;
      int smallest;

      load_case("workload");
      configure_case(case_control);
      set_ready_pattern(75, 200, 1500, 20, 300);

      // Send the symbols with idle gaps
      first_lead = cycle + 2000;
      note($sformatf("sending %0d symbols, %0d cycles apart", symbol_count, spacing));
      schedule_case_symbols(0, symbol_count - 1, first_lead, spacing);
      if (report_symbol >= 0) begin
        arm_report_for(report_symbol);
      end
      wait_symbols_done();
      wait_report_done(60000);
      check_final_records();

      // Place the power windows around the report symbol
      if (report_symbol < 0 || report_symbol + 1 >= symbol_count) begin
        fail("workload case has no symbol after its report symbol");
        return;
      end
      active_index = report_symbol + 1;
      idle_from = last_eq_cycle_of[report_symbol];
      idle_to = lead_cycle_of[active_index] - 16;
      if (report_started_at < idle_from || report_ended_at > idle_to) begin
        fail($sformatf("report drained from cycle %0d to %0d, outside the idle window %0d to %0d",
                       report_started_at, report_ended_at, idle_from, idle_to));
      end

      // Work out the latency figures
      largest = -1;
      smallest = 1 << 30;
      for (int band = 0; band < BANDS; band++) begin
        if (band_latency[band] < 0) begin
          fail($sformatf("latency of band %0d not measured", band));
        end
        if (band_latency[band] > largest) begin
          largest = band_latency[band];
        end
        if (band_latency[band] < smallest) begin
          smallest = band_latency[band];
        end
      end
      spread = largest - smallest;

      $display("FIGURE latency %0d", largest);
      $display("FIGURE latency_spread %0d", spread);
      $display("FIGURE symbol_cycles %0d", symbol_cycles_largest);
      $display("FIGURE active_from_ns %0d", $rtoi(lead_time_of[active_index] / 1ns));
      $display("FIGURE active_to_ns %0d", $rtoi(last_eq_time_of[active_index] / 1ns));
      $display("FIGURE idle_from_ns %0d", $rtoi(last_eq_time_of[report_symbol] / 1ns));
      $display("FIGURE idle_to_ns %0d", $rtoi((lead_time_of[active_index] - 16 * clock_period) / 1ns));
    endtask

    // ------------------------------------------------------------------
    // Run: loadings

    static task test_loadings();
      load_case("loadings");
      configure_case(case_control);
      set_ready_pattern(85, 300, 2000, 5, 60);
      note($sformatf("sending %0d symbols at %0d-cycle spacing", symbol_count, spacing));
      schedule_case_symbols(0, symbol_count - 1, cycle + 500, spacing);
      if (report_symbol >= 0) begin
        arm_report_for(report_symbol);
      end
      wait_symbols_done();
      wait_report_done(40000);
      check_final_records();
    endtask

    // ------------------------------------------------------------------
    // Run: reset_main

    static task test_reset_main();
      logic [31:0] data;
      logic [31:0] value;
      logic [127:0] old_record;
      logic [127:0] new_record;
      logic [127:0] pattern;
      logic [127:0] record;
      int response;
      int wait_states;
      int errors_seen;
      int okays_seen;
      int lead;
      int band;
      int tone;
      bit new_seen;
      bit old_seen;
      int tones_checked [$];

      load_case("protocol");
      configure_case(case_control & ~32'h1);

      // Answer the AHB while the main domain is in reset
      note("main reset alone: AHB answers during reset");
      @(negedge clk);
      #(0.3 * clock_period);
      assert_main_reset();
      repeat (2) @(negedge hclk);
      check_id();
      expect_response(1'b0, band_register(1, CTRL_OFFSET), SIZE_WORD, RESPONSE_ERROR, "CTRL read in reset");
      expect_response(1'b1, band_register(2, DATA_OFFSET), SIZE_WORD, RESPONSE_ERROR, "DATA0 write in reset");
      expect_response(1'b0, REPORT_ADDRESS, SIZE_WORD, RESPONSE_ERROR, "REPORT read in reset");
      expect_response(1'b1, REPORT_ADDRESS, SIZE_WORD, RESPONSE_ERROR, "REPORT write in reset");
      expect_response(1'b0, TOPSTATUS_ADDRESS, SIZE_WORD, RESPONSE_ERROR, "TOPSTATUS read in reset");
      check_id();
      repeat (4) @(negedge clk);
      release_main_reset();
      wait_main_ready();

      // Access a band register right after minimum-length resets
      note("main reset at minimum length, then a band register access in each of the first hclk cycles");
      errors_seen = 0;
      okays_seen = 0;
      for (int point = 0; point < 12; point++) begin
        band = point % BANDS;
        value = 32'h5A00_0000 | 32'(point << 8) | 32'(band);
        @(negedge clk);
        #((0.1 + 0.07 * point) * clock_period);
        pulse_main_reset(main_reset_minimum());
        repeat (point + 1) @(negedge hclk);
        ahb_free_at = $realtime;
        ahb_transfer(1'b1, band_register(band, DATA_OFFSET + 12'h4), value, SIZE_WORD, 1'b1, TRANSFER_NONSEQ,
                     data, response, wait_states);
        if (response == RESPONSE_OKAY) begin
          okays_seen++;
        end else begin
          errors_seen++;
        end
        wait_main_ready();
        expect_register(band_register(band, DATA_OFFSET + 12'h4), response == RESPONSE_OKAY ? value : 32'h0,
                        "DATA1 after an access in the first cycles");
        expect_register(band_register(band, CTRL_OFFSET), 32'h0, "CTRL after reset");
      end
      note($sformatf("first-cycle accesses: %0d ERROR, %0d OKAY", errors_seen, okays_seen));

      // Reset in mid-symbol with adaptation off
      write_control(case_control & ~32'h1);
      lead = cycle + 400;
      schedule_symbol(0, lead);
      wait_cycle(slot_cycle(lead, 600));
      #(0.41 * clock_period);
      note("main reset in mid-symbol");
      pulse_main_reset(main_reset_minimum());
      while (active_symbol >= 0 || scheduled_symbols.size() > 0) begin
        @(negedge clk);
      end
      repeat (40) @(negedge clk);
      wait_main_ready();
      check_all_status(0, STATE_IDLE);
      clear_all_sticky();
      write_control(case_control & ~32'h1);

      // Check that the tap stores kept every record
      note("tap stores kept over the reset");
      tones_checked = {0, 1, 2, 511, 596, 597, 598, 599, 600, 601, 602, 603, 604, 1022, 1023};
      for (band = 0; band < BANDS; band++) begin
        foreach (tones_checked[i]) begin
          expect_record(band, tones_checked[i], initial_record(band, tones_checked[i]), "record after reset");
        end
      end
      for (int i = 0; i < write_count; i++) begin
        tone = int'(write_lines[i][139:128]);
        expect_record(tone / TONES, tone % TONES, initial_record(tone / TONES, tone % TONES), "written record after reset");
      end

      // Reset in mid-command: a single write
      note("main reset in mid-command: WRITE");
      old_record = initial_record(1, 700);
      new_record = random_record(4'h5, 4'h2);
      ensure_band_idle(1);
      write_data_registers(1, new_record);
      start_command(1, 700, 1'b0, COMMAND_WRITE);
      #(0.2 * clock_period);
      pulse_main_reset(main_reset_minimum());
      wait_main_ready();
      expect_register(band_register(1, CMD_OFFSET), 32'h0, "CMD after reset");
      read_record(1, 700, record);
      if (record !== old_record && record !== new_record) begin
        fail($sformatf("record written across a reset is %032h", record));
      end
      expect_record(1, 699, initial_record(1, 699), "neighbour of a write cut by reset");
      expect_record(1, 701, initial_record(1, 701), "neighbour of a write cut by reset");

      // Reset in mid-command: a fill
      note("main reset in mid-command: FILL");
      pattern = random_record(4'h7, 4'h1);
      ensure_band_idle(2);
      write_data_registers(2, pattern);
      start_command(2, 0, 1'b0, COMMAND_FILL);
      repeat (300) @(negedge clk);
      #(0.33 * clock_period);
      pulse_main_reset(main_reset_minimum());
      wait_main_ready();
      old_seen = 1'b0;
      for (tone = 0; tone < TONES; tone += 64) begin
        read_record(2, tone, record);
        if (record === pattern) begin
          if (old_seen) begin
            fail($sformatf("interrupted FILL wrote tone %0d after an unwritten tone", tone));
          end
        end else if (record === initial_record(2, tone)) begin
          old_seen = 1'b1;
        end else begin
          fail($sformatf("band 2 tone %0d after an interrupted FILL: %032h", tone, record));
        end
        if (tone == 0 && record !== pattern) begin
          fail("interrupted FILL did not write tone 0 in 300 cycles");
        end
      end
      expect_record(2, TONES - 1, initial_record(2, TONES - 1), "last tone after an interrupted FILL");

      // Reset while a transfer waits on the main domain
      note("main reset while an AHB transfer waits on the main domain");
      for (int point = 0; point < 5; point++) begin
        @(negedge hclk);
        ahb_free_at = $realtime;
        cut_delay = (25 + 20 * point) * 1ns;
        cut_reset_done = 1'b0;
        fork
          begin
            #(cut_delay);
            assert_main_reset();
            cut_reset_done = 1'b1;
          end
        join_none
        ahb_transfer(1'b0, band_register(3, STATUS_OFFSET), '0, SIZE_WORD, 1'b1, TRANSFER_NONSEQ, data, response, wait_states);
        if (point < 3 && response != RESPONSE_ERROR) begin
          fail($sformatf("transfer cut by a main reset after %0.0f ns: response %0d", cut_delay / 1ns, response));
        end
        if (response == RESPONSE_OKAY && data !== 32'h0) begin
          fail($sformatf("STATUS read before a reset: %08h", data));
        end
        wait (cut_reset_done);
        #(main_reset_minimum());
        release_main_reset();
        wait_main_ready();
      end

      // Reset during the report drain
      note("main reset during the report drain");
      configure_case(case_control);
      set_ready_pattern(60, 100, 400, 5, 40);
      lead = cycle + 600;
      schedule_symbol(0, lead);
      arm_report_for(0);
      while (report_received < 1500) begin
        @(negedge clk);
        if (cycle > lead + 60000) begin
          stop_with_failure("report did not start");
        end
      end
      // Let the stream run free so that the band's read port is mid-burst at the reset
      set_ready_pattern(100, 2000, 2000, 1, 1);
      repeat (40) @(negedge clk);
      #(0.27 * clock_period);
      pulse_main_reset(main_reset_minimum());
      set_ready_pattern(60, 100, 400, 5, 40);
      repeat (40) @(negedge clk);
      wait_main_ready();
      expect_register(REPORT_ADDRESS, 32'h0, "REPORT after a reset during the drain");
      check_all_status(0, STATE_IDLE);

      // Check that the error stores kept the captured words
      note("error stores kept over the reset");
      for (band = 0; band < BANDS; band++) begin
        foreach (tones_checked[i]) begin
          read_error_word(band, tones_checked[i], data);
          if (data !== error_words[band * TONES + tones_checked[i]]) begin
            fail($sformatf("band %0d error word %0d after reset: %08h, expected %08h", band, tones_checked[i],
                           data, error_words[band * TONES + tones_checked[i]]));
          end
        end
      end

      // Run the next symbol on the kept records
      note("next symbol after the reset, on the kept records");
      write_control(case_control);
      schedule_symbol(1, cycle + 300);
      wait_symbols_done();
      check_final_records();

      // Run a full report after the reset
      note("full report after the reset");
      configure_case(case_control);
      schedule_symbol(0, cycle + 600);
      arm_report_for(0);
      wait_symbols_done();
      wait_report_done(40000);
    endtask

    // ------------------------------------------------------------------
    // Run: reset_read

    // Start a main reset of the minimum length at a delay from now, without waiting for it
    static task start_cut_reset(realtime delay);
      cut_delay = delay;
      cut_reset_done = 1'b0;
      fork
        begin
          #(cut_delay);
          cut_reset_time = $realtime;
          pulse_main_reset(main_reset_minimum());
          cut_reset_done = 1'b1;
        end
      join_none
    endtask

    // An OKAY is settled at the rising edge before the one that takes it
    // The slave sees a main reset through a two-stage synchronizer of hclk, so a transfer whose
    // acknowledge is already on its way may still settle OKAY up to three hclk periods after the
    // reset asserts, never later.
    static function bit settled_in_time();
      return okay_settled_at < cut_reset_time + 3 * ahb_period;
    endfunction

    static function string settled_text(int response);
      if (response != RESPONSE_OKAY) begin
        return "not an answer of the bus";
      end
      if (cut_reset_time < okay_settled_at) begin
        return $sformatf("OKAY settled %0.1f ns after the reset asserted", (okay_settled_at - cut_reset_time) / 1ns);
      end
      return $sformatf("OKAY settled %0.1f ns before the reset asserted", (cut_reset_time - okay_settled_at) / 1ns);
    endfunction

    // Run one transfer whose address phase opens at the next rising edge of hclk
    static task cut_transfer(int start_cycle, real fraction, bit write, logic [11:0] address, logic [31:0] value,
                             output logic [31:0] data, output int response);
      int wait_states;
      @(posedge hclk);
      start_cut_reset((start_cycle + fraction) * ahb_period);
      @(negedge hclk);
      ahb_free_at = $realtime;
      ahb_transfer(write, address, value, SIZE_WORD, 1'b1, TRANSFER_NONSEQ, data, response, wait_states);
      wait (cut_reset_done);
      wait_main_ready();
    endtask

    static task test_reset_read();
      logic [11:0] offsets [0:3];
      logic [31:0] masks [0:3];
      realtime shifts [0:2];
      real fractions [0:3];
      logic [11:0] address;
      logic [31:0] value;
      logic [31:0] data;
      logic [127:0] old_record;
      logic [127:0] new_record;
      logic [127:0] record;
      int response;
      int wait_states;
      int last_cycle;
      int point;
      int band;
      int tone;
      int read_errors;
      int read_okays;
      int write_errors;
      int write_okays;
      int landed;

      load_case("short");
      configure_case(case_control & ~32'h1);
      offsets[0] = CTRL_OFFSET;
      masks[0] = CTRL_MASK;
      offsets[1] = INDEX_OFFSET;
      masks[1] = INDEX_MASK;
      offsets[2] = DATA_OFFSET;
      masks[2] = 32'hFFFF_FFFF;
      offsets[3] = DATA_OFFSET + 12'hC;
      masks[3] = 32'hFFFF_FFFF;
      shifts[0] = 0ns;
      shifts[1] = 3.3ns;
      shifts[2] = 2.6ns;
      fractions[0] = 0.1;
      fractions[1] = 0.35;
      fractions[2] = 0.6;
      fractions[3] = 0.85;

      // Reads of a register that holds a value, with the reset starting in each hclk cycle of the transfer
      note("main reset of minimum length in each hclk cycle of a register read");
      point = 0;
      read_errors = 0;
      read_okays = 0;
      for (int phase = 0; phase < 3; phase++) begin
        shift_ahb_clock(shifts[phase]);
        ahb_transfer(1'b0, band_register(0, DATA_OFFSET), '0, SIZE_WORD, 1'b1, TRANSFER_NONSEQ, data, response, wait_states);
        last_cycle = wait_states + 2;
        @(posedge hclk);
        note($sformatf("hclk rises %0.1f ns after clk: reads of %0d wait states, reset started in cycles 0 to %0d",
                       ($realtime - clock_rise_time) / 1ns, wait_states, last_cycle));
        for (int start_cycle = 0; start_cycle <= last_cycle; start_cycle++) begin
          foreach (fractions[f]) begin
            band = point % BANDS;
            address = band_register(band, offsets[(point / BANDS) % 4]);
            value = (32'h6B00_0000 | 32'(point * 32'h0001_0203 + 32'h11)) & masks[(point / BANDS) % 4];
            write_register(address, value);
            cut_transfer(start_cycle, fractions[f], 1'b0, address, '0, data, response);
            if (response == RESPONSE_ERROR) begin
              read_errors++;
            end else if (response == RESPONSE_OKAY && data === value && settled_in_time()) begin
              read_okays++;
            end else begin
              fail($sformatf("read of %03h with a main reset %0.1f ns after its address phase opened: response %0d, %08h, held %08h, %s",
                             address, cut_delay / 1ns, response, data, value, settled_text(response)));
            end
            expect_register(address, 32'h0, "register after the main reset");
            point++;
          end
        end
      end
      note($sformatf("cut reads: %0d ERROR, %0d OKAY with the value held before the reset", read_errors, read_okays));
      if (read_errors == 0 || read_okays == 0) begin
        fail("the cut reads did not reach both outcomes");
      end

      // The main reset clears every register, so a cut write to a plain register reads zero afterwards whether
      // it landed or not. The write of CMD starts a command on a tap store, which the reset does not clear, so
      // its record is found written once or not at all. A copy of the write that arrived after the reset would
      // run on the cleared INDEX and DATA, and write zeros into tone 0, which is checked as well.
      note("main reset of minimum length in each hclk cycle of a CMD write");
      point = 0;
      write_errors = 0;
      write_okays = 0;
      landed = 0;
      for (int phase = 0; phase < 3; phase++) begin
        shift_ahb_clock(shifts[(phase + 1) % 3]);
        ahb_transfer(1'b1, band_register(0, DATA_OFFSET), '0, SIZE_WORD, 1'b1, TRANSFER_NONSEQ, data, response, wait_states);
        last_cycle = wait_states + 2;
        for (int start_cycle = 0; start_cycle <= last_cycle; start_cycle++) begin
          foreach (fractions[f]) begin
            band = point % BANDS;
            tone = 200 + point;
            old_record = initial_record(band, tone);
            new_record = random_record(4'h9, 4'h3);
            ensure_band_idle(band);
            write_data_registers(band, new_record);
            write_register(band_register(band, INDEX_OFFSET), 32'(tone));
            cut_transfer(start_cycle, fractions[f], 1'b1, band_register(band, CMD_OFFSET), 32'(COMMAND_WRITE), data, response);
            if (response == RESPONSE_ERROR) begin
              write_errors++;
            end else if (response == RESPONSE_OKAY && settled_in_time()) begin
              write_okays++;
            end else begin
              fail($sformatf("CMD write with a main reset %0.1f ns after its address phase opened: response %0d, %s",
                             cut_delay / 1ns, response, settled_text(response)));
            end

            // Find the cleared registers and the record old or new
            expect_register(band_register(band, CMD_OFFSET), 32'h0, "CMD after the main reset");
            expect_register(band_register(band, INDEX_OFFSET), 32'h0, "INDEX after the main reset");
            expect_register(band_register(band, DATA_OFFSET), 32'h0, "DATA0 after the main reset");
            read_record(band, tone, record);
            if (record === new_record) begin
              landed++;
            end else if (record !== old_record) begin
              fail($sformatf("band %0d tone %0d after a WRITE cut %0.1f ns into its transfer: %032h, old %032h, new %032h",
                             band, tone, cut_delay / 1ns, record, old_record, new_record));
            end
            expect_record(band, 0, initial_record(band, 0), "tone 0 after a cut WRITE");
            point++;
          end
        end
      end
      note($sformatf("cut CMD writes: %0d ERROR, %0d OKAY; %0d records written once, the others not at all",
                     write_errors, write_okays, landed));
      if (write_errors == 0 || landed == 0 || landed == point) begin
        fail("the cut writes did not reach every outcome");
      end

      // Run a symbol on the records
      note("symbol after the cut writes");
      configure_case(case_control);
      schedule_case_symbols(0, symbol_count - 1, cycle + 500, spacing);
      wait_symbols_done();
      check_final_records();
    endtask

    // ------------------------------------------------------------------
    // Run: reset_bypass

    static task test_reset_bypass();
      int lead;

      load_case("short");
      configure_case(case_control);

      // Open the gates and bypass the synchronizers
      note("test_mode high with the functional clocks");
      @(negedge clk);
      test_mode = 1'b1;
      repeat (40) @(negedge clk);

      // Hold the main reset while the AHB refuses main-domain registers
      #(0.3 * clock_period);
      assert_main_reset();
      lead = cycle + 12;
      schedule_symbol(0, lead);
      expect_response(1'b0, band_register(2, CTRL_OFFSET), SIZE_WORD, RESPONSE_ERROR, "CTRL read in reset in test mode");
      check_id();

      // Release in the cycle that puts the leading beat on the bus. The synchronized release would hold the
      // top's input register in reset for seven more edges and lose the beat, so the symbol shows the bypass.
      wait_cycle(lead);
      release_main_reset();
      note($sformatf("main reset released in cycle %0d, with the leading beat on the bus", cycle));
      wait_symbols_done();
      check_reset_values();
      note($sformatf("symbol 0 equalized from the first cycle after the release, %0d beats", beats_checked));

      // Return to the functional mode
      @(negedge clk);
      test_mode = 1'b0;
      repeat (40) @(negedge clk);
      note("functional mode again: the case from its start");
      configure_case(case_control);
      schedule_case_symbols(0, symbol_count - 1, cycle + 500, spacing);
      wait_symbols_done();
      check_final_records();
    endtask

    // ------------------------------------------------------------------
    // Run: reset_ahb

    static task schedule_ahb_reset(int at_cycle, realtime delay);
      fork
        begin
          wait_cycle(at_cycle);
          #(delay);
          assert_ahb_reset();
          release_ahb_reset_after_minimum();
        end
      join_none
    endtask

    static task test_reset_ahb();
      logic [31:0] data;
      int response;
      int wait_states;
      int lead;
      int polls;
      int aborted;
      bit drain_reset_done;

      load_case("protocol");
      configure_case(case_control);
      set_ready_pattern(70, 100, 800, 10, 200);

      // Run traffic while AHB resets come and go
      note("AHB resets during tone traffic, register polling and the report drain");
      lead = cycle + 800;
      schedule_case_symbols(0, symbol_count - 1, lead, spacing);
      if (report_symbol >= 0) begin
        arm_report_for(report_symbol);
      end
      schedule_ahb_reset(slot_cycle(lead, 100), 0.37 * clock_period);
      schedule_ahb_reset(slot_cycle(lead, 700), 0.81 * clock_period);
      schedule_ahb_reset(lead + spacing - 3000, 0.55 * clock_period);
      drain_reset_done = 1'b0;
      polls = 0;
      aborted = 0;
      while (scheduled_symbols.size() > 0 || active_symbol >= 0 || expected_beats.size() > 0 ||
             (report_expected && report_received < report_length)) begin
        if (!drain_reset_done && report_received >= 1000) begin
          schedule_ahb_reset(cycle + 3, 0.19 * clock_period);
          drain_reset_done = 1'b1;
        end
        ahb_transfer(1'b0, band_register(polls % BANDS, STATUS_OFFSET), '0, SIZE_WORD, 1'b1, TRANSFER_NONSEQ,
                     data, response, wait_states);
        if (response == RESPONSE_ABORTED) begin
          aborted++;
          wait (hresetn === 1'b1);
        end else if (response != RESPONSE_OKAY) begin
          fail("STATUS poll answered ERROR with the main domain running");
        end else if ((data & ~STATUS_MASK) !== '0) begin
          fail($sformatf("STATUS poll read %08h", data));
        end
        polls++;
        if (cycle > last_planned_lead + 80000) begin
          stop_with_failure("traffic did not complete");
        end
      end
      note($sformatf("%0d STATUS polls, %0d cut by an AHB reset", polls, aborted));
      if (!drain_reset_done) begin
        fail("no AHB reset during the report drain");
      end
      wait_report_done(10000);
      repeat (40) @(negedge clk);
      check_all_status(0, STATE_IDLE);
      clear_all_sticky();
      check_final_records();

      // Check the register map
      check_register_map();

      // Cut a register write in every cycle of its crossing
      sweep_cut_writes();

      // Serve transfers in the first cycle after hresetn rises
      note("AHB transfers in the first cycle after hresetn rises");
      for (int point = 0; point < 4; point++) begin
        @(negedge hclk);
        #((0.2 + 0.15 * point) * ahb_period);
        assert_ahb_reset();
        release_ahb_reset_after_minimum();
        if (point == 3) begin
          check_id();
        end else begin
          write_register(band_register(point, DATA_OFFSET), 32'h600D_0000 | 32'(point));
          expect_register(band_register(point, DATA_OFFSET), 32'h600D_0000 | 32'(point), "write in the first cycle");
          assert_ahb_reset();
          release_ahb_reset_after_minimum();
          expect_register(band_register(point, DATA_OFFSET), 32'h600D_0000 | 32'(point), "read in the first cycle");
        end
      end
    endtask

    static task check_register_map();
      logic [31:0] data;
      int response;
      int wait_states;
      note("register map: decode, sizes, read-only and unlisted bits");

      // Reject addresses outside the map
      expect_response(1'b0, 12'h010, SIZE_WORD, RESPONSE_ERROR, "read outside the map");
      expect_response(1'b1, 12'h01C, SIZE_WORD, RESPONSE_ERROR, "write outside the map");
      expect_response(1'b1, 12'h020, SIZE_WORD, RESPONSE_ERROR, "write outside the map");
      expect_response(1'b0, 12'h3FC, SIZE_WORD, RESPONSE_ERROR, "read outside the map");
      expect_response(1'b0, 12'h420, SIZE_WORD, RESPONSE_ERROR, "read outside the map");
      expect_response(1'b1, 12'h5FC, SIZE_WORD, RESPONSE_ERROR, "write outside the map");
      expect_response(1'b0, 12'h800, SIZE_WORD, RESPONSE_ERROR, "read outside the map");
      expect_response(1'b0, 12'hFFC, SIZE_WORD, RESPONSE_ERROR, "read outside the map");

      // Reject other sizes and unaligned words
      write_register(band_register(0, DATA_OFFSET), 32'h1234_5678);
      expect_response(1'b0, band_register(1, CTRL_OFFSET), SIZE_HALFWORD, RESPONSE_ERROR, "halfword read");
      expect_response(1'b1, band_register(0, DATA_OFFSET), SIZE_BYTE, RESPONSE_ERROR, "byte write");
      expect_response(1'b1, band_register(0, DATA_OFFSET), SIZE_DOUBLEWORD, RESPONSE_ERROR, "doubleword write");
      expect_response(1'b0, ID_ADDRESS, SIZE_HALFWORD, RESPONSE_ERROR, "halfword read of ID");
      expect_response(1'b0, 12'h402, SIZE_WORD, RESPONSE_ERROR, "unaligned read");
      expect_response(1'b1, band_register(0, DATA_OFFSET) + 12'h1, SIZE_WORD, RESPONSE_ERROR, "unaligned write");
      expect_register(band_register(0, DATA_OFFSET), 32'h1234_5678, "DATA0 after refused writes");

      // Ignore cycles that are not transfers
      ahb_transfer(1'b1, band_register(0, DATA_OFFSET), 32'hDEAD_0001, SIZE_WORD, 1'b0, TRANSFER_NONSEQ, data, response, wait_states);
      ahb_transfer(1'b1, band_register(0, DATA_OFFSET), 32'hDEAD_0002, SIZE_WORD, 1'b1, TRANSFER_IDLE, data, response, wait_states);
      ahb_transfer(1'b1, band_register(0, DATA_OFFSET), 32'hDEAD_0003, SIZE_WORD, 1'b1, TRANSFER_BUSY, data, response, wait_states);
      expect_register(band_register(0, DATA_OFFSET), 32'h1234_5678, "DATA0 after cycles that are not transfers");

      // Keep read-only registers and unlisted bits
      write_register(ID_ADDRESS, 32'h0);
      check_id();
      write_register(TOPSTATUS_ADDRESS, 32'hFFFF_FFFF);
      expect_register(TOPSTATUS_ADDRESS, 32'h0, "TOPSTATUS after W1C");
      write_register(REPORT_ADDRESS, 32'hFFFF_FFFE);
      expect_register(REPORT_ADDRESS, 32'h0, "REPORT after writing unlisted bits");
      expect_topstatus("after a REPORT write with bit 0 low");
      write_step(32'hFFFF_FFFF);
      expect_register(REPORTSTEP_ADDRESS, STEP_MASK, "REPORTSTEP unlisted bits");
      write_step(32'h0000_0002);
      expect_register(REPORTSTEP_ADDRESS, 32'h2, "REPORTSTEP");
      write_step(32'hFFFF_FFFD);
      expect_register(REPORTSTEP_ADDRESS, 32'h1, "REPORTSTEP unlisted bits");
      write_step(32'h0);
      expect_register(REPORTSTEP_ADDRESS, 32'h0, "REPORTSTEP cleared");
      for (int band = 0; band < BANDS; band++) begin
        write_register(band_register(band, CTRL_OFFSET), 32'hFFFF_FFFF);
        expect_register(band_register(band, CTRL_OFFSET), CTRL_MASK, "CTRL unlisted bits");
        write_register(band_register(band, INDEX_OFFSET), 32'hFFFF_FFFF);
        expect_register(band_register(band, INDEX_OFFSET), INDEX_MASK, "INDEX unlisted bits");
        clear_sticky(band);
        check_status(band, 0, STATE_IDLE);
        write_register(band_register(band, CMD_OFFSET), 32'h0000_0000);
        expect_register(band_register(band, CMD_OFFSET), 32'h0, "CMD after writing no command");
        write_register(band_register(band, DATA_OFFSET + 12'hC), 32'hFFFF_FFFF);
        expect_register(band_register(band, DATA_OFFSET + 12'hC), 32'hFFFF_FFFF, "DATA3 all bits");
        write_register(band_register(band, CTRL_OFFSET), case_control);
        write_register(band_register(band, INDEX_OFFSET), 32'h0);
      end
    endtask

    static task sweep_cut_writes();
      logic [11:0] addresses [0:REGISTER_COUNT-1];
      logic [31:0] masks [0:REGISTER_COUNT-1];
      logic [31:0] model [0:REGISTER_COUNT-1];
      int targets [0:3];
      int target;
      logic [31:0] first;
      logic [31:0] second;
      logic [31:0] data;
      int response;
      int read_response;
      int wait_states;
      int landed;
      int count;
      int base;
      note("AHB reset in every cycle of a register write crossing to the main domain");

      // List the registers
      addresses[0] = REPORT_ADDRESS;
      masks[0] = 32'h3;
      addresses[1] = TOPSTATUS_ADDRESS;
      masks[1] = 32'h3;
      addresses[2] = REPORTSTEP_ADDRESS;
      masks[2] = STEP_MASK;
      count = TOP_REGISTER_COUNT;
      for (int band = 0; band < BANDS; band++) begin
        addresses[count] = band_register(band, CTRL_OFFSET);
        masks[count] = CTRL_MASK;
        addresses[count + 1] = band_register(band, STATUS_OFFSET);
        masks[count + 1] = STATUS_MASK;
        addresses[count + 2] = band_register(band, INDEX_OFFSET);
        masks[count + 2] = INDEX_MASK;
        addresses[count + 3] = band_register(band, CMD_OFFSET);
        masks[count + 3] = 32'h1;
        for (int word = 0; word < 4; word++) begin
          addresses[count + 4 + word] = band_register(band, DATA_OFFSET + 12'(4 * word));
          masks[count + 4 + word] = 32'hFFFF_FFFF;
        end
        count += 8;
      end

      // Give every register a known value
      for (int i = 0; i < REGISTER_COUNT; i++) begin
        model[i] = 32'h0;
      end
      model[2] = 32'h2;
      write_step(model[2]);
      for (int band = 0; band < BANDS; band++) begin
        base = TOP_REGISTER_COUNT + 8 * band;
        model[base] = (32'h10 * 32'(band + 1) | 32'(band % 2)) & CTRL_MASK;
        model[base + 2] = (32'(band * 100 + 7) | ((band % 2 != 0) ? ERROR_STORE : 32'h0)) & INDEX_MASK;
        for (int word = 0; word < 4; word++) begin
          model[base + 4 + word] = 32'hC0DE_0000 | 32'(band << 8) | 32'(word);
        end
        write_register(addresses[base], model[base]);
        write_register(addresses[base + 2], model[base + 2]);
        for (int word = 0; word < 4; word++) begin
          write_register(addresses[base + 4 + word], model[base + 4 + word]);
        end
      end
      for (int i = 0; i < REGISTER_COUNT; i++) begin
        expect_register(addresses[i], model[i], "register before the sweep");
      end
      targets[0] = TOP_REGISTER_COUNT + 4 + 8 * 1 + 2;
      targets[1] = TOP_REGISTER_COUNT + 2 + 8 * 2;
      targets[2] = TOP_REGISTER_COUNT + 8 * 3;
      targets[3] = TOP_REGISTER_COUNT + 4;

      landed = 0;
      for (int point = 0; point < 28; point++) begin
        target = targets[point % 4];
        first = (32'hA5A5_0000 ^ 32'(point * 32'h0101_0013)) & masks[target];
        second = (~first ^ 32'(point)) & masks[target];
        if (first == model[target]) begin
          first = first ^ (masks[target] & 32'h11);
        end

        // Assert hresetn a little later at each point
        @(negedge hclk);
        ahb_free_at = $realtime;
        cut_delay = point * clock_period + 0.3 * clock_period;
        cut_reset_done = 1'b0;
        fork
          begin
            #(cut_delay);
            assert_ahb_reset();
            cut_reset_done = 1'b1;
          end
        join_none
        ahb_transfer(1'b1, addresses[target], first, SIZE_WORD, 1'b1, TRANSFER_NONSEQ, data, response, wait_states);
        if (response == RESPONSE_ERROR) begin
          fail("write cut by an AHB reset answered ERROR");
        end
        wait (cut_reset_done);
        release_ahb_reset_after_minimum();

        // Read the target in the first cycle
        ahb_transfer(1'b0, addresses[target], '0, SIZE_WORD, 1'b1, TRANSFER_NONSEQ, data, read_response, wait_states);
        if (read_response != RESPONSE_OKAY) begin
          fail("read in the first cycle after hresetn not OKAY");
        end else if (data === first) begin
          landed++;
        end else if (data !== model[target] || response == RESPONSE_OKAY) begin
          fail($sformatf("cut write at %03h (point %0d, response %0d): read %08h, old %08h, new %08h",
                         addresses[target], point, response, data, model[target], first));
        end

        // Overwrite it, then check that no late copy of the cut write arrives
        write_register(addresses[target], second);
        model[target] = second;
        for (int i = 0; i < REGISTER_COUNT; i++) begin
          expect_register(addresses[i], model[i], $sformatf("register after cut write %0d", point));
        end
      end
      note($sformatf("cut writes: %0d of 28 landed once, the others not at all", landed));
    endtask

    // ------------------------------------------------------------------
    // Run: reset_both

    static task quick_function_check(int round);
      logic [127:0] record;
      for (int band = 0; band < BANDS; band++) begin
        write_register(band_register(band, CTRL_OFFSET), 32'h0000_0051);
        expect_register(band_register(band, CTRL_OFFSET), 32'h0000_0051, "CTRL after both resets");
        record = random_record(4'h3, 4'h4);
        write_record(band, 1000 + round, record);
        expect_record(band, 1000 + round, record, "record after both resets");
        write_register(band_register(band, CTRL_OFFSET), 32'h0);
      end
    endtask

    static task test_reset_both();
      int lead;
      logic [31:0] data;
      int response;
      int wait_states;
      realtime shifts [0:2];

      quick_function_check(0);
      load_case("short");
      configure_case(case_control);
      shifts[0] = 2.6ns;
      shifts[1] = 1.8ns;
      shifts[2] = 0.7ns;

      for (int round = 0; round < 3; round++) begin
        shift_ahb_clock(shifts[round]);
        if (round == 0) begin
          note("both resets at minimum length in idle");
          @(negedge clk);
          #(0.37 * clock_period);
          pulse_both_resets();
        end else if (round == 1) begin
          note("both resets at minimum length in mid-symbol");
          lead = cycle + 300;
          schedule_symbol(0, lead);
          wait_cycle(slot_cycle(lead, 400));
          #(0.61 * clock_period);
          pulse_both_resets();
          while (active_symbol >= 0) begin
            @(negedge clk);
          end
          repeat (50) @(negedge clk);
        end else begin
          note("both resets at minimum length during a register write");
          @(negedge hclk);
          ahb_free_at = $realtime;
          fork
            begin
              #(45ns);
              pulse_both_resets();
            end
          join_none
          ahb_transfer(1'b1, band_register(1, DATA_OFFSET), 32'hFEED_0001, SIZE_WORD, 1'b1, TRANSFER_NONSEQ,
                       data, response, wait_states);
          if (response == RESPONSE_OKAY) begin
            fail("write cut by both resets answered OKAY");
          end
          wait (hresetn === 1'b1 && rst_n === 1'b1);
        end
        wait_main_ready();
        check_id();
        check_reset_values();
        clear_all_sticky();
        quick_function_check(round + 1);
      end

      // Run the short case after the resets
      note("full function after the resets");
      configure_case(case_control);
      schedule_case_symbols(0, symbol_count - 1, cycle + 500, spacing);
      wait_symbols_done();
      check_final_records();
    endtask

    // ------------------------------------------------------------------
    // Run: collide

    static task test_collide();
      logic [127:0] pattern;
      logic [127:0] record;
      logic [127:0] written [0:24];
      int written_band [0:24];
      int written_tone [0:24];
      int lead;
      int band;
      int tone;
      int offset;
      int late;
      int order [$];
      int issue_tone;
      logic [31:0] data;
      logic [31:0] word;

      // Ignore register writes while a command is pending
      note("writes to INDEX, DATA and CMD while PENDING");
      pattern = random_record(4'h6, 4'h3);
      write_data_registers(0, pattern);
      start_command(0, 5, 1'b0, COMMAND_FILL);
      expect_register(band_register(0, CMD_OFFSET), 32'h1, "CMD just after FILL");
      write_register(band_register(0, DATA_OFFSET), ~pattern[31:0]);
      write_register(band_register(0, DATA_OFFSET + 12'hC), ~pattern[127:96]);
      write_register(band_register(0, INDEX_OFFSET), ERROR_STORE | 32'd77);
      write_register(band_register(0, CMD_OFFSET), 32'(COMMAND_WRITE));
      expect_register(band_register(0, CMD_OFFSET), 32'h1, "CMD while FILL runs");
      wait_command_done(0, 4000);
      read_data_registers(0, record);
      if (record !== pattern) begin
        fail($sformatf("DATA written while PENDING: %032h, expected %032h", record, pattern));
      end
      expect_register(band_register(0, INDEX_OFFSET), 32'd5, "INDEX written while PENDING");
      expect_record(0, 77, pattern, "record after a WRITE issued while PENDING");
      expect_record(0, 0, pattern, "first record of a FILL");
      expect_record(0, TONES - 1, pattern, "last record of a FILL");

      // Write records between their pipeline read and write-back
      load_case("short");
      configure_case(case_control | 32'h1);
      lead = cycle + 3000;
      schedule_case_symbols(0, symbol_count - 1, lead, spacing);
      note("WRITE commands swept across the read and write-back of their tone record");
      late = 0;
      for (int point = 0; point < 25; point++) begin
        band = point % BANDS;
        tone = 24 + 40 * point;
        offset = -24 + 3 * point;
        record = initial_record(band, tone);
        while (is_final_tone(band * TONES + tone) || record[123:120] == 4'h0) begin
          tone++;
          record = initial_record(band, tone);
        end
        written[point] = random_record(4'h0, 4'(point));
        written_band[point] = band;
        written_tone[point] = tone;
        for (int symbol = 0; symbol < symbol_count; symbol++) begin
          lane_skip[symbol * TONES + tone][band] = 1'b1;
        end
        ensure_band_idle(band);
        write_data_registers(band, written[point]);
        write_register(band_register(band, INDEX_OFFSET), 32'(tone));
        if (cycle > slot_cycle(lead, tone) + offset) begin
          late++;
        end
        wait_cycle(slot_cycle(lead, tone) + offset);
        write_register(band_register(band, CMD_OFFSET), 32'(COMMAND_WRITE));
        band_pending[band] = 1'b1;
      end
      if (late > 0) begin
        fail($sformatf("%0d sweep commands issued late", late));
      end

      // Read records between their pipeline read and write-back
      note("READ commands during the read and write-back of the final records");
      wait_cycle(lead + spacing);
      for (int i = 0; i < final_count; i++) begin
        order.push_back(i);
      end
      order.sort() with (int'(final_lines[item][139:128]) % TONES);
      foreach (order[j]) begin
        tone = int'(final_lines[order[j]][139:128]);
        band = tone / TONES;
        tone = tone % TONES;
        ensure_band_idle(band);
        write_register(band_register(band, INDEX_OFFSET), 32'(tone));
        wait_cycle(slot_cycle(lead + spacing * (symbol_count - 1), tone) + 8 + 4 * (j % 8));
        write_register(band_register(band, CMD_OFFSET), 32'(COMMAND_READ));
        band_pending[band] = 1'b1;
        wait_command_done(band, 2000);
        read_data_registers(band, record);
        if (record !== final_lines[order[j]][127:0]) begin
          fail($sformatf("READ during the pipeline of band %0d tone %0d: %032h, expected %032h", band, tone,
                         record, final_lines[order[j]][127:0]));
        end
      end
      wait_symbols_done();
      for (int point = 0; point < 25; point++) begin
        expect_record(written_band[point], written_tone[point], written[point], "record written inside the pipeline window");
      end
      check_final_records();

      // Fill a band while a symbol runs
      note("FILL of band 2 during a symbol");
      clear_adjustments();
      configure_case(case_control | 32'h1);
      pattern = random_record(4'h0, 4'h2);
      ensure_band_idle(2);
      write_data_registers(2, pattern);
      write_register(band_register(2, INDEX_OFFSET), 32'h0);
      lead = cycle + 600;
      schedule_case_symbols(0, symbol_count - 1, lead, spacing);
      wait_cycle(slot_cycle(lead, 300));
      issue_tone = (cycle - lead) / TONE_INTERVAL - 1;
      write_register(band_register(2, CMD_OFFSET), 32'(COMMAND_FILL));
      band_pending[2] = 1'b1;
      for (int symbol = 0; symbol < symbol_count; symbol++) begin
        for (tone = (symbol == 0) ? issue_tone - 8 : 0; tone < TONES; tone++) begin
          lane_skip[symbol * TONES + tone][2] = 1'b1;
        end
      end
      for (tone = 0; tone < TONES; tone++) begin
        final_override_valid[2 * TONES + tone] = 1'b1;
        final_override[2 * TONES + tone] = pattern;
      end
      wait_command_done(2, 6000);
      wait_symbols_done();
      read_data_registers(2, record);
      if (record !== pattern) begin
        fail("DATA changed by a FILL");
      end
      for (tone = 0; tone < TONES; tone += 93) begin
        expect_record(2, tone, pattern, "record after a FILL during a symbol");
      end
      expect_record(2, TONES - 1, pattern, "record after a FILL during a symbol");
      check_final_records();

      // Use the error store during a report burst
      note("error store commands during a report burst");
      load_case("protocol");
      configure_case(case_control);
      set_ready_pattern(30, 200, 600, 5, 40);
      lead = cycle + 800;
      schedule_case_symbols(0, symbol_count - 1, lead, spacing);
      arm_report_for(0);
      write_register(REPORT_ADDRESS, 32'h1);
      arm_lost_expected = 1'b1;
      expect_topstatus("after an arm write while armed");
      write_register(TOPSTATUS_ADDRESS, ARMLOST);
      arm_lost_expected = 1'b0;

      // Write an error word while its tone is captured, in either order
      tone = 600;
      alternate_index = 2 * TONES + tone;
      alternate_word = 32'hCAFE_0000 | 32'(tone);
      write_register(band_register(2, DATA_OFFSET), alternate_word);
      write_register(band_register(2, INDEX_OFFSET), ERROR_STORE | 32'(tone));
      wait_cycle(slot_cycle(lead, tone) + 16);
      write_register(band_register(2, CMD_OFFSET), 32'(COMMAND_WRITE));
      band_pending[2] = 1'b1;
      wait_command_done(2, 2000);
      while (report_received < TONES + 64) begin
        @(negedge clk);
        if (cycle > lead + 60000) begin
          stop_with_failure("report did not reach band 1");
        end
      end
      word = 32'hBEEF_0000 | 32'(report_received);
      ensure_band_idle(1);
      write_register(band_register(1, DATA_OFFSET), word);
      start_command(1, 900, 1'b1, COMMAND_WRITE);
      ensure_band_idle(3);
      start_command(3, 10, 1'b1, COMMAND_READ);
      expect_register(band_register(1, CMD_OFFSET), 32'h1, "error store WRITE during the burst of its band");

      // Arm again while the report drains
      while (report_received < 2 * TONES + 64) begin
        @(negedge clk);
      end
      write_register(REPORT_ADDRESS, 32'h1);
      arm_lost_expected = 1'b1;
      read_register(REPORT_ADDRESS, data);
      if (data[1] !== 1'b1) begin
        fail($sformatf("REPORT reads %08h while draining", data));
      end
      expect_topstatus("after an arm write while draining");
      write_register(TOPSTATUS_ADDRESS, ARMLOST);
      arm_lost_expected = 1'b0;

      // Expect both commands to wait until the report has been sent
      expect_register(band_register(3, CMD_OFFSET), 32'h1, "error store READ while its band holds a report");
      wait_command_done(1, 80000);
      if (report_received < report_length) begin
        fail($sformatf("error store WRITE completed while its band held a report (word %0d)", report_received));
      end
      wait_command_done(3, 80000);
      read_data_registers(3, record);
      if (record !== {96'h0, error_words[3 * TONES + 10]}) begin
        fail($sformatf("error store READ after a report: %032h, expected %08h", record, error_words[3 * TONES + 10]));
      end
      wait_report_done(80000);
      read_error_word(1, 900, data);
      if (data !== word) begin
        fail($sformatf("error word written during a burst: %08h, expected %08h", data, word));
      end
      read_error_word(1, 950, data);
      if (data !== error_words[TONES + 950]) begin
        fail($sformatf("error word 950 of band 1: %08h, expected %08h", data, error_words[TONES + 950]));
      end
      read_error_word(2, 600, data);
      if (data !== streamed_alternate) begin
        fail($sformatf("error word 600 of band 2: %08h, streamed %08h", data, streamed_alternate));
      end
      note($sformatf("error word written during its capture: %s", streamed_alternate === alternate_word ? "write last" : "capture last"));
      alternate_index = -1;
      wait_symbols_done();
      check_final_records();
    endtask

    // ------------------------------------------------------------------
    // Run: protocol

    static task test_protocol();
      int lead0;
      int lead1;
      int read_at;

      load_case("protocol");
      configure_case(case_control);
      junk_between_beats = 1'b1;
      set_ready_pattern(60, 100, 600, 10, 100);

      // Stray beat and tone_lead alone while idle
      note("stray beat and tone_lead without tone_valid while idle");
      inject(cycle + 20, INJECT_STRAY);
      inject(cycle + 40, INJECT_LEAD_ONLY);
      wait_cycle(cycle + 120);
      check_all_status(0, STATE_IDLE);
      clear_all_sticky();
      check_all_status(0, STATE_IDLE);

      // Events inside the first symbol
      lead0 = cycle + 800;
      lead1 = lead0 + spacing;
      if (report_symbol == 0) begin
        schedule_symbol(0, lead0);
        arm_report_for(0);
        check_all_status(0, STATE_ARMED);
      end else begin
        schedule_symbol(0, lead0);
      end
      note("late data beat and tone_lead alone inside symbol 0");
      inject(slot_cycle(lead0, 100) + 1, INJECT_STRAY);
      inject(slot_cycle(lead0, 200) + 3, INJECT_LEAD_ONLY);
      read_at = slot_cycle(lead0, 800);
      if (dropped_symbol == 0 && dropped_beat > 790 && dropped_beat < 840) begin
        read_at = slot_cycle(lead0, 880);
      end
      wait_cycle(read_at);
      check_all_status(1, report_symbol == 0 ? STATE_CAPTURING : STATE_IDLE);
      clear_all_sticky();

      // Lead one cycle before the minimum gap, then a beat with no symbol
      note("leading beat one cycle early and a data beat with no symbol in progress");
      inject(lead0 + MINIMUM_SPACING - 1, INJECT_LEAD);
      inject(lead0 + MINIMUM_SPACING + 40, INJECT_STRAY);
      wait_cycle(lead0 + MINIMUM_SPACING + 160);
      check_all_status(0, report_symbol == 0 ? STATE_FULL : STATE_IDLE);
      clear_all_sticky();
      wait_report_done(20000);
      check_all_status(0, STATE_IDLE);

      // Events inside the second symbol
      if (symbol_count > 1) begin
        note("early data beat, leads in mid-symbol and in a data slot inside symbol 1");
        schedule_symbol(1, lead1);
        inject(slot_cycle(lead1, 50) - 1, INJECT_STRAY);
        inject(slot_cycle(lead1, 150) + 4, INJECT_LEAD);
        inject(slot_cycle(lead1, 250) + 2, INJECT_LEAD_ONLY);
        inject(slot_cycle(lead1, 700), INJECT_LEAD_IN_SLOT);
        for (int tone = 698; tone <= 702; tone++) begin
          lane_skip[TONES + tone] = 4'b1111;
          for (int band = 0; band < BANDS; band++) begin
            final_skip[band * TONES + tone] = 1'b1;
          end
        end
        wait_cycle(slot_cycle(lead1, 900));
        check_all_status(1, STATE_IDLE);
        clear_all_sticky();

        // Events after the second symbol
        note("data beat and tone_lead alone after symbol 1");
        inject(lead1 + MINIMUM_SPACING + 40, INJECT_STRAY);
        inject(lead1 + MINIMUM_SPACING + 60, INJECT_LEAD_ONLY);
        wait_symbols_done();
        wait_cycle(lead1 + MINIMUM_SPACING + 200);
        check_all_status(0, STATE_IDLE);
        clear_all_sticky();
      end
      check_final_records();
      junk_between_beats = 1'b0;
    endtask

    // ------------------------------------------------------------------
    // Run: gap

    static task test_gap();
      int gaps [0:3];
      int lead;

      load_case("short");
      gaps[0] = MINIMUM_SPACING;
      gaps[1] = MINIMUM_SPACING;
      gaps[2] = MINIMUM_SPACING + 3;
      gaps[3] = MINIMUM_SPACING + 13;
      for (int round = 0; round < 4; round++) begin
        configure_case(case_control);
        lead = cycle + 300 + 7 * round;
        if (round == 1) begin
          note("leading beat one cycle before the minimum, then one at the minimum");
          inject(lead + MINIMUM_SPACING - 1, INJECT_LEAD);
        end else begin
          note($sformatf("next leading beat %0d cycles after the last data beat", gaps[round] - TONES * TONE_INTERVAL));
        end
        schedule_symbol(0, lead);
        schedule_symbol(1, lead + gaps[round]);
        wait_symbols_done();
        check_all_status(0, STATE_IDLE);
        clear_all_sticky();
        check_final_records();
      end
    endtask

    // ------------------------------------------------------------------
    // Run: stalls

    static task test_stalls();
      int leads [0:MAX_SYMBOLS-1];
      int extra [0:3];
      int next_progress;

      load_case("workload");
      configure_case(case_control);
      set_ready_pattern(100, 100, 600, 2000, 6000);
      extra[0] = 0;
      extra[1] = 5;
      extra[2] = 1003;
      extra[3] = 11;

      // Send the symbols after idle gaps
      leads[0] = cycle + 3000;
      for (int symbol = 1; symbol < symbol_count; symbol++) begin
        leads[symbol] = leads[symbol - 1] + spacing + extra[symbol % 4];
      end
      for (int symbol = 0; symbol < symbol_count; symbol++) begin
        schedule_symbol(symbol, leads[symbol]);
      end
      note("long err_ready stalls while symbols keep arriving");
      if (report_symbol >= 0) begin
        arm_report_for(report_symbol);
      end

      // Follow the drain
      next_progress = cycle + 10000;
      while (scheduled_symbols.size() > 0 || active_symbol >= 0 || expected_beats.size() > 0 ||
             (report_expected && report_received < report_length)) begin
        @(negedge clk);
        if (cycle >= next_progress) begin
          note($sformatf("%0d error words taken, %0d beats checked", report_received, beats_checked));
          next_progress += 10000;
        end
        if (cycle > last_planned_lead + 400000) begin
          stop_with_failure("stall run did not complete");
        end
      end
      if (report_symbol >= 0 && report_symbol + 1 < symbol_count && report_ended_at < leads[report_symbol + 1]) begin
        fail("report ended before the next symbol, so no symbol arrived during the drain");
      end
      if (edge_tone_errors == 0) begin
        note("tones 0 and 1 of every band matched in every symbol");
      end
      wait_report_done(1000);
      wait_symbols_done();
      check_final_records();
    endtask

    // ------------------------------------------------------------------
    // Run: report_step

    static task arm_now(logic [31:0] value);
      note($sformatf("arming the report with REPORT = %08h, step %0d", value, step_register));
      expect_report();
      write_register(REPORT_ADDRESS, value);
    endtask

    // Write REPORTSTEP while a report is armed or draining, and find the step unchanged
    static task expect_step_ignored(logic [31:0] value, string what);
      logic [31:0] data;
      write_register(REPORTSTEP_ADDRESS, value);
      read_register(REPORTSTEP_ADDRESS, data);
      if (data !== 32'(step_register)) begin
        fail($sformatf("REPORTSTEP written with %08h %s: reads %08h, expected %0d", value, what, data, step_register));
      end
    endtask

    static task wait_report_words(int count);
      int deadline;
      deadline = cycle + 200000;
      while (report_received < count) begin
        @(negedge clk);
        if (cycle > deadline) begin
          stop_with_failure($sformatf("report stopped at %0d of %0d words", report_received, report_length));
        end
      end
    endtask

    static task hold_last_word();
      last_word_held = 1'b1;
      last_word_release = HOLD_FOREVER;
    endtask

    static task wait_last_word_offered();
      int deadline;
      deadline = cycle + 200000;
      while (report_received != report_length - 1 || err_valid !== 1'b1) begin
        @(negedge clk);
        if (cycle > deadline) begin
          stop_with_failure($sformatf("last word not offered: %0d of %0d words", report_received, report_length));
        end
      end
      if (err_last !== 1'b1) begin
        fail($sformatf("word %0d of %0d at step %0d offered without err_last", report_received, report_length, report_step));
      end
    endtask

    static task finish_held_report(int timeout_cycles);
      wait_symbols_done();
      wait_report_done(timeout_cycles);
      last_word_held = 1'b0;
    endtask

    // Send symbol 0 at a step and write REPORTSTEP at every point of its report
    static task step_report_with_writes(int step);
      int lead;
      note($sformatf("report at step %0d: REPORTSTEP written after arming, during the capture, the drain and err_last", step));
      write_step(32'hFFFF_FFFC | 32'(step));
      expect_register(REPORTSTEP_ADDRESS, 32'(step), "REPORTSTEP before arming");
      hold_last_word();
      lead = cycle + 400;
      schedule_symbol(0, lead);
      arm_now(32'h0000_0001);

      // Write in the transfer after the one that arms
      expect_step_ignored(32'((step + 1) % REPORT_STEPS), "just after the write that arms");
      expect_register(REPORT_ADDRESS, 32'h1, "REPORT while armed");

      // Write while the bands capture
      wait_cycle(slot_cycle(lead, 500));
      expect_step_ignored(32'((step + 2) % REPORT_STEPS), "while the bands capture");

      // Write while the report drains
      wait_report_words(report_length / 2);
      expect_step_ignored(32'((step + 3) % REPORT_STEPS), "while the report drains");
      expect_register(REPORT_ADDRESS, 32'h2, "REPORT while the report drains");

      // Write while the last word waits with err_last
      wait_last_word_offered();
      expect_step_ignored(32'hFFFF_FFFC | 32'((step + 1) % REPORT_STEPS), "while the last word waits");
      expect_register(REPORT_ADDRESS, 32'h2, "REPORT while the last word waits");
      last_word_release = cycle + 1;
      finish_held_report(1000);
      expect_register(REPORTSTEP_ADDRESS, 32'(step), "REPORTSTEP after the report");
    endtask

    // Start a transfer at a falling edge of hclk, and take the held last word offset cycles later
    static task transfer_around_last_word(bit write, logic [11:0] address, logic [31:0] value, int offset,
                                          output logic [31:0] data, output int started, output int ended);
      int response;
      int wait_states;
      @(negedge hclk);
      started = cycle + 2 * SWEEP_LEAD;
      last_word_release = started + offset;
      repeat (SWEEP_LEAD) @(negedge hclk);
      if (cycle != started) begin
        fail($sformatf("sweep transfer started in cycle %0d, planned for %0d", cycle, started));
      end
      ahb_free_at = $realtime;
      ahb_transfer(write, address, value, SIZE_WORD, 1'b1, TRANSFER_NONSEQ, data, response, wait_states);
      ended = cycle;
      if (response != RESPONSE_OKAY) begin
        fail($sformatf("sweep transfer at %03h: response %0d", address, response));
      end
    endtask

    static task start_held_report();
      int lead;
      hold_last_word();
      lead = cycle + 300;
      schedule_symbol(0, lead);
      arm_now(32'h0000_0001);
      wait_last_word_offered();
    endtask

    // Take the last word at each offset from the start of a REPORT read, then of a REPORTSTEP write, in two
    // reports. The two cross to the main domain alike, so the write must be taken exactly when the read found
    // ARM and DRAINING low. The offsets run from a read inside the err_last wait to one after DRAINING fell.
    static task sweep_last_word();
      logic [31:0] data;
      logic [31:0] value;
      int started;
      int ended;
      bit busy;
      bit taken;
      bit idle_seen;
      int idle_from;
      note($sformatf("REPORT read and REPORTSTEP write with the last word taken %0d to %0d cycles after they start",
                     SWEEP_LAST, SWEEP_FIRST));
      set_ready_pattern(90, 50, 400, 2, 20);
      idle_seen = 1'b0;
      idle_from = SWEEP_FIRST - 1;
      for (int offset = SWEEP_LAST; offset >= SWEEP_FIRST; offset--) begin

        // Read REPORT around the last word
        start_held_report();
        transfer_around_last_word(1'b0, REPORT_ADDRESS, '0, offset, data, started, ended);
        busy = data !== 32'h0;
        if (data !== 32'h0 && data !== 32'h2) begin
          fail($sformatf("REPORT reads %08h around the last word", data));
        end
        finish_held_report(1000);

        // Write REPORTSTEP at the same offset
        value = (step_register == 3) ? 32'h2 : 32'h3;
        start_held_report();
        transfer_around_last_word(1'b1, REPORTSTEP_ADDRESS, value, offset, data, started, ended);
        read_register(REPORTSTEP_ADDRESS, data);
        taken = data === value;
        if (!taken && data !== 32'(step_register)) begin
          fail($sformatf("REPORTSTEP reads %08h after a write of %0d over step %0d", data, value, step_register));
        end
        if (taken == busy) begin
          fail($sformatf("last word taken %0d cycles after the transfer started: REPORTSTEP write %s, but REPORT read %s",
                         offset, taken ? "taken" : "ignored", busy ? "ARM or DRAINING" : "idle"));
        end
        if (taken && ended <= started + offset) begin
          fail($sformatf("REPORTSTEP write taken, completed in cycle %0d before the last word in cycle %0d",
                         ended, started + offset));
        end
        note($sformatf("last word taken %0d cycles after the transfer started: REPORT %s, REPORTSTEP write of %0d %s",
                       offset, busy ? "draining" : "idle", value, taken ? "taken" : "ignored"));
        if (taken) begin
          step_register = int'(value);
        end
        finish_held_report(1000);

        // Expect DRAINING to fall once, inside the sweep
        if (busy && idle_seen) begin
          fail($sformatf("REPORT read draining at offset %0d after idle at a larger offset", offset));
        end
        if (!busy && !idle_seen) begin
          idle_seen = 1'b1;
          idle_from = offset;
          if (offset == SWEEP_LAST) begin
            fail("REPORT read idle at the first offset of the sweep, which must fall inside the err_last wait");
          end
        end
      end
      if (!idle_seen) begin
        fail("DRAINING never read low in the sweep");
      end
      note($sformatf("REPORTSTEP writes taken with the last word %0d or fewer cycles after the transfer started", idle_from));
    endtask

    static task test_report_step();
      int lead;
      int attempts;
      logic [31:0] data;
      int response;
      int wait_states;

      // Keep the taps, so that every symbol 0 captures the errors of the case
      load_case("protocol");
      configure_case(case_control & ~32'h1);

      // Arm with every bit of REPORT after reset
      note("REPORT written with FFFFFFFF after reset: the full report");
      expect_register(REPORTSTEP_ADDRESS, 32'h0, "REPORTSTEP before the first report");
      set_ready_pattern(55, 20, 600, 100, 1000);
      lead = cycle + 400;
      schedule_symbol(0, lead);
      arm_now(32'hFFFF_FFFF);
      wait_symbols_done();
      wait_report_done(100000);
      expect_register(REPORTSTEP_ADDRESS, 32'h0, "REPORTSTEP after the full report");

      // Run each step with long err_ready stalls
      set_ready_pattern(50, 20, 400, 100, 1000);
      for (int step = 1; step < REPORT_STEPS; step++) begin
        step_report_with_writes(step);
      end

      // Sweep the end of the report
      sweep_last_word();

      // Main reset in mid-drain of a subsampled report
      note("main reset alone in mid-drain of a report at step 2");
      write_step(32'h2);
      set_ready_pattern(50, 20, 300, 50, 600);
      lead = cycle + 400;
      schedule_symbol(0, lead);
      arm_now(32'h0000_0001);
      wait_report_words(report_length / 3);
      @(negedge clk);
      #(0.27 * clock_period);
      assert_main_reset();
      #(1ns);
      if (err_valid !== 1'b0) begin
        fail("err_valid still high after the main reset asserted");
      end
      #(main_reset_minimum() - 1ns);
      release_main_reset();

      // Arm in the first transfer that the main domain takes
      lead = cycle + 600;
      schedule_symbol(0, lead);
      attempts = 0;
      do begin
        ahb_transfer(1'b1, REPORT_ADDRESS, 32'hFFFF_FFFF, SIZE_WORD, 1'b1, TRANSFER_NONSEQ, data, response, wait_states);
        attempts++;
      end while (response == RESPONSE_ERROR && attempts < 100);
      if (response != RESPONSE_OKAY) begin
        fail($sformatf("REPORT write after the main reset: response %0d", response));
      end
      note($sformatf("report armed at step %0d in the first transfer taken after the main reset, after %0d refused",
                     step_register, attempts - 1));
      expect_report();
      expect_register(REPORTSTEP_ADDRESS, 32'h0, "REPORTSTEP after a main reset in mid-drain");
      set_ready_pattern(90, 50, 400, 2, 20);
      wait_symbols_done();
      wait_report_done(100000);

      // AHB reset in mid-drain, cutting a REPORTSTEP write
      note("AHB reset alone in mid-drain of a report at step 1, cutting a REPORTSTEP write");
      write_step(32'h1);
      set_ready_pattern(50, 20, 300, 50, 600);
      lead = cycle + 400;
      schedule_symbol(0, lead);
      arm_now(32'h8000_0001);
      wait_report_words(report_length / 3);
      @(negedge hclk);
      ahb_free_at = $realtime;
      cut_reset_done = 1'b0;
      fork
        begin
          #(3.3 * ahb_period);
          assert_ahb_reset();
          cut_reset_done = 1'b1;
        end
      join_none
      ahb_transfer(1'b1, REPORTSTEP_ADDRESS, 32'h3, SIZE_WORD, 1'b1, TRANSFER_NONSEQ, data, response, wait_states);
      if (response != RESPONSE_ABORTED) begin
        fail($sformatf("REPORTSTEP write not cut by the AHB reset: response %0d", response));
      end
      wait (cut_reset_done);
      release_ahb_reset_after_minimum();
      expect_register(REPORTSTEP_ADDRESS, 32'h1, "REPORTSTEP after an AHB reset in mid-drain");
      expect_step_ignored(32'h2, "after an AHB reset in mid-drain");
      wait_symbols_done();
      wait_report_done(100000);
      expect_register(REPORTSTEP_ADDRESS, 32'h1, "REPORTSTEP after the report");

      // Arm in the first cycle after an AHB reset
      note("report armed at step 3 in the first cycle after an AHB reset");
      write_step(32'h3);
      lead = cycle + 400;
      schedule_symbol(0, lead);
      @(negedge hclk);
      #(0.4 * ahb_period);
      assert_ahb_reset();
      release_ahb_reset_after_minimum();
      arm_now(32'h0000_0001);
      expect_register(REPORTSTEP_ADDRESS, 32'h3, "REPORTSTEP after an AHB reset");
      wait_symbols_done();
      wait_report_done(100000);
    endtask

    // ------------------------------------------------------------------
    // Run: armlost

    // Write REPORT while the report is armed or draining, and expect ARMLOST set if bit 0 is high
    static task arm_ignored(logic [31:0] value, logic [31:0] report, string what);
      write_register(REPORT_ADDRESS, value);
      if (value[0]) begin
        arm_lost_expected = 1'b1;
      end
      expect_topstatus($sformatf("after a REPORT write of %08h %s", value, what));
      expect_register(REPORT_ADDRESS, report, $sformatf("REPORT after a write of %08h %s", value, what));
    endtask

    static task write_topstatus(logic [31:0] value, string what);
      write_register(TOPSTATUS_ADDRESS, value);
      if (value[1]) begin
        arm_lost_expected = 1'b0;
      end
      expect_topstatus($sformatf("after a write of %08h %s", value, what));
    endtask

    // Write the TOPSTATUS values that leave ARMLOST as it is
    static task write_topstatus_keeping(string what);
      write_topstatus(32'h0000_0000, what);
      write_topstatus(32'h0000_0001, what);
      write_topstatus(32'hFFFF_FFFD, what);
    endtask

    // Take the last word of a held report at each offset from the start of a REPORT arm write. The write is
    // ignored and sets ARMLOST while the report drains, and is taken and arms the next report once it is over,
    // so exactly one of the two must show at each offset.
    static task sweep_arm_last_word();
      logic [31:0] data;
      logic [31:0] status;
      int started;
      int ended;
      int deadline;
      bit taken;
      bit taken_seen;
      int taken_from;
      note($sformatf("REPORT arm write with the last word taken %0d to %0d cycles after it starts, at step 3",
                     SWEEP_LAST, SWEEP_FIRST));
      write_step(32'h3);
      set_ready_pattern(90, 50, 400, 2, 20);
      taken_seen = 1'b0;
      taken_from = SWEEP_FIRST - 1;
      for (int offset = SWEEP_LAST; offset >= SWEEP_FIRST; offset--) begin

        // Write the arm around the last word
        start_held_report();
        transfer_around_last_word(1'b1, REPORT_ADDRESS, 32'h1, offset, data, started, ended);
        deadline = cycle + 1000;
        while (report_received < report_length) begin
          @(negedge clk);
          if (cycle > deadline) begin
            stop_with_failure($sformatf("held report stopped at %0d of %0d words", report_received, report_length));
          end
        end
        last_word_held = 1'b0;
        wait_symbols_done();

        // Find the write taken or ignored, and ARMLOST to match
        read_register(REPORT_ADDRESS, data);
        read_register(TOPSTATUS_ADDRESS, status);
        taken = data === 32'h1;
        if (!taken && data !== 32'h0) begin
          fail($sformatf("REPORT reads %08h after an arm write around the last word", data));
        end
        if (status !== (taken ? 32'h0 : ARMLOST)) begin
          fail($sformatf("arm write %s with the last word taken %0d cycles after it started: TOPSTATUS reads %08h",
                         taken ? "taken" : "ignored", offset, status));
        end
        if (taken && ended <= started + offset) begin
          fail($sformatf("arm write taken, completed in cycle %0d before the last word in cycle %0d", ended, started + offset));
        end
        note($sformatf("last word taken %0d cycles after the arm write started: write %s, TOPSTATUS %08h",
                       offset, taken ? "taken" : "ignored", status));

        // Run the report that the write armed, or clear ARMLOST
        if (taken) begin
          expect_report();
          schedule_symbol(0, cycle + 300);
          wait_symbols_done();
          wait_report_done(20000);
        end else begin
          arm_lost_expected = 1'b1;
          wait_report_done(1000);
          write_topstatus(ARMLOST, "after the sweep point");
        end

        // Expect the write taken from one offset down
        if (!taken && taken_seen) begin
          fail($sformatf("arm write ignored at offset %0d after taken at a larger offset", offset));
        end
        if (taken && !taken_seen) begin
          taken_seen = 1'b1;
          taken_from = offset;
          if (offset == SWEEP_LAST) begin
            fail("arm write taken at the first offset of the sweep, which must fall inside the err_last wait");
          end
        end
      end
      if (!taken_seen) begin
        fail("arm write never taken in the sweep");
      end
      note($sformatf("arm writes taken with the last word %0d or fewer cycles after the transfer started", taken_from));
      write_step(32'h0);
    endtask

    static task test_armlost();
      int lead;

      // Keep the taps, so that every symbol 0 captures the errors of the case
      load_case("protocol");
      configure_case(case_control & ~32'h1);
      set_ready_pattern(55, 20, 600, 100, 1000);

      // Write REPORT and TOPSTATUS with no report armed
      note("REPORT and TOPSTATUS writes with no report armed");
      expect_topstatus("after reset");
      write_register(REPORT_ADDRESS, 32'hFFFF_FFFE);
      expect_topstatus("after a REPORT write with bit 0 low and no report armed");
      expect_register(REPORT_ADDRESS, 32'h0, "REPORT after a write with bit 0 low");
      write_topstatus_keeping("with ARMLOST clear");
      write_topstatus(ARMLOST, "with ARMLOST clear");

      // Arm, then write REPORT while armed
      note("REPORT writes while the report is armed");
      hold_last_word();
      lead = cycle + 1500;
      schedule_symbol(0, lead);
      arm_now(32'h0000_0001);
      expect_topstatus("after an arm write that is taken");
      arm_ignored(32'hFFFF_FFFE, 32'h1, "while armed");
      arm_ignored(32'h0000_0001, 32'h1, "while armed");

      // Write TOPSTATUS with bit 1 low, then high
      note("TOPSTATUS writes with ARMLOST set");
      write_topstatus_keeping("with ARMLOST set");
      arm_ignored(32'h0000_0000, 32'h1, "with ARMLOST set");
      write_topstatus(ARMLOST, "with ARMLOST set");
      arm_ignored(32'hFFFF_FFFF, 32'h1, "while armed");
      write_topstatus(32'hFFFF_FFFF, "with ARMLOST set");

      // Write REPORT while the bands capture
      note("REPORT writes while the bands capture");
      wait_cycle(slot_cycle(lead, 500));
      check_all_status(1, STATE_CAPTURING);
      arm_ignored(32'h8000_0001, 32'h1, "while the bands capture");
      write_topstatus(ARMLOST, "while the bands capture");

      // Write REPORT while the report drains
      note("REPORT writes while the report drains and while the last word waits");
      wait_report_words(report_length / 2);
      arm_ignored(32'hFFFF_FFFE, 32'h2, "while the report drains");
      arm_ignored(32'h0000_0001, 32'h2, "while the report drains");
      write_topstatus(ARMLOST, "while the report drains");
      wait_last_word_offered();
      arm_ignored(32'h0000_0001, 32'h2, "while the last word waits");

      // Expect the full report, once, with ARMLOST still set after it
      last_word_release = cycle + 1;
      finish_held_report(1000);
      note("symbol 0 again with no report armed");
      schedule_symbol(0, cycle + 400);
      wait_symbols_done();
      repeat (200) @(negedge clk);
      expect_register(REPORT_ADDRESS, 32'h0, "REPORT after a symbol with no report armed");
      check_all_status(0, STATE_IDLE);
      expect_topstatus("after a symbol with no report armed");

      // Arm with ARMLOST set, then reset the AHB alone
      note("arm write taken with ARMLOST set, then an AHB reset alone");
      lead = cycle + 800;
      schedule_symbol(0, lead);
      arm_now(32'h0000_0001);
      expect_topstatus("after an arm write taken with ARMLOST set");
      @(negedge hclk);
      #(0.4 * ahb_period);
      assert_ahb_reset();
      release_ahb_reset_after_minimum();
      expect_topstatus("after an AHB reset alone");
      expect_register(REPORT_ADDRESS, 32'h1, "REPORT after an AHB reset alone");
      wait_symbols_done();
      wait_report_done(100000);

      // Reset the main domain alone
      note("main reset alone with ARMLOST set");
      @(negedge clk);
      #(0.3 * clock_period);
      pulse_main_reset(main_reset_minimum());
      wait_main_ready();
      expect_topstatus("after a main reset alone");
      check_reset_values();

      // Set ARMLOST again, then reset both domains
      note("both resets with ARMLOST set and a report armed");
      arm_now(32'h0000_0001);
      arm_ignored(32'h0000_0001, 32'h1, "while armed");
      @(negedge clk);
      #(0.6 * clock_period);
      pulse_both_resets();
      wait_main_ready();
      check_id();
      check_reset_values();

      // Run a full report after the resets
      note("full report after the resets");
      configure_case(case_control & ~32'h1);
      lead = cycle + 600;
      schedule_symbol(0, lead);
      arm_now(32'h0000_0001);
      expect_topstatus("after the first arm write after the resets");
      wait_symbols_done();
      wait_report_done(100000);

      // Sweep the end of the report
      sweep_arm_last_word();
    endtask

    // Select the run
    static task run_test(string name);
      case (name)
        "workload": begin
          watchdog_cycles = cycle + 400_000;
          bring_up(1'b0);
          test_workload();
        end
        "loadings": begin
          watchdog_cycles = cycle + 200_000;
          bring_up(1'b0);
          test_loadings();
        end
        "reset_main": begin
          watchdog_cycles = cycle + 400_000;
          bring_up(1'b0);
          test_reset_main();
        end
        "reset_ahb": begin
          watchdog_cycles = cycle + 400_000;
          bring_up(1'b0);
          test_reset_ahb();
        end
        "reset_both": begin
          watchdog_cycles = cycle + 300_000;
          bring_up(1'b1);
          test_reset_both();
        end
        "collide": begin
          watchdog_cycles = cycle + 400_000;
          bring_up(1'b0);
          test_collide();
        end
        "protocol": begin
          watchdog_cycles = cycle + 300_000;
          bring_up(1'b0);
          test_protocol();
        end
        "gap": begin
          watchdog_cycles = cycle + 300_000;
          bring_up(1'b0);
          test_gap();
        end
        "reset_read": begin
          watchdog_cycles = cycle + 200_000;
          bring_up(1'b0);
          test_reset_read();
        end
        "reset_bypass": begin
          watchdog_cycles = cycle + 200_000;
          bring_up(1'b0);
          test_reset_bypass();
        end
        "stalls": begin
          watchdog_cycles = cycle + 600_000;
          bring_up(1'b0);
          test_stalls();
        end
        "report_step": begin
          watchdog_cycles = cycle + 600_000;
          bring_up(1'b0);
          test_report_step();
        end
        "armlost": begin
          watchdog_cycles = cycle + 600_000;
          bring_up(1'b0);
          test_armlost();
        end
        default: begin
          stop_with_failure({"unknown run ", name});
        end
      endcase
      check_end();
    endtask

    // Run the tests of a list such as report_step+armlost one after another, each from its own bring-up
    static task run(string names);
      int first;
      first = 0;
      for (int i = 0; i <= names.len(); i++) begin
        if (i == names.len() || names[i] == "+") begin
          run_test(names.substr(first, i - 1));
          first = i + 1;
        end
      end
      finish_run();
    endtask

  endclass

  initial begin
    initialize();
    fork
      run_main_clock();
      run_ahb_clock();
      run_ahb_master();
      run_watchdog();
    join_none
    note($sformatf("run %s, clk period %0.2f ns", test_name, clock_period / 1ns));

    procedures::run(test_name);
  end

endmodule
