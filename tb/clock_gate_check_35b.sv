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

// The bench stands inside unchanged; the rules read only its pins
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

  // Margins
  localparam int SETTLE_CYCLES = 24;
  localparam int ACCESS_CYCLES = 8;
  localparam int AHB_RESET_CYCLES = 40;
  localparam int FIFO_WORDS = 16;
  localparam int STEP_SETTLE_CYCLES = 64;
  localparam int QUIESCE_CYCLES = 4;
  localparam int RESET_CYCLES = 6;
  localparam int NEVER = -1_000_000;

  // Gate kinds
  localparam int GATE_PIPELINE = 0;
  localparam int GATE_STORE = 1;
  localparam int GATE_REPORT = 2;
  localparam int GATE_WEST = 3;
  localparam int GATE_EAST = 4;
  localparam int GATE_OUTPUT = 5;
  localparam int GATE_OTHER = 6;
  localparam int MAX_GATES = 256;

  kowmung_feq_35b_tb tb ();

  bind sg13g2_slgcp_1 clock_gate_probe_35b u_edge_probe (
    .CLK  (CLK),
    .GCLK (GCLK)
  );

  // Gates
  int gate_count = 0;
  int gate_kind [0:MAX_GATES-1];
  int gate_band [0:MAX_GATES-1];
  string gate_name [0:MAX_GATES-1];
  int gate_edges_seen [0:MAX_GATES-1];
  bit gate_clocked_before [0:MAX_GATES-1];
  int gate_tally [0:MAX_GATES-1];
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

  function automatic string kind_name(int kind);
    case (kind)
      GATE_PIPELINE: return "pipeline";
      GATE_STORE: return "store";
      GATE_REPORT: return "report";
      GATE_WEST: return "west station";
      GATE_EAST: return "east station";
      GATE_OUTPUT: return "output";
      default: return "other";
    endcase
  endfunction

  function automatic bit classify_gates();
    string path;
    int found [0:GATE_OTHER][0:BANDS-1];
    int position;
    bit complete;

    for (int kind = 0; kind <= GATE_OTHER; kind++) begin
      for (int band = 0; band < BANDS; band++) begin
        found[kind][band] = 0;
      end
    end
    gate_count = clock_gate_edges_35b::paths.size();
    if (gate_count > MAX_GATES) begin
      fail($sformatf("%0d clock gates, more than the check follows", gate_count));
      return 1'b0;
    end

    // Name each gate by its place
    for (int i = 0; i < gate_count; i++) begin
      path = clock_gate_edges_35b::paths[i];
      gate_band[i] = index_after(path, "u_band");
      gate_kind[i] = GATE_OTHER;
      if (gate_band[i] >= 0 && text_position(path, "pipe_gate") >= 0) begin
        gate_kind[i] = GATE_PIPELINE;
      end else if (gate_band[i] >= 0 && text_position(path, "store_gate") >= 0) begin
        gate_kind[i] = GATE_STORE;
      end else if (gate_band[i] >= 0 && text_position(path, "report_gate") >= 0) begin
        gate_kind[i] = GATE_REPORT;
      end else if (text_position(path, "u_distributor") >= 0 && index_after(path, "gen_station") >= 0) begin
        gate_kind[i] = GATE_WEST;
        gate_band[i] = index_after(path, "gen_station");
      end else if (text_position(path, "u_merge") >= 0 && index_after(path, "gen_station") >= 0) begin
        gate_kind[i] = GATE_EAST;
        gate_band[i] = index_after(path, "gen_station");
      end else if (text_position(path, "u_merge") >= 0 && text_position(path, "output_gate") >= 0) begin
        gate_kind[i] = GATE_OUTPUT;
        gate_band[i] = 0;
      end
      if (gate_band[i] < 0 || gate_band[i] >= BANDS) begin
        gate_band[i] = 0;
      end
      found[gate_kind[i]][gate_band[i]]++;
      if (gate_kind[i] == GATE_STORE) begin
        store_gate_of[gate_band[i]] = i;
      end else if (gate_kind[i] == GATE_REPORT) begin
        report_gate_of[gate_band[i]] = i;
      end
      position = text_position(path, "dut.");
      gate_name[i] = (position >= 0) ? path.substr(position + 4, path.len() - 1) : path;
      position = text_position(gate_name[i], ".u_edge_probe");
      if (position > 0) begin
        gate_name[i] = gate_name[i].substr(0, position - 1);
      end
    end

    // Require each gate of the specification once
    complete = 1'b1;
    for (int band = 0; band < BANDS; band++) begin
      for (int kind = GATE_PIPELINE; kind <= GATE_EAST; kind++) begin
        if (found[kind][band] != 1) begin
          fail($sformatf("found %0d %s gates for band %0d, expected one", found[kind][band], kind_name(kind), band));
          complete = 1'b0;
        end
      end
    end
    if (found[GATE_OUTPUT][0] != 1) begin
      fail($sformatf("found %0d output gates in the merge, expected one", found[GATE_OUTPUT][0]));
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

  // Give what a gate must and may do at one rising edge of clk
  function automatic void gate_rule(int index, int edge_cycle, output bit must, output bit may, output string rule);
    int band;
    bit settled;
    bit beat;
    bit store_busy;
    bit report_read;

    band = gate_band[index];
    must = 1'b0;
    may = 1'b1;
    rule = "";

    // Open every gate in test mode
    if (cycle - test_mode_changed_at < 3) begin
      return;
    end
    if (tb.test_mode === 1'b1) begin
      must = 1'b1;
      rule = "with test_mode high";
      return;
    end

    // Close every gate in reset. The sequencer closes the store and report gates from its synchronizer, two
    // stages ahead of the partition's own reset that closes the pipeline gate. The top's gates keep the later bound.
    if (tb.rst_n !== 1'b1) begin
      if (edge_cycle >= reset_fell_at + ((gate_kind[index] == GATE_STORE || gate_kind[index] == GATE_REPORT) ?
                                          QUIESCE_CYCLES : RESET_CYCLES)) begin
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
    case (gate_kind[index])
      GATE_WEST: begin
        beat = sampled_valid[(edge_cycle - 1) & 3];
        may = beat;
        must = beat && settled;
        rule = "with no beat on the tone bus";
        if (beat) begin
          rule = "for a beat on the tone bus";
        end
      end
      GATE_EAST, GATE_OUTPUT: begin
        beat = tb.eq_valid === 1'b1;
        may = beat;
        must = beat && settled;
        rule = "with no equalized beat";
        if (beat) begin
          rule = "for an equalized beat";
        end
      end
      GATE_PIPELINE: begin
        must = settled && in_symbol(edge_cycle, PIPELINE_FIRST_EDGE, PIPELINE_LAST_EDGE - 1);
        may = in_symbol(edge_cycle, PIPELINE_FIRST_EDGE, PIPELINE_LAST_EDGE);
        rule = "with no symbol in progress";
        if (must) begin
          rule = "inside a symbol";
        end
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
      default: begin
        may = in_symbol(edge_cycle, 0, PIPELINE_LAST_EDGE + 2 * TONE_INTERVAL + 9) || store_busy || report_read;
        rule = "with the whole design idle";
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
      gate_errors[i] = 0;
    end
    checking = 1'b1;
    note($sformatf("clock gates: %0d found, checked at every edge of clk", gate_count));
  endfunction

  function automatic void check_idle_window();
    string counts [0:GATE_OTHER];
    for (int kind = 0; kind <= GATE_OTHER; kind++) begin
      counts[kind] = "";
    end
    for (int i = 0; i < gate_count; i++) begin
      counts[gate_kind[i]] = {counts[gate_kind[i]], $sformatf(" %0d", gate_tally[i])};
      // The full report outlasts the idle window, so a band's report gate is held only to the words taken in it
      if (gate_kind[i] == GATE_REPORT) begin
        if (gate_tally[i] < window_words[gate_band[i]] - FIFO_WORDS) begin
          fail($sformatf("clock gate %s clocked %0d times in the idle window, too few for its %0d report reads",
                         gate_name[i], gate_tally[i], window_words[gate_band[i]]));
        end
      end else if (gate_tally[i] != 0) begin
        fail($sformatf("clock gate %s clocked %0d times in the idle window", gate_name[i], gate_tally[i]));
      end
    end
    note($sformatf("clock gates in the idle window, cycles %0d to %0d: pipeline%s, store%s, report%s, west%s, east%s, output%s",
                   tally_from, tally_to, counts[GATE_PIPELINE], counts[GATE_STORE], counts[GATE_REPORT],
                   counts[GATE_WEST], counts[GATE_EAST], counts[GATE_OUTPUT]));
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

    // Judge each gate
    for (int i = 0; i < gate_count; i++) begin
      clocked[i] = clock_gate_edges_35b::edges[i] != gate_edges_seen[i];
      gate_edges_seen[i] = clock_gate_edges_35b::edges[i];
      if (clocked[i] && tally_from != NEVER && cycle >= tally_from && (tally_to == NEVER || cycle <= tally_to)) begin
        gate_tally[i]++;
      end

      // An east station loads its beat one edge before eq_data does, so it is judged a cycle late
      if (gate_kind[i] == GATE_EAST) begin
        judged = gate_clocked_before[i];
        edge_cycle = cycle - 1;
      end else begin
        judged = clocked[i];
        edge_cycle = cycle;
      end
      gate_clocked_before[i] = clocked[i];
      gate_rule(i, edge_cycle, must, may, rule);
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
