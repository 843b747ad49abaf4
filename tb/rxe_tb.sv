// Durance-RXE top-level testbench

module rxe_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ENGINES = 8;
  localparam int RING_NODES = 9;
  localparam logic [3:0] NODE_ALL = 4'd15;
  localparam int NEVER = 32'h7FFF_FFFF;

  localparam logic [3:0] CMD_NONE = 4'd0;
  localparam logic [3:0] CMD_POST_WRITE = 4'd1;
  localparam logic [3:0] CMD_POST_READ = 4'd2;
  localparam logic [3:0] CMD_FETCH = 4'd3;

  localparam logic [15:0] ADDR_CONTROL = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0001;
  localparam logic [15:0] ADDR_UNITS = 16'h0002;
  localparam logic [15:0] ADDR_MATCHES = 16'h0003;
  localparam logic [15:0] ADDR_ERRORS = 16'h0004;
  localparam logic [15:0] ADDR_POSITION = 16'h0400;
  localparam logic [15:0] ADDR_LINK = 16'h0200;
  localparam logic [15:0] ADDR_COUNT = 16'h0300;
  localparam logic [15:0] ADDR_MASK = 16'h1000;
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_HEADER_ERRORS = 16'h0001;
  localparam logic [15:0] ADDR_FRAMING_ERRORS = 16'h0002;
  localparam logic [15:0] ADDR_UNITS_IN = 16'h0003;
  localparam logic [31:0] BLOCK_ID = 32'h5258_4531;

  localparam logic [2:0] ACCESS_OK = 3'd0;
  localparam logic [2:0] ACCESS_REFUSED = 3'd1;
  localparam logic [2:0] ACCESS_IN_RESET = 3'd2;
  localparam logic [2:0] ACCESS_NO_REGISTER = 3'd3;

  localparam int STEP_STOP = 1;
  localparam int STEP_STATUS = 2;

  localparam real RING_HALF_PERIOD = 4.993;

  // Ports
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  logic [127:0] s_axis_tdata = '0;
  logic [15:0] s_axis_tkeep = '0;
  logic [2:0] s_axis_tdest = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  wire [7:0] s_axis_room;

  wire [63:0] m_axis_tdata;
  wire [2:0] m_axis_tdest;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b0;

  logic [7:0] ring_in = '0;
  logic ring_in_frame = 1'b0;
  wire [7:0] ring_out;
  wire ring_out_frame;

  wire [8:0] scan_out;

  rxe_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tdest(s_axis_tdest),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_room(s_axis_room),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tdest(m_axis_tdest),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_in_frame(ring_in_frame),
    .ring_out(ring_out),
    .ring_out_frame(ring_out_frame),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "";
  string case_name = "";
  real core_period = 1.25;
  int room_delay = 3;
  int backpressure = 0;
  int host_gap = 0;
  int seed = 1;
  int watchdog_us = 400;
  int max_errors = 10;
  bit trace_ring = 1'b0;
  bit trace_records = 1'b0;
  bit host_keeps_rule = 1'b1;

  // Common state
  int error_count = 0;
  bit run_finished = 1'b0;
  realtime last_progress = 0.0;
  logic [31:0] random_state = 32'h1;

  // Report and finish
  function automatic void finish_run();
    if (run_finished)
      return;
    run_finished = 1'b1;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors, first shown above)", error_count);
    $finish;
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= max_errors)
      $display("[%t] ERROR %s", $realtime, message);
    if (error_count >= max_errors)
      finish_run();
  endfunction

  function automatic void note(string message);
    $display("[%t] %s", $realtime, message);
  endfunction

  // Draw a number below limit from a xorshift generator, so that reseeding $urandom changes nothing
  function automatic int unsigned random_below(int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % limit;
  endfunction

  // Clocks
  // Each generator notes the time of a rising edge before it makes it, so that the monitors below can tell
  // whether an output changed at that edge.
  realtime core_rise_time = -1.0;
  realtime ring_rise_time = -1.0;

  function automatic void read_period();
    void'($value$plusargs("period_ns=%f", core_period));
    if (core_period < 0.1)
      core_period = 1.25;
  endfunction

  initial begin
    read_period();
    forever begin
      #(core_period / 2.0);
      if (!core_clk)
        core_rise_time = $realtime;
      core_clk = ~core_clk;
    end
  end

  // Drift the ring clock slowly against the core clock, so that the crossings see every phase
  initial begin
    #3.1;
    forever begin
      #(RING_HALF_PERIOD);
      if (!ring_clk)
        ring_rise_time = $realtime;
      ring_clk = ~ring_clk;
    end
  end

  // Case files
  logic [51:0] config_lines [2][$];
  logic [151:0] beat_lines [2][$];
  logic [71:0] expect_lines [2][$];
  logic [127:0] step_words [$];
  logic [51:0] step_config [$];
  int phase_count = 0;
  logic [151:0] file_values [$];
  logic [7:0] engines_used = '0;

  task automatic read_hex(string path, int digits, bit required, output bit found);
    int fd;
    string line;
    logic [151:0] value;
    int line_number;
    file_values.delete();
    found = 1'b0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      if (required)
        fail($sformatf("cannot open %s", path));
      return;
    end
    found = 1'b1;
    line_number = 0;
    while ($fgets(line, fd) != 0) begin
      int length;
      line_number++;
      length = line.len();
      while (length > 0 && (line[length - 1] == "\n" || line[length - 1] == "\r" || line[length - 1] == " "))
        length--;
      if (length == 0)
        continue;
      if (length != digits || $sscanf(line, "%h", value) != 1) begin
        fail($sformatf("%s line %0d is not %0d hex digits", path, line_number, digits));
        break;
      end
      file_values.push_back(value);
    end
    $fclose(fd);
  endtask

  task automatic load_case();
    string base;
    bit found;
    int counts [$];
    int step_lines;
    base = {"tests/cases/", case_name, "/"};
    read_hex({base, "counts.hex"}, 8, 1'b1, found);
    if (!found)
      return;
    foreach (file_values[i])
      counts.push_back(int'(file_values[i][31:0]));
    if (counts.size() != 3 && counts.size() != 6) begin
      fail($sformatf("%scounts.hex has %0d lines, not 3 or 6", base, counts.size()));
      return;
    end
    phase_count = counts.size() / 3;
    for (int phase = 0; phase < phase_count; phase++) begin
      string suffix;
      suffix = (phase == 0) ? "" : "_1";
      read_hex({base, "config", suffix, ".hex"}, 13, 1'b1, found);
      foreach (file_values[i])
        config_lines[phase].push_back(file_values[i][51:0]);
      read_hex({base, "beats", suffix, ".hex"}, 38, 1'b1, found);
      foreach (file_values[i]) begin
        beat_lines[phase].push_back(file_values[i]);
        engines_used[file_values[i][150:148]] = 1'b1;
      end
      read_hex({base, "expect", suffix, ".hex"}, 18, 1'b1, found);
      foreach (file_values[i])
        expect_lines[phase].push_back(file_values[i][71:0]);
      if (config_lines[phase].size() != counts[3 * phase] || beat_lines[phase].size() != counts[3 * phase + 1]
          || expect_lines[phase].size() != counts[3 * phase + 2])
        fail($sformatf("case %s phase %0d: read %0d config lines, %0d beats, %0d records, counts.hex says %0d, %0d, %0d",
                       case_name, phase, config_lines[phase].size(), beat_lines[phase].size(),
                       expect_lines[phase].size(), counts[3 * phase], counts[3 * phase + 1], counts[3 * phase + 2]));
      note($sformatf("case %s phase %0d: %0d config lines, %0d beats, %0d records", case_name, phase,
                     config_lines[phase].size(), beat_lines[phase].size(), expect_lines[phase].size()));
    end

    // steps of phase 0, where a case has them
    read_hex({base, "steps.hex"}, 32, 1'b0, found);
    if (!found)
      return;
    foreach (file_values[i])
      step_words.push_back(file_values[i][127:0]);
    read_hex({base, "steps_config.hex"}, 13, 1'b1, found);
    foreach (file_values[i])
      step_config.push_back(file_values[i][51:0]);
    step_lines = 0;
    foreach (step_words[i])
      step_lines += int'(step_words[i][39:32]);
    if (step_lines != step_config.size())
      fail($sformatf("case %s: the steps name %0d configuration lines, steps_config.hex holds %0d", case_name,
                     step_lines, step_config.size()));
    note($sformatf("case %s: %0d steps", case_name, step_words.size()));
  endtask

  // Core-domain state
  longint core_cycle = 0;
  int core_edges_high = 0;
  int core_edges_low = 0;
  bit core_checks_on = 1'b0;
  logic [7:0] engines_fed_since_reset = '0;

  // Outputs when the bench pulls core_rst_n low in operation, and whether a record left at the first edge after
  bit fall_timing_on = 1'b0;
  logic fall_tready = 1'b0;
  logic fall_tvalid = 1'b0;
  bit fall_record_taken = 1'b0;

  // Host state
  logic [151:0] host_beats [$];
  int host_engine_queue [ENGINES][$];
  int host_file_next = 0;
  int host_beats_total = 0;
  int host_beats_sent = 0;
  int engine_beats_sent [ENGINES];
  int host_hold [ENGINES];
  bit host_enable = 1'b0;
  bit host_force_next = 1'b0;
  bit host_abort = 1'b0;
  int host_current = -1;
  bit host_current_forced = 1'b0;
  int host_round_robin = 0;
  logic [7:0] room_seen_1 = '0;
  logic [7:0] room_seen_2 = '0;
  bit tready_low_reported = 1'b0;
  longint tready_low_beats = 0;

  // Checker state
  logic [64:0] expect_queue [ENGINES][$];
  int records_expected = 0;
  int records_received = 0;
  int records_checked = 0;
  bit packet_open [ENGINES];
  logic [21:0] packet_key [ENGINES];
  logic [21:0] packet_last_place [ENGINES];
  bit packet_has_match [ENGINES];
  int unit_count [ENGINES];
  int match_count [ENGINES];
  int error_unit_count [ENGINES];
  int status_count [16];
  bit status0_seen [ENGINES];
  longint figure_bytes [ENGINES];
  longint figure_cycles [ENGINES];
  logic m_stalled = 1'b0;
  logic [67:0] m_stalled_record = '0;
  int sink_holds = 0;

  // Cost of bytes with several match records, on engine 0 of the limits case. A byte with k records (k of two
  // or more) costs k - 1 scan cycles, and the cost of a unit's last byte falls on the next unit.
  localparam int COST_ENGINE = 0;
  int cost_offset = -1;
  int cost_run = 0;
  int cost_extra = 0;
  int cost_carry = 0;
  int cost_most = 0;
  int cost_bytes = 0;

  function automatic void clear_checker();
    for (int e = 0; e < ENGINES; e++) begin
      expect_queue[e].delete();
      packet_open[e] = 1'b0;
      packet_has_match[e] = 1'b0;
      unit_count[e] = 0;
      match_count[e] = 0;
      error_unit_count[e] = 0;
      status0_seen[e] = 1'b0;
      figure_bytes[e] = 0;
      figure_cycles[e] = 0;
    end
    for (int s = 0; s < 16; s++)
      status_count[s] = 0;
    records_expected = 0;
    records_received = 0;
  endfunction

  function automatic void load_expectations(int phase);
    foreach (expect_lines[phase][i]) begin
      logic [71:0] line;
      line = expect_lines[phase][i];
      if (int'(line[71:68]) >= ENGINES || line[67:65] != 3'd0) begin
        fail($sformatf("expect line %0d of phase %0d is malformed: %h", i, phase, line));
        continue;
      end
      expect_queue[line[70:68]].push_back({line[64], line[63:0]});
      records_expected++;
    end
  endfunction

  function automatic string describe_record(logic last, logic [63:0] record);
    if (last)
      return $sformatf("status{stream %0d tag %04h bytes %0d status %0d cycles %0d}", record[61:56], record[55:40],
                       record[39:26], record[25:22], record[21:0]);
    return $sformatf("match{stream %0d tag %04h offset %0d position %0d}", record[61:56], record[55:40],
                     record[39:27], record[26:18]);
  endfunction

  function automatic void cost_reset();
    cost_offset = -1;
    cost_run = 0;
    cost_extra = 0;
    cost_carry = 0;
    cost_most = 0;
    cost_bytes = 0;
  endfunction

  function automatic void cost_close_byte();
    if (cost_run >= 2) begin
      cost_extra += cost_run - 1;
      cost_bytes++;
    end
    if (cost_run > cost_most)
      cost_most = cost_run;
  endfunction

  function automatic void cost_match(int offset);
    if (cost_run != 0 && offset == cost_offset) begin
      cost_run++;
      return;
    end
    cost_close_byte();
    cost_offset = offset;
    cost_run = 1;
  endfunction

  // Compare the lost cycles of a status-0 unit with the stated cost of its bytes
  function automatic void cost_check(logic [63:0] record, bit measured);
    int bytes;
    int lost;
    int expected;
    int carry_out;
    string text;
    bytes = int'(record[39:26]);
    carry_out = 0;
    if (cost_run >= 2 && cost_offset == bytes - 1) begin
      carry_out = cost_run - 1;
      if (cost_run > cost_most)
        cost_most = cost_run;
    end else
      cost_close_byte();
    expected = cost_extra + cost_carry;
    lost = int'(record[21:0]) - bytes;
    text = $sformatf("cost: unit %04h, %0d bytes in %0d cycles, %0d lost; %0d bytes with several records (at most %0d), %0d delay from the unit before, %0d expected",
                     record[55:40], bytes, record[21:0], lost, cost_bytes, cost_most, cost_carry, expected);
    if (!measured)
      note({text, ", not measured in the engine's first unit"});
    else if (lost != expected)
      fail(text);
    else
      note(text);
    cost_reset();
    cost_carry = carry_out;
  endfunction

  // Check one record taken from m_axis
  function automatic void take_record(logic [2:0] engine, logic last, logic [63:0] record);
    logic [64:0] expected;
    logic [63:0] compare_mask;
    records_received++;
    records_checked++;
    last_progress = $realtime;
    if (trace_records)
      note($sformatf("engine %0d: %s", engine, describe_record(last, record)));

    // check the record's form
    if (last && record[63:62] != 2'b10)
      fail($sformatf("engine %0d: status record with kind %b: %h", engine, record[63:62], record));
    if (!last && record[63:62] != 2'b01)
      fail($sformatf("engine %0d: match record with kind %b: %h", engine, record[63:62], record));
    if (!last && record[17:0] != '0)
      fail($sformatf("engine %0d: match record with nonzero bits 17:0: %h", engine, record));

    // rebuild the packet of this engine
    if (packet_open[engine]) begin
      if (record[61:40] != packet_key[engine])
        fail($sformatf("engine %0d: %s inside a packet of stream %0d tag %04h", engine, describe_record(last, record),
                       packet_key[engine][21:16], packet_key[engine][15:0]));
    end else begin
      packet_open[engine] = 1'b1;
      packet_key[engine] = record[61:40];
      packet_has_match[engine] = 1'b0;
    end
    if (!last) begin
      if (packet_has_match[engine] && record[39:18] <= packet_last_place[engine])
        fail($sformatf("engine %0d: %s out of byte and position order", engine, describe_record(last, record)));
      packet_last_place[engine] = record[39:18];
      packet_has_match[engine] = 1'b1;
      match_count[engine]++;
      if (test_name == "limits" && engine == COST_ENGINE)
        cost_match(int'(record[39:27]));
    end else begin
      logic [3:0] status;
      logic [13:0] bytes;
      logic [21:0] cycles;
      status = record[25:22];
      bytes = record[39:26];
      cycles = record[21:0];
      packet_open[engine] = 1'b0;
      status_count[status]++;
      if (status != 4'd0) begin
        error_unit_count[engine]++;
        if (test_name == "limits" && engine == COST_ENGINE)
          cost_reset();
        if (cycles != '0)
          fail($sformatf("engine %0d: %s has nonzero cycles", engine, describe_record(last, record)));
      end else begin
        if (status0_seen[engine] && cycles < 22'(bytes))
          fail($sformatf("engine %0d: %s reports fewer cycles than bytes", engine, describe_record(last, record)));
        if (!status0_seen[engine] && 23'(cycles) + 23'd1 < 23'(bytes))
          fail($sformatf("engine %0d: %s reports fewer cycles than bytes", engine, describe_record(last, record)));
        // the workload keeps the throughput conditions, so every unit after an engine's first scans without a lost
        // cycle
        if (test_name == "workload" && status0_seen[engine] && cycles != 22'(bytes))
          fail($sformatf("engine %0d: %s lost %0d cycles in a run that keeps the throughput conditions", engine,
                         describe_record(last, record), int'(cycles) - int'(bytes)));
        if (unit_count[engine] > 0) begin
          figure_bytes[engine] += longint'(bytes);
          figure_cycles[engine] += longint'(cycles);
        end
        if (test_name == "limits" && engine == COST_ENGINE)
          cost_check(record, status0_seen[engine]);
        status0_seen[engine] = 1'b1;
      end
      unit_count[engine]++;
    end

    // compare with the next expected record of this engine
    if (expect_queue[engine].size() == 0) begin
      fail($sformatf("engine %0d: unexpected %s", engine, describe_record(last, record)));
      return;
    end
    expected = expect_queue[engine].pop_front();
    compare_mask = expected[64] ? 64'hFFFF_FFFF_FFC0_0000 : '1;
    if (expected[64] != last || (record & compare_mask) != (expected[63:0] & compare_mask))
      fail($sformatf("engine %0d record %0d: got %s (%h), expected %s (%h)", engine,
                     unit_count[engine] + match_count[engine] - 1, describe_record(last, record), record,
                     describe_record(expected[64], expected[63:0]), expected[63:0]));
  endfunction

  function automatic bit expectations_met();
    for (int e = 0; e < ENGINES; e++)
      if (expect_queue[e].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // Load the host with one phase's beats
  function automatic void load_host(int phase);
    host_beats.delete();
    for (int e = 0; e < ENGINES; e++) begin
      host_engine_queue[e].delete();
      engine_beats_sent[e] = 0;
      host_hold[e] = NEVER;
    end
    foreach (beat_lines[phase][i]) begin
      logic [151:0] beat;
      beat = beat_lines[phase][i];
      if (int'(beat[151:148]) >= ENGINES || beat[147:145] != 3'd0)
        fail($sformatf("beat line %0d of phase %0d is malformed", i, phase));
      host_beats.push_back(beat);
      host_engine_queue[beat[150:148]].push_back(i);
    end
    host_file_next = 0;
    host_beats_total = host_beats.size();
    host_beats_sent = 0;
    host_current = -1;
  endfunction

  function automatic void host_drop_all();
    host_beats.delete();
    for (int e = 0; e < ENGINES; e++) begin
      host_engine_queue[e].delete();
      host_hold[e] = NEVER;
    end
    host_file_next = 0;
    host_beats_total = 0;
    host_beats_sent = 0;
    host_current = -1;
    host_current_forced = 1'b0;
  endfunction

  // A beat may go when its engine's queue holds it first and no step holds it back
  function automatic bit host_may_send(int engine);
    return host_engine_queue[engine].size() != 0 && host_engine_queue[engine][0] < host_hold[engine];
  endfunction

  // Take the next beat for the host, or -1
  function automatic int host_pick(logic [7:0] allowed, bit forced);
    if (!host_keeps_rule) begin
      if (host_file_next < host_beats_total) begin
        host_file_next++;
        return host_file_next - 1;
      end
      return -1;
    end
    if (forced) begin
      int best;
      int best_engine;
      best = -1;
      best_engine = 0;
      for (int e = 0; e < ENGINES; e++)
        if (host_may_send(e) && (best < 0 || host_engine_queue[e][0] < best)) begin
          best = host_engine_queue[e][0];
          best_engine = e;
        end
      if (best >= 0)
        void'(host_engine_queue[best_engine].pop_front());
      return best;
    end
    for (int i = 0; i < ENGINES; i++) begin
      int e;
      e = (host_round_robin + i) % ENGINES;
      if (allowed[e] && host_may_send(e)) begin
        host_round_robin = (e + 1) % ENGINES;
        return host_engine_queue[e].pop_front();
      end
    end
    return -1;
  endfunction

  // Core domain: reset window checks, record sink and host, in this order at every edge. The checks sample the
  // outputs as they stood before the edge.
  always @(posedge core_clk) begin
    logic [7:0] allowed;
    core_cycle++;
    if (!core_rst_n) begin
      core_edges_high = 0;
      if (core_edges_low < 1_000_000)
        core_edges_low++;
    end else begin
      core_edges_low = 0;
      if (core_edges_high < 1_000_000)
        core_edges_high++;
    end

    // the gated outputs hold until the second edge that sees core_rst_n low, and stay 0 from then on
    if (core_checks_on && fall_timing_on && !core_rst_n && core_edges_low == 1)
      fall_record_taken = m_axis_tvalid === 1'b1 && m_axis_tready;
    if (core_checks_on && fall_timing_on && !core_rst_n && core_edges_low == 2) begin
      if (fall_tready === 1'b1 && s_axis_tready !== 1'b1)
        fail("s_axis_tready fell before the second core_clk edge that saw core_rst_n low");
      if (fall_tvalid === 1'b1 && !fall_record_taken && m_axis_tvalid !== 1'b1)
        fail("m_axis_tvalid fell before the second core_clk edge that saw core_rst_n low");
    end
    if (core_checks_on && ((!core_rst_n && core_edges_low >= 3) || (core_rst_n && core_edges_high <= 2))) begin
      if (s_axis_tready !== 1'b0)
        fail("s_axis_tready is not 0 from the second edge of a core reset to the second edge after it");
      if (s_axis_room !== 8'h00)
        fail($sformatf("s_axis_room is %b from the second edge of a core reset to the second edge after it",
                       s_axis_room));
      if (m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid is not 0 from the second edge of a core reset to the second edge after it");
    end
    if (core_checks_on && core_rst_n && core_edges_high == 3 && s_axis_tready !== 1'b1)
      fail("s_axis_tready has not risen after the second core_clk edge that saw core_rst_n high");
    if (core_checks_on && core_edges_high == 23)
      for (int e = 0; e < ENGINES; e++)
        if (!engines_fed_since_reset[e] && s_axis_room[e] !== 1'b1)
          fail($sformatf("s_axis_room[%0d] has not risen 20 cycles after the core reset", e));

    // take records
    if (core_checks_on && core_rst_n && core_edges_high > 2) begin
      if (m_stalled && (m_axis_tvalid !== 1'b1 || {m_axis_tdest, m_axis_tlast, m_axis_tdata} !== m_stalled_record))
        fail("m_axis changed or withdrew a record before its transfer");
      if (m_axis_tvalid === 1'b1 && m_axis_tready)
        take_record(m_axis_tdest, m_axis_tlast, m_axis_tdata);
      m_stalled = (m_axis_tvalid === 1'b1) && !m_axis_tready;
      m_stalled_record = {m_axis_tdest, m_axis_tlast, m_axis_tdata};
    end else begin
      m_stalled = 1'b0;
    end
    m_axis_tready <= sink_holds == 0 && (backpressure == 0 || random_below(100) >= backpressure);

    // account for the beat on s_axis
    if (s_axis_tvalid && core_rst_n && core_edges_high > 2) begin
      if (s_axis_tready === 1'b1) begin
        host_beats_sent++;
        engine_beats_sent[s_axis_tdest]++;
        engines_fed_since_reset[s_axis_tdest] = 1'b1;
        last_progress = $realtime;
        host_current = -1;
        host_current_forced = 1'b0;
      end else begin
        tready_low_beats++;
        if (host_keeps_rule && !host_current_forced && !tready_low_reported) begin
          tready_low_reported = 1'b1;
          fail($sformatf("s_axis_tready is 0 for a beat to engine %0d sent by the room rule", s_axis_tdest));
        end
      end
    end

    // read the room at the chosen reaction delay
    case (room_delay)
      1: allowed = s_axis_room;
      2: allowed = room_seen_1;
      default: allowed = room_seen_2;
    endcase
    room_seen_2 = room_seen_1;
    room_seen_1 = s_axis_room;

    // choose the next beat
    if (host_abort) begin
      host_drop_all();
      host_abort = 1'b0;
    end
    if (host_current < 0 && host_enable && core_rst_n) begin
      if (host_force_next) begin
        host_current = host_pick(allowed, 1'b1);
        host_current_forced = host_current >= 0;
        host_force_next = 1'b0;
      end else if (host_gap == 0 || random_below(100) >= host_gap) begin
        host_current = host_pick(allowed, 1'b0);
        host_current_forced = 1'b0;
      end
    end
    if (host_current >= 0) begin
      logic [151:0] beat;
      beat = host_beats[host_current];
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= beat[127:0];
      s_axis_tkeep <= beat[143:128];
      s_axis_tlast <= beat[144];
      s_axis_tdest <= beat[150:148];
    end else begin
      s_axis_tvalid <= 1'b0;
    end
  end

  // Note the gated outputs where the bench pulls core_rst_n low
  always @(negedge core_rst_n) begin
    fall_tready = s_axis_tready;
    fall_tvalid = m_axis_tvalid;
    fall_record_taken = 1'b0;
  end

  // The gated outputs and the ring output change only at a rising edge of their clock, never between edges,
  // judged from the end of the first reset on
  always @(s_axis_tready, s_axis_room, m_axis_tvalid)
    if (fall_timing_on && $realtime != core_rise_time)
      fail($sformatf("s_axis_tready, s_axis_room or m_axis_tvalid changed %0.3f ns after a core_clk edge, between edges",
                     $realtime - core_rise_time));

  bit ring_checks_on = 1'b0;

  always @(ring_out, ring_out_frame)
    if (fall_timing_on && $realtime != ring_rise_time)
      fail($sformatf("ring_out changed %0.3f ns after a ring_clk edge, between edges", $realtime - ring_rise_time));

  // Register values written by the configuration and the bench, by node and address
  logic [31:0] shadow [int];

  function automatic int shadow_key(int node, logic [15:0] address);
    return node * 65536 + int'(address);
  endfunction

  function automatic void shadow_write(logic [3:0] node, logic [15:0] address, logic [31:0] data);
    if (node == NODE_ALL) begin
      for (int e = 1; e <= ENGINES; e++)
        shadow[shadow_key(e, address)] = data;
    end else
      shadow[shadow_key(int'(node), address)] = data;
  endfunction

  // Ring driver and monitor
  logic [63:0] ring_send_queue [$];
  int ring_send_ticket [$];
  int ring_send_gap [$];
  int ring_idle_cycles = 0;
  int ring_next_ticket = 0;
  int ring_start_ticket = -1;
  realtime ring_start_time = 0.0;
  logic [63:0] ring_sending = '0;
  int ring_send_index = 0;
  bit ring_driver_paused = 1'b0;
  logic [63:0] ring_flight_frame [$];
  int ring_flight_ticket [$];
  logic [63:0] ring_replies [int];
  bit ring_lost [int];
  logic [63:0] ring_receiving = '0;
  int ring_receive_index = 0;
  int ring_edges_low = 0;
  longint ring_frames_back = 0;

  function automatic logic [63:0] make_frame(logic [3:0] command, logic [3:0] node, logic [15:0] address,
                                             logic [31:0] data);
    return {8'h00, data, address, command, node};
  endfunction

  // Queue a frame that starts at least gap idle ring cycles after the frame before it
  function automatic int ring_send_spaced(logic [63:0] frame, int gap);
    ring_send_queue.push_back(frame);
    ring_send_ticket.push_back(ring_next_ticket);
    ring_send_gap.push_back(gap);
    ring_next_ticket++;
    return ring_next_ticket - 1;
  endfunction

  function automatic int ring_send(logic [63:0] frame);
    return ring_send_spaced(frame, 0);
  endfunction

  always @(negedge ring_clk) begin
    if (!ring_driver_paused) begin
      if (ring_send_index == 0 && ring_send_queue.size() != 0 && ring_idle_cycles >= ring_send_gap[0]) begin
        ring_sending = ring_send_queue.pop_front();
        ring_flight_frame.push_back(ring_sending);
        ring_start_time = $realtime;
        ring_start_ticket = ring_send_ticket[0];
        ring_flight_ticket.push_back(ring_send_ticket.pop_front());
        void'(ring_send_gap.pop_front());
        ring_idle_cycles = 0;
        ring_in <= ring_sending[7:0];
        ring_in_frame <= 1'b1;
        ring_send_index = 1;
      end else if (ring_send_index != 0) begin
        ring_in <= ring_sending[8 * ring_send_index +: 8];
        ring_in_frame <= 1'b0;
        ring_send_index = (ring_send_index + 1) % 8;
      end else begin
        ring_in <= '0;
        ring_in_frame <= 1'b0;
        ring_idle_cycles++;
      end
    end
  end

  // Match a frame from ring_out with the oldest frame in flight
  function automatic void ring_frame_back(logic [63:0] frame);
    logic [63:0] sent;
    int ticket;
    logic [3:0] command;
    logic [3:0] node;
    ring_frames_back++;
    last_progress = $realtime;
    if (ring_flight_frame.size() == 0) begin
      fail($sformatf("frame %h on ring_out that was never sent or was sent while ignored", frame));
      return;
    end
    sent = ring_flight_frame.pop_front();
    ticket = ring_flight_ticket.pop_front();
    if (trace_ring)
      note($sformatf("ring frame %0d: sent %h, back %h", ticket, sent, frame));
    command = sent[7:4];
    node = sent[3:0];
    if (frame[23:0] != sent[23:0])
      fail($sformatf("ring frame %h came back with its command or address changed: %h", sent, frame));
    else if (command == CMD_POST_WRITE || command == CMD_POST_READ) begin
      if (int'(node) < RING_NODES || node == NODE_ALL) begin
        if (frame[55:0] != sent[55:0] || frame[63:58] != 6'd0)
          fail($sformatf("post frame %h came back as %h", sent, frame));
      end else if (frame != sent)
        fail($sformatf("post frame %h to no node came back changed: %h", sent, frame));
    end else if (command == CMD_FETCH) begin
      if (int'(node) < RING_NODES) begin
        if (frame[62:59] != 4'd0)
          fail($sformatf("fetch frame %h came back with reply byte %h", sent, frame[63:56]));
      end else if (node == NODE_ALL) begin
        if (frame[55:48] != sent[55:48])
          fail($sformatf("broadcast fetch %h came back with byte 6 changed: %h", sent, frame));
      end else if (frame != sent)
        fail($sformatf("fetch frame %h to no node came back changed: %h", sent, frame));
    end else if (frame != sent)
      fail($sformatf("frame %h with command %0d came back changed: %h", sent, command, frame));
    ring_replies[ticket] = frame;
  endfunction

  always @(posedge ring_clk) begin
    if (!ring_rst_n)
      ring_edges_low++;
    else
      ring_edges_low = 0;
    if (ring_checks_on && !ring_rst_n && ring_edges_low >= 3 && (ring_out !== 8'h00 || ring_out_frame !== 1'b0))
      fail($sformatf("ring_out is %h, frame %b, after the second ring_clk edge of a ring reset", ring_out,
                     ring_out_frame));
    if (ring_checks_on && ring_rst_n) begin
      if (ring_out_frame === 1'b1) begin
        if (ring_receive_index != 0)
          fail($sformatf("frame on ring_out cut short after %0d bytes", ring_receive_index));
        ring_receiving = '0;
        ring_receiving[7:0] = ring_out;
        ring_receive_index = 1;
      end else if (ring_receive_index != 0) begin
        ring_receiving[8 * ring_receive_index +: 8] = ring_out;
        ring_receive_index = (ring_receive_index + 1) % 8;
        if (ring_receive_index == 0)
          ring_frame_back(ring_receiving);
      end
    end else begin
      ring_receive_index = 0;
    end
  end

  // Forget every frame on the ring, as a ring reset loses them
  function automatic void ring_flush();
    foreach (ring_flight_ticket[i])
      ring_lost[ring_flight_ticket[i]] = 1'b1;
    ring_flight_frame.delete();
    ring_flight_ticket.delete();
    ring_receive_index = 0;
  endfunction

  task automatic ring_wait(int ticket, output logic [63:0] frame, output bit lost);
    while (!ring_replies.exists(ticket) && !ring_lost.exists(ticket))
      @(posedge ring_clk);
    lost = ring_lost.exists(ticket);
    frame = lost ? '0 : ring_replies[ticket];
    if (lost)
      ring_lost.delete(ticket);
    else
      ring_replies.delete(ticket);
  endtask

  task automatic ring_transfer(logic [63:0] frame_out, output logic [63:0] frame_back);
    bit lost;
    ring_wait(ring_send(frame_out), frame_back, lost);
    if (lost)
      fail($sformatf("ring frame %h lost", frame_out));
  endtask

  function automatic bit reply_taken(logic [63:0] frame);
    return frame[56] && !frame[57];
  endfunction

  // Fetch one node's result
  task automatic fetch(logic [3:0] node, output bit done, output logic [2:0] status, output logic [31:0] data);
    logic [63:0] frame;
    ring_transfer(make_frame(CMD_FETCH, node, 16'h0000, 32'h0), frame);
    done = frame[63];
    status = frame[58:56];
    data = frame[55:24];
  endtask

  // Fetch the engines' set-only bits of a broadcast
  task automatic fetch_all(output logic [7:0] done, output logic [7:0] failed, output logic [7:0] in_reset);
    logic [63:0] frame;
    ring_transfer(make_frame(CMD_FETCH, NODE_ALL, 16'h0000, 32'h0), frame);
    done = frame[31:24];
    failed = frame[39:32];
    in_reset = frame[47:40];
  endtask

  // Post an access to one node and fetch until done. The first fetch leaves the idle ring cycles that an access
  // usually needs, so that it mostly finds the access done.
  localparam int ACCESS_FETCH_GAP = 4;

  task automatic access(logic write, logic [3:0] node, logic [15:0] address, logic [31:0] data,
                        output logic [2:0] status, output logic [31:0] read_data);
    int post_ticket;
    int fetch_ticket;
    logic [63:0] post_back;
    logic [63:0] fetch_back;
    bit lost;
    post_ticket = ring_send(make_frame(write ? CMD_POST_WRITE : CMD_POST_READ, node, address, data));
    fetch_ticket = ring_send_spaced(make_frame(CMD_FETCH, node, 16'h0000, 32'h0), ACCESS_FETCH_GAP);
    ring_wait(post_ticket, post_back, lost);
    if (!lost && !reply_taken(post_back))
      fail($sformatf("node %0d did not take post %h: reply %h", node, post_back[55:0], post_back[63:56]));
    for (int tries = 0; tries < 1000; tries++) begin
      ring_wait(fetch_ticket, fetch_back, lost);
      if (lost) begin
        fail($sformatf("fetch of node %0d lost", node));
        break;
      end
      if (fetch_back[63])
        break;
      fetch_ticket = ring_send(make_frame(CMD_FETCH, node, 16'h0000, 32'h0));
    end
    if (!fetch_back[63])
      fail($sformatf("node %0d never finished access %h", node, post_back[55:0]));
    status = fetch_back[58:56];
    read_data = fetch_back[55:24];
  endtask

  task automatic expect_read(logic [3:0] node, logic [15:0] address, logic [31:0] expected, logic [31:0] mask,
                             logic [2:0] expected_status);
    logic [2:0] status;
    logic [31:0] data;
    access(1'b0, node, address, 32'h0, status, data);
    if (status != expected_status)
      fail($sformatf("read of node %0d address %04h: status %0d, expected %0d", node, address, status,
                     expected_status));
    else if (status == ACCESS_OK && ((data ^ expected) & mask) != 32'h0)
      fail($sformatf("read of node %0d address %04h: %08h, expected %08h under mask %08h", node, address, data,
                     expected, mask));
  endtask

  task automatic expect_write(logic [3:0] node, logic [15:0] address, logic [31:0] data,
                              logic [2:0] expected_status);
    logic [2:0] status;
    logic [31:0] read_data;
    access(1'b1, node, address, data, status, read_data);
    if (status != expected_status)
      fail($sformatf("write of %08h to node %0d address %04h: status %0d, expected %0d", data, node, address,
                     status, expected_status));
    if (status == ACCESS_OK)
      shadow_write(node, address, data);
  endtask

  task automatic read_register(logic [3:0] node, logic [15:0] address, output logic [31:0] data);
    logic [2:0] status;
    access(1'b0, node, address, 32'h0, status, data);
    if (status != ACCESS_OK)
      fail($sformatf("read of node %0d address %04h: status %0d", node, address, status));
  endtask

  // Post a read and fetch it in a row of frames, so that some fetch meets the node as the access finishes
  task automatic fetch_row(logic [3:0] node, logic [15:0] address, logic [31:0] expected, logic [31:0] mask,
                           int count);
    int post_ticket;
    int tickets [$];
    logic [63:0] frame;
    bit lost;
    bit seen_done;
    post_ticket = ring_send(make_frame(CMD_POST_READ, node, address, 32'h0));
    for (int i = 0; i < count; i++)
      tickets.push_back(ring_send(make_frame(CMD_FETCH, node, 16'h0000, 32'h0)));
    ring_wait(post_ticket, frame, lost);
    if (lost || !reply_taken(frame))
      fail($sformatf("node %0d did not take a post before a row of fetches: reply %h", node, frame[63:56]));
    seen_done = 1'b0;
    foreach (tickets[i]) begin
      ring_wait(tickets[i], frame, lost);
      if (lost) begin
        fail($sformatf("fetch %0d of a row to node %0d lost", i, node));
        continue;
      end
      if (seen_done && !frame[63])
        fail($sformatf("fetch %0d of a row to node %0d: done fell back to 0", i, node));
      if (frame[63]) begin
        if (frame[58:56] != ACCESS_OK || ((frame[55:24] ^ expected) & mask) != 32'h0)
          fail($sformatf("fetch %0d of a row to node %0d address %04h: done with status %0d data %08h, expected %08h",
                         i, node, address, frame[58:56], frame[55:24], expected));
        seen_done = 1'b1;
      end
    end
    for (int tries = 0; tries < 100 && !seen_done; tries++) begin
      ring_transfer(make_frame(CMD_FETCH, node, 16'h0000, 32'h0), frame);
      if (frame[63]) begin
        seen_done = 1'b1;
        if (frame[58:56] != ACCESS_OK || ((frame[55:24] ^ expected) & mask) != 32'h0)
          fail($sformatf("node %0d address %04h after a row of fetches: status %0d data %08h, expected %08h", node,
                         address, frame[58:56], frame[55:24], expected));
      end
    end
    if (!seen_done)
      fail($sformatf("node %0d never finished a read of %04h", node, address));
  endtask

  // Post twice to one node in a row: the second post is taken or dropped, and the result must agree
  task automatic double_post(logic [3:0] node, logic [15:0] address, logic [31:0] expected, logic [31:0] mask,
                             logic [15:0] missing_address);
    int first;
    int second;
    logic [63:0] frame_first;
    logic [63:0] frame_second;
    bit lost;
    bit done;
    logic [2:0] status;
    logic [31:0] data;
    first = ring_send(make_frame(CMD_POST_READ, node, address, 32'h0));
    second = ring_send(make_frame(CMD_POST_READ, node, missing_address, 32'h0));
    ring_wait(first, frame_first, lost);
    ring_wait(second, frame_second, lost);
    if (!reply_taken(frame_first) || frame_second[57:56] == 2'b00 || frame_second[57:56] == 2'b11) begin
      fail($sformatf("two posts in a row to node %0d: replies %h and %h", node, frame_first[63:56],
                     frame_second[63:56]));
      return;
    end
    done = 1'b0;
    for (int tries = 0; tries < 100 && !done; tries++)
      fetch(node, done, status, data);
    if (frame_second[56]) begin
      if (!done || status != ACCESS_NO_REGISTER)
        fail($sformatf("node %0d took the second of two posts, but its result is done %b status %0d", node, done,
                       status));
    end else if (!done || status != ACCESS_OK || ((data ^ expected) & mask) != 32'h0)
      fail($sformatf("node %0d dropped the second of two posts, but its result is done %b status %0d data %08h",
                     node, done, status, data));
    note($sformatf("ring: node %0d %s the second of two posts in a row", node, frame_second[56] ? "took" : "dropped"));
  endtask

  // Access one register of each of several nodes at once, since every frame passes every node: all posts
  // first, then all fetches
  logic [31:0] round_data [RING_NODES];
  logic [2:0] round_status [RING_NODES];

  task automatic access_round(logic [RING_NODES-1:0] nodes, logic write, logic [15:0] addresses [RING_NODES],
                              logic [31:0] values [RING_NODES]);
    int post_ticket [RING_NODES];
    int fetch_ticket [RING_NODES];
    logic [63:0] frame;
    bit lost;
    for (int n = 0; n < RING_NODES; n++)
      if (nodes[n])
        post_ticket[n] = ring_send(make_frame(write ? CMD_POST_WRITE : CMD_POST_READ, 4'(n), addresses[n],
                                              write ? values[n] : 32'h0));
    for (int n = 0; n < RING_NODES; n++)
      if (nodes[n])
        fetch_ticket[n] = ring_send(make_frame(CMD_FETCH, 4'(n), 16'h0000, 32'h0));
    for (int n = 0; n < RING_NODES; n++) begin
      if (!nodes[n])
        continue;
      ring_wait(post_ticket[n], frame, lost);
      if (lost || !reply_taken(frame))
        fail($sformatf("node %0d did not take a %s of %04h: reply %h", n, write ? "write" : "read", addresses[n],
                       frame[63:56]));
      ring_wait(fetch_ticket[n], frame, lost);
      for (int tries = 0; tries < 1000 && !lost && !frame[63]; tries++)
        ring_transfer(make_frame(CMD_FETCH, 4'(n), 16'h0000, 32'h0), frame);
      if (lost || !frame[63])
        fail($sformatf("node %0d never finished a %s of %04h", n, write ? "write" : "read", addresses[n]));
      round_status[n] = frame[58:56];
      round_data[n] = frame[55:24];
      if (write && round_status[n] == ACCESS_OK)
        shadow_write(4'(n), addresses[n], values[n]);
    end
  endtask

  task automatic read_round(logic [RING_NODES-1:0] nodes, logic [15:0] addresses [RING_NODES]);
    logic [31:0] values [RING_NODES];
    access_round(nodes, 1'b0, addresses, values);
  endtask

  // Read or write the same address at several nodes
  task automatic same_round(logic [RING_NODES-1:0] nodes, logic write, logic [15:0] address, logic [31:0] value);
    logic [15:0] addresses [RING_NODES];
    logic [31:0] values [RING_NODES];
    for (int n = 0; n < RING_NODES; n++) begin
      addresses[n] = address;
      values[n] = value;
    end
    access_round(nodes, write, addresses, values);
  endtask

  function automatic void expect_round(int node, logic [15:0] address, logic [31:0] expected, logic [31:0] mask);
    if (round_status[node] != ACCESS_OK)
      fail($sformatf("read of node %0d address %04h: status %0d", node, address, round_status[node]));
    else if (((round_data[node] ^ expected) & mask) != 32'h0)
      fail($sformatf("read of node %0d address %04h: %08h, expected %08h under mask %08h", node, address,
                     round_data[node], expected, mask));
  endfunction

  function automatic void expect_round_status(logic [RING_NODES-1:0] nodes, logic [15:0] address,
                                              logic [2:0] expected, string what);
    for (int n = 0; n < RING_NODES; n++)
      if (nodes[n] && round_status[n] != expected)
        fail($sformatf("%s of node %0d address %04h: status %0d, expected %0d", what, n, address, round_status[n],
                       expected));
  endfunction

  function automatic logic [RING_NODES-1:0] used_nodes();
    return {engines_used, 1'b1};
  endfunction

  // Cut a read with a core reset at a sweep of times while fetches pass, so that the access completes as the
  // fetches meet the node. Either outcome of the rule for an access in flight is taken, but a fetch that shows
  // done must carry that outcome whole, with the value from before or after the reset.
  task automatic reset_in_flight_trials(logic [3:0] node, logic [15:0] address, logic [31:0] old_value,
                                        logic [31:0] new_value, int trials);
    for (int trial = 0; trial < trials; trial++) begin
      int post_ticket;
      int fetch_tickets [$];
      logic [63:0] frame;
      bit lost;
      bit seen_done;
      logic [2:0] seen_status;
      logic [31:0] seen_data;
      expect_read(node, 16'h0001, 32'h0, 32'h0, ACCESS_OK);
      post_ticket = ring_send(make_frame(CMD_POST_READ, node, address, 32'h0));
      for (int i = 0; i < 6; i++)
        fetch_tickets.push_back(ring_send(make_frame(CMD_FETCH, node, 16'h0000, 32'h0)));
      while (ring_send_queue.size() > 6)
        @(posedge ring_clk);
      repeat (2 + trial % 8) @(posedge ring_clk);
      #(0.3 + 0.9 * (trial % 3));
      core_rst_n = 1'b0;
      repeat (2 + trial % 3) @(posedge ring_clk);
      core_reset_end();
      ring_wait(post_ticket, frame, lost);
      if (lost || !reply_taken(frame))
        fail($sformatf("trial %0d: node %0d did not take the read before the core reset: reply %h", trial, node,
                       frame[63:56]));
      seen_done = 1'b0;
      seen_status = '0;
      seen_data = '0;
      foreach (fetch_tickets[i]) begin
        ring_wait(fetch_tickets[i], frame, lost);
        if (lost || !frame[63]) begin
          if (seen_done)
            fail($sformatf("trial %0d fetch %0d of node %0d: done fell back to 0", trial, i, node));
          continue;
        end
        if (seen_done && (frame[58:56] != seen_status || frame[55:24] != seen_data))
          fail($sformatf("trial %0d fetch %0d of node %0d: result changed from status %0d data %08h to %0d %08h",
                         trial, i, node, seen_status, seen_data, frame[58:56], frame[55:24]));
        if (frame[58:56] != ACCESS_OK && frame[58:56] != ACCESS_IN_RESET)
          fail($sformatf("trial %0d fetch %0d: an access of node %0d cut by a core reset ended with status %0d", trial,
                         i, node, frame[58:56]));
        else if (frame[58:56] == ACCESS_OK && frame[55:24] != old_value && frame[55:24] != new_value)
          fail($sformatf("trial %0d fetch %0d: node %0d done with status 0 and data %08h, expected %08h or %08h",
                         trial, i, node, frame[55:24], old_value, new_value));
        else if (frame[58:56] == ACCESS_IN_RESET && frame[55:24] != 32'h0)
          fail($sformatf("trial %0d fetch %0d: node %0d done in reset with data %08h", trial, i, node,
                         frame[55:24]));
        seen_done = 1'b1;
        seen_status = frame[58:56];
        seen_data = frame[55:24];
      end
      repeat (30) @(posedge core_clk);
      if (!seen_done)
        expect_read(node, address, new_value, 32'hFFFF_FFFF, ACCESS_OK);
      old_value = new_value;
    end
  endtask

  // Cut a post write with a short core reset that falls at a sweep of times before the frame's reply byte
  // reaches the node, then fetch the result and read the register back. Status 2 must leave the register at
  // zero, and status 0 must leave the value written. Node 0 has no writable register, so its write ends with
  // status 2 or 3 and ID keeps its value.
  localparam int CUT_STEPS = 13;
  localparam real CUT_STEP_NS = 1.875;
  int cut_outcomes [3];

  task automatic write_reset_trial(logic [3:0] node, int stage, int step, real offset, int low_edges,
                                  logic [31:0] value);
    int post_ticket;
    logic [63:0] frame;
    logic [15:0] address;
    bit lost;
    bit done;
    logic [2:0] status;
    logic [2:0] read_status;
    logic [31:0] data;
    realtime reply_time;
    realtime fall_time;
    realtime edge_distance;
    address = node == 4'd0 ? ADDR_ID : ADDR_POSITION + 16'd7;

    // start the post on an idle ring
    while (ring_send_queue.size() != 0 || ring_flight_frame.size() != 0)
      @(posedge ring_clk);
    repeat (2) @(posedge ring_clk);
    post_ticket = ring_send(make_frame(CMD_POST_WRITE, node, address, value));
    wait (ring_start_ticket == post_ticket);

    // fall in the two and a half ring cycles before the ring_clk edge at which the node takes byte 7, away from
    // core_clk rising edges; a later fall can find the write done and then cleared by the reset
    reply_time = ring_start_time + RING_HALF_PERIOD + 2.0 * RING_HALF_PERIOD * real'(6 + stage);
    fall_time = reply_time - 24.0 + offset + CUT_STEP_NS * real'(step);
    edge_distance = fall_time - core_period / 2.0;
    edge_distance = edge_distance - core_period * real'($floor(edge_distance / core_period));
    if (edge_distance < 0.15 || edge_distance > core_period - 0.15)
      fall_time += 0.3;
    #(fall_time - $realtime);
    core_rst_n = 1'b0;
    repeat (low_edges) @(posedge core_clk);
    #(core_period * 0.4);
    engines_fed_since_reset = '0;
    core_rst_n = 1'b1;

    ring_wait(post_ticket, frame, lost);
    if (lost || !reply_taken(frame))
      fail($sformatf("node %0d did not take a write cut by a core reset: reply %h", node, frame[63:56]));
    done = 1'b0;
    for (int tries = 0; tries < 100 && !done; tries++)
      fetch(node, done, status, data);
    if (!done) begin
      fail($sformatf("node %0d never finished a write cut by a core reset", node));
      return;
    end

    // read the register back
    access(1'b0, node, address, 32'h0, read_status, data);
    if (read_status != ACCESS_OK)
      fail($sformatf("node %0d: read of %04h after a cut write: status %0d", node, address, read_status));
    if (node == 4'd0) begin
      if ((status == ACCESS_IN_RESET || status == ACCESS_NO_REGISTER) && data == BLOCK_ID)
        cut_outcomes[status == ACCESS_IN_RESET ? 0 : 1]++;
      else begin
        cut_outcomes[2]++;
        fail($sformatf("node 0: write to ID cut by a core reset of %0d edges at %0.3f ns from the reply byte ended with status %0d, ID reads %08h",
                       low_edges, fall_time - reply_time, status, data));
      end
    end else if (status == ACCESS_IN_RESET && data == 32'h0)
      cut_outcomes[0]++;
    else if (status == ACCESS_OK && data == value)
      cut_outcomes[1]++;
    else begin
      cut_outcomes[2]++;
      fail($sformatf("node %0d: write of %08h cut by a core reset of %0d edges at %0.3f ns from the reply byte ended with status %0d, the register reads %08h",
                     node, value, low_edges, fall_time - reply_time, status, data));
    end
  endtask

  task automatic write_reset_trials();
    // nodes, their register stage on the ring, and reset lengths in core_clk edges
    logic [3:0] nodes [4] = '{4'd1, 4'd4, 4'd5, 4'd0};
    int stages [4] = '{2, 5, 9, 1};
    int lengths [4] = '{6, 4, 5, 16};
    int trial;
    trial = 0;
    foreach (nodes[n]) begin
      int steps;
      steps = nodes[n] == 4'd0 ? CUT_STEPS / 2 : CUT_STEPS;
      cut_outcomes = '{0, 0, 0};
      for (int step = 0; step < steps; step++) begin
        write_reset_trial(nodes[n], stages[n], nodes[n] == 4'd0 ? 2 * step : step, 0.625 * real'(n),
                          lengths[(step + n) % 4], 32'((trial % 255) + 1));
        trial++;
      end
      if (nodes[n] == 4'd0)
        note($sformatf("write reset: node 0, %0d trials: %0d status 2 and %0d status 3 with ID intact, %0d wrong",
                       steps, cut_outcomes[0], cut_outcomes[1], cut_outcomes[2]));
      else
        note($sformatf("write reset: node %0d, %0d trials: %0d status 2 and zero, %0d status 0 and the value written, %0d wrong",
                       nodes[n], steps, cut_outcomes[0], cut_outcomes[1], cut_outcomes[2]));
    end
  endtask

  // Broadcast a write and check each engine's bits
  task automatic broadcast_write(logic [15:0] address, logic [31:0] data, logic [7:0] expected_failed,
                                 logic [7:0] expected_in_reset);
    logic [63:0] post_back;
    logic [7:0] done;
    logic [7:0] failed;
    logic [7:0] in_reset;
    ring_transfer(make_frame(CMD_POST_WRITE, NODE_ALL, address, data), post_back);
    if (!post_back[56] || post_back[57])
      fail($sformatf("broadcast post %h: reply %h, expected every engine to take it", post_back[55:0],
                     post_back[63:56]));
    for (int tries = 0; tries < 1000; tries++) begin
      fetch_all(done, failed, in_reset);
      if (done == 8'hFF)
        break;
    end
    if (done != 8'hFF || failed != expected_failed || in_reset != expected_in_reset)
      fail($sformatf("broadcast write to %04h: done %b error %b in reset %b, expected 11111111 %b %b", address, done,
                     failed, in_reset, expected_failed, expected_in_reset));
  endtask

  // Configuration lines go out back to back in groups. A broadcast line is a group of its own; lines to engine
  // nodes form groups of up to eight different nodes. Each group ends with a broadcast fetch, whose done and
  // error bits check every line of the group, so every line is seen to complete with status 0. A group whose
  // post was dropped or whose access had not finished is sent again with the groups behind it.
  function automatic bit mask_low_half(logic [51:0] line);
    return line[47:44] == ADDR_MASK[15:12] && !line[32];
  endfunction

  function automatic int resend_from(logic [51:0] lines [$], int first);
    // a high half writes the held low half, so start again from the low half written before it
    if (lines[first][47:44] != ADDR_MASK[15:12] || mask_low_half(lines[first]))
      return first;
    for (int i = first - 1; i >= 0; i--)
      if (mask_low_half(lines[i]) && lines[i][51:48] == lines[first][51:48])
        return i;
    return first;
  endfunction

  task automatic apply_lines(logic [51:0] lines [$], string what);
    int total;
    int next;
    int confirmed;
    int resends;
    int fetch_gap;
    int post_gap;
    int group_first [$];
    int group_count [$];
    int group_fetch [$];
    logic [7:0] group_engines [$];
    int post_queue [$];
    total = lines.size();
    next = 0;
    confirmed = 0;
    resends = 0;
    fetch_gap = 4;
    post_gap = 0;
    note($sformatf("%s: applying %0d configuration lines", what, total));
    while (confirmed < total && !run_finished) begin
      int first;
      int count;
      int fetch_ticket;
      logic [7:0] engines;
      logic [3:0] group_node;
      logic [63:0] frame;
      bit lost;
      bit taken;
      bit finished;

      // keep three groups ahead on the ring
      while (next < total && group_first.size() < 3) begin
        group_node = lines[next][51:48];
        count = 0;
        engines = '0;
        if (group_node == NODE_ALL || group_node == 4'd0 || int'(group_node) >= RING_NODES) begin
          if (int'(group_node) >= RING_NODES && group_node != NODE_ALL)
            fail($sformatf("%s: line %0d names node %0d", what, next, group_node));
          count = 1;
          engines = group_node == NODE_ALL ? 8'hFF : 8'h00;
        end else begin
          while (next + count < total && count < ENGINES) begin
            logic [3:0] node;
            node = lines[next + count][51:48];
            if (node == NODE_ALL || node == 4'd0 || int'(node) >= RING_NODES || engines[node - 4'd1])
              break;
            engines[node - 4'd1] = 1'b1;
            count++;
          end
        end
        for (int k = 0; k < count; k++) begin
          logic [51:0] line;
          line = lines[next + k];
          post_queue.push_back(ring_send_spaced(make_frame(CMD_POST_WRITE, line[51:48], line[47:32], line[31:0]),
                                                k == 0 ? post_gap : 0));
        end
        group_first.push_back(next);
        group_count.push_back(count);
        group_engines.push_back(engines);
        group_fetch.push_back(ring_send_spaced(make_frame(CMD_FETCH, group_node == 4'd0 ? 4'd0 : NODE_ALL, 16'h0000,
                                                          32'h0), fetch_gap));
        next += count;
      end

      // check the oldest group
      first = group_first.pop_front();
      count = group_count.pop_front();
      engines = group_engines.pop_front();
      fetch_ticket = group_fetch.pop_front();
      taken = 1'b1;
      for (int k = 0; k < count; k++) begin
        ring_wait(post_queue.pop_front(), frame, lost);
        if (lost || frame[57:56] != 2'b01)
          taken = 1'b0;
      end
      ring_wait(fetch_ticket, frame, lost);
      if (lines[first][51:48] == 4'd0)
        finished = !lost && frame[63];
      else
        finished = !lost && (frame[31:24] & engines) == engines;
      if (!taken || !finished) begin
        // let the groups behind it come back, then send again from this group
        while (group_first.size() != 0) begin
          for (int k = 0; k < group_count[0]; k++)
            ring_wait(post_queue.pop_front(), frame, lost);
          ring_wait(group_fetch[0], frame, lost);
          void'(group_first.pop_front());
          void'(group_count.pop_front());
          void'(group_engines.pop_front());
          void'(group_fetch.pop_front());
        end
        if (!taken && post_gap < 16)
          post_gap += 2;
        if (!finished && fetch_gap < 16)
          fetch_gap += 2;
        resends++;
        if (resends > 100) begin
          fail($sformatf("%s: line %0d never completed after %0d attempts", what, first, resends));
          return;
        end
        next = resend_from(lines, first);
        continue;
      end
      if (lines[first][51:48] == 4'd0) begin
        if (frame[58:56] != ACCESS_OK)
          fail($sformatf("%s: line %0d (%013h) ended with status %0d", what, first, lines[first], frame[58:56]));
      end else if ((frame[39:32] & engines) != 8'h00 || (frame[47:40] & engines) != 8'h00) begin
        for (int k = 0; k < count; k++)
          if (lines[first + k][51:48] == NODE_ALL || frame[32 + int'(lines[first + k][51:48]) - 1]
              || frame[40 + int'(lines[first + k][51:48]) - 1])
            fail($sformatf("%s: line %0d (%013h) did not end with status 0: error bits %b, in-reset bits %b", what,
                           first + k, lines[first + k], frame[39:32], frame[47:40]));
      end
      for (int k = 0; k < count; k++)
        shadow_write(lines[first + k][51:48], lines[first + k][47:32], lines[first + k][31:0]);
      if (first + count > confirmed)
        confirmed = first + count;
    end
    note($sformatf("%s: configuration done, %0d groups sent again, gaps %0d and %0d ring cycles", what, resends,
                   post_gap, fetch_gap));
  endtask

  task automatic apply_config(int phase);
    apply_lines(config_lines[phase], $sformatf("phase %0d", phase));
  endtask

  // Traffic
  task automatic start_traffic(int phase, bit force_first);
    load_expectations(phase);
    load_host(phase);
    if (phase == 0)
      set_first_holds();
    host_force_next = force_first;
    host_enable = 1'b1;
    note($sformatf("phase %0d: sending %0d beats, expecting %0d records", phase, host_beats_total,
                   expect_lines[phase].size()));
  endtask

  task automatic wait_traffic(int phase);
    longint start_cycle;
    longint last_note;
    start_cycle = core_cycle;
    last_note = core_cycle;
    while (!run_finished && !(host_beats_sent == host_beats_total && host_current < 0 && expectations_met())) begin
      @(posedge core_clk);
      if (core_cycle - last_note >= 5000) begin
        last_note = core_cycle;
        note($sformatf("phase %0d: %0d of %0d beats sent, %0d of %0d records received", phase, host_beats_sent,
                       host_beats_total, records_received, records_expected));
      end
    end
    host_enable = 1'b0;

    // catch late or duplicated records
    repeat (200) @(posedge core_clk);
    note($sformatf("phase %0d: traffic done in %0d core cycles, %0d records", phase, core_cycle - start_cycle,
                   records_received));
  endtask

  // Assert both resets before the first clock edge, so that no flop is clocked in its random start state
  task automatic reset_all();
    #0.1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_checks_on = 1'b1;
    ring_checks_on = 1'b1;
    repeat (6) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(posedge core_clk);
    #(core_period * 0.4);
    engines_fed_since_reset = '0;
    core_rst_n = 1'b1;
    repeat (30) @(posedge core_clk);
    repeat (3) @(posedge ring_clk);
    fall_timing_on = 1'b1;
    note("resets released");
  endtask

  // Change the core reset in the middle of a cycle, away from both edges
  task automatic core_reset_start();
    @(posedge core_clk);
    #(core_period * 0.4);
    core_rst_n = 1'b0;
  endtask

  task automatic core_reset_end();
    @(posedge core_clk);
    #(core_period * 0.4);
    engines_fed_since_reset = '0;
    core_rst_n = 1'b1;
  endtask

  // Check the block ID and that engine 0 is stopped, and idle unless units may already wait; the full check
  // reads CONTROL and STATUS of every engine
  task automatic check_idle_after_reset(bit units_waiting, bit full);
    logic [15:0] addresses [RING_NODES];
    logic [RING_NODES-1:0] nodes;
    nodes = full ? 9'h1FF : 9'h003;
    if (full) begin
      addresses[0] = ADDR_ID;
      for (int n = 1; n < RING_NODES; n++)
        addresses[n] = ADDR_CONTROL;
      read_round(nodes, addresses);
      expect_round(0, ADDR_ID, BLOCK_ID, 32'hFFFF_FFFF);
      for (int n = 1; n < RING_NODES; n++)
        expect_round(n, ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF);
    end
    addresses[0] = ADDR_ID;
    for (int n = 1; n < RING_NODES; n++)
      addresses[n] = ADDR_STATUS;
    read_round(nodes, addresses);
    expect_round(0, ADDR_ID, BLOCK_ID, 32'hFFFF_FFFF);
    for (int n = 1; n < RING_NODES; n++)
      if (nodes[n])
        expect_round(n, ADDR_STATUS, 32'h6, units_waiting ? 32'h2 : 32'h6);
  endtask

  // Compare the counters of node 0 and of the engines in use with the records taken since the last core reset,
  // and with_status, that those engines are idle and stopped as RUN says
  task automatic check_counters(bit with_status);
    logic [15:0] addresses [RING_NODES];
    logic [RING_NODES-1:0] nodes;
    int units_total;
    nodes = used_nodes();
    units_total = 0;
    for (int status = 0; status < 16; status++)
      units_total += status_count[status];

    // engine counters with node 0's header errors, then matches with framing errors
    addresses[0] = ADDR_HEADER_ERRORS;
    for (int n = 1; n < RING_NODES; n++)
      addresses[n] = ADDR_UNITS;
    read_round(nodes, addresses);
    expect_round(0, ADDR_HEADER_ERRORS, status_count[1], 32'hFFFF_FFFF);
    for (int e = 0; e < ENGINES; e++)
      if (nodes[e + 1])
        expect_round(e + 1, ADDR_UNITS, unit_count[e], 32'hFFFF_FFFF);
    addresses[0] = ADDR_FRAMING_ERRORS;
    for (int n = 1; n < RING_NODES; n++)
      addresses[n] = ADDR_MATCHES;
    read_round(nodes, addresses);
    if (round_status[0] != ACCESS_OK || round_data[0] < status_count[2]
        || round_data[0] > status_count[2] + status_count[1])
      fail($sformatf("FRAMING_ERRORS is %0d (status %0d) with %0d framing and %0d header error records",
                     round_data[0], round_status[0], status_count[2], status_count[1]));
    for (int e = 0; e < ENGINES; e++)
      if (nodes[e + 1])
        expect_round(e + 1, ADDR_MATCHES, match_count[e], 32'hFFFF_FFFF);

    // error units with the units that node 0 took in, then each engine's state
    addresses[0] = ADDR_UNITS_IN;
    for (int n = 1; n < RING_NODES; n++)
      addresses[n] = ADDR_ERRORS;
    read_round(nodes, addresses);
    if (round_status[0] != ACCESS_OK || (round_data[0] != units_total && round_data[0] != units_total - status_count[1]))
      fail($sformatf("UNITS_IN is %0d (status %0d) with %0d status records, %0d of them header errors",
                     round_data[0], round_status[0], units_total, status_count[1]));
    for (int e = 0; e < ENGINES; e++)
      if (nodes[e + 1])
        expect_round(e + 1, ADDR_ERRORS, error_unit_count[e], 32'hFFFF_FFFF);
    if (!with_status) begin
      note("counters read and compared");
      return;
    end
    for (int n = 1; n < RING_NODES; n++)
      addresses[n] = ADDR_STATUS;
    nodes[0] = 1'b0;
    read_round(nodes, addresses);
    for (int e = 0; e < ENGINES; e++) begin
      logic run;
      if (!nodes[e + 1])
        continue;
      run = shadow.exists(shadow_key(e + 1, ADDR_CONTROL)) ? shadow[shadow_key(e + 1, ADDR_CONTROL)][0] : 1'b0;
      expect_round(e + 1, ADDR_STATUS, {29'd0, 1'b1, !run, 1'b0}, 32'h6);
    end
    note("counters read and compared");
  endtask

  // Print the scan rate of the status-0 units after each engine's first
  // Sum each engine's rate in integer picobytes a cycle, rounding every term down, so the figure is never high
  task automatic report_scan_rate();
    longint rate;
    bit any;
    rate = 0;
    any = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      if (figure_cycles[e] == 0)
        continue;
      note($sformatf("engine %0d: %0d bytes in %0d cycles", e, figure_bytes[e], figure_cycles[e]));
      rate += figure_bytes[e] * 64'd800_000_000_000 / figure_cycles[e];
      any = 1'b1;
    end
    if (!any) begin
      fail("no status-0 unit after an engine's first unit, so no scan rate");
      return;
    end
    rate /= 64'd1_000_000;
    $display("FIGURE scan_gbps %0d.%06d", rate / 1_000_000, rate % 1_000_000);
  endtask

  // Steps: each holds one engine's beats at a place in the beat file, acts on the engine over the ring and
  // lets the beats go again
  function automatic int beats_before(int engine, int place);
    int count;
    count = 0;
    foreach (host_beats[i])
      if (i < place && int'(host_beats[i][150:148]) == engine)
        count++;
    return count;
  endfunction

  function automatic int next_hold(int engine, int after_step);
    for (int s = after_step + 1; s < step_words.size(); s++)
      if (int'(step_words[s][123:120]) == engine)
        return int'(step_words[s][111:88]);
    return NEVER;
  endfunction

  function automatic void set_first_holds();
    for (int e = 0; e < ENGINES; e++)
      host_hold[e] = next_hold(e, -1);
  endfunction

  // Each engine's steps run in their own thread, in file order, so that the steps of different engines overlap
  task automatic run_engine_steps(int engine, int first_line [$]);
    foreach (step_words[s]) begin
      int kind;
      bit freeze;
      int hold;
      int release_place;
      int wait_units;
      int guard;
      int count;
      int beats_held;
      logic [3:0] node;
      logic [31:0] data;
      if (int'(step_words[s][123:120]) != engine)
        continue;
      kind = int'(step_words[s][127:124]);
      freeze = step_words[s][116];
      hold = int'(step_words[s][111:88]);
      release_place = int'(step_words[s][87:64]);
      wait_units = int'(step_words[s][63:52]);
      guard = int'(step_words[s][51:40]);
      count = int'(step_words[s][39:32]);
      node = 4'(engine + 1);
      if (!host_keeps_rule)
        fail("bench: steps need a host that keeps the room rule");

      // wait for the engine's beats before the hold and for its earlier units
      beats_held = beats_before(engine, hold);
      wait (run_finished || (engine_beats_sent[engine] >= beats_held && unit_count[engine] >= wait_units));
      if (run_finished)
        return;
      note($sformatf("step %0d: engine %0d held at beat %0d after %0d units", s, engine, hold, unit_count[engine]));

      if (kind == STEP_STOP) begin
        // with the records held, let the next units in, so that the engine stalls in the first with the next
        // one's snapshot fetched
        if (freeze) begin
          sink_holds++;
          host_hold[engine] = release_place;
          beats_held = beats_before(engine, release_place);
          wait (run_finished || engine_beats_sent[engine] >= beats_held);
          repeat (300) @(posedge core_clk);
        end
        expect_write(node, ADDR_CONTROL, 32'h0, ACCESS_OK);
        if (freeze)
          sink_holds--;
        data = '0;
        for (int tries = 0; tries < 100 && !data[1]; tries++)
          read_register(node, ADDR_STATUS, data);
        if (!data[1])
          fail($sformatf("step %0d: engine %0d never stopped", s, engine));
        repeat (100) @(posedge core_clk);
        if (guard != 12'hFFF && unit_count[engine] > guard)
          fail($sformatf("bench: step %0d: engine %0d had ended %0d units before it stopped, more than the %0d the step needs",
                         s, engine, unit_count[engine], guard));
        for (int i = 0; i < count; i++) begin
          logic [51:0] config_line;
          config_line = step_config[first_line[s] + i];
          if (config_line[51:48] != node)
            fail($sformatf("step %0d: configuration line %013h is not for node %0d", s, config_line, node));
          expect_write(config_line[51:48], config_line[47:32], config_line[31:0], ACCESS_OK);
        end
        expect_write(node, ADDR_CONTROL, 32'h1, ACCESS_OK);
      end else if (kind == STEP_STATUS) begin
        repeat (200) @(posedge core_clk);
        expect_read(node, ADDR_STATUS, 32'(step_words[s][15:0]), 32'(step_words[s][31:16]), ACCESS_OK);
      end else begin
        fail($sformatf("step %0d has kind %0d", s, kind));
      end
      host_hold[engine] = next_hold(engine, s);
      note($sformatf("step %0d: engine %0d released", s, engine));
    end
  endtask

  task automatic run_steps();
    int first_line [$];
    int lines;
    lines = 0;
    foreach (step_words[s]) begin
      first_line.push_back(lines);
      lines += int'(step_words[s][39:32]);
    end

    // one branch for each of the eight engines, with the engine as a constant
    fork
      run_engine_steps(0, first_line);
      run_engine_steps(1, first_line);
      run_engine_steps(2, first_line);
      run_engine_steps(3, first_line);
      run_engine_steps(4, first_line);
      run_engine_steps(5, first_line);
      run_engine_steps(6, first_line);
      run_engine_steps(7, first_line);
    join
  endtask

  // Run a phase from configuration to the last record
  task automatic run_phase(int phase);
    longint start_cycle;
    apply_config(phase);
    start_cycle = core_cycle;
    start_traffic(phase, 1'b0);
    if (phase == 0 && step_words.size() != 0)
      fork
        wait_traffic(phase);
        run_steps();
      join
    else
      wait_traffic(phase);
    if (phase == 0 && test_name == "workload")
      $display("FIGURE cycles %0d", core_cycle - start_cycle - 200);
  endtask

  // Field masks of the readable configuration registers
  function automatic logic [31:0] register_mask(logic [15:0] address);
    if (address[15:9] == ADDR_POSITION[15:9])
      return 32'h0000_00FF;
    if (address[15:8] == ADDR_LINK[15:8] && address[7:4] == 4'h0)
      return 32'h81FF_01FF;
    if (address[15:3] == ADDR_COUNT[15:3])
      return address[0] ? 32'h0000_3F3F : 32'h81FF_03FF;
    return 32'h0;
  endfunction

  // Pick up to count configuration registers of a node that the shadow holds, with positions first
  logic [15:0] picked [ENGINES][$];

  function automatic void pick_registers(int node, int count);
    picked[node - 1].delete();
    foreach (shadow[key]) begin
      logic [15:0] address;
      address = 16'(key % 65536);
      if (key / 65536 == node && register_mask(address) != 32'h0 && address[15:9] == ADDR_POSITION[15:9]
          && picked[node - 1].size() < count - 1)
        picked[node - 1].push_back(address);
    end
    foreach (shadow[key]) begin
      logic [15:0] address;
      address = 16'(key % 65536);
      if (key / 65536 == node && register_mask(address) != 32'h0 && address[15:9] != ADDR_POSITION[15:9]
          && picked[node - 1].size() < count)
        picked[node - 1].push_back(address);
    end
  endfunction

  // Read back the first word of each mask memory that phase 0 configured at each engine, with the low half that
  // the engine held when the high half was written, and the high half of the last word, one round of frames for
  // every engine at a time. A low half written alone before the reads only holds the data, so the first word
  // must read back unchanged.
  task automatic check_mask_readback();
    logic [15:0] read_address [ENGINES][$];
    logic [31:0] read_value [ENGINES][$];
    logic [15:0] addresses [RING_NODES];
    logic [31:0] values [RING_NODES];
    logic [RING_NODES-1:0] nodes;
    int rounds;
    rounds = 0;
    for (int e = 0; e < ENGINES; e++) begin
      logic [31:0] held;
      bit held_known;
      logic [63:0] words [int];
      int first [8];
      int last [8];
      held = '0;
      held_known = 1'b0;
      for (int m = 0; m < 8; m++) begin
        first[m] = -1;
        last[m] = -1;
      end
      foreach (config_lines[0][i]) begin
        logic [51:0] line;
        line = config_lines[0][i];
        if ((line[51:48] != 4'(e + 1) && line[51:48] != NODE_ALL) || line[47:44] != ADDR_MASK[15:12])
          continue;
        if (!line[32]) begin
          held = line[31:0];
          held_known = 1'b1;
        end else if (held_known) begin
          int word;
          int memory;
          word = int'(line[47:32]) & 32'hFFFE;
          memory = (word - int'(ADDR_MASK)) / 512;
          words[word] = {line[31:0], held};
          if (first[memory] < 0 || word < first[memory])
            first[memory] = word;
          if (word > last[memory])
            last[memory] = word;
        end
      end
      for (int m = 0; m < 8; m++) begin
        if (first[m] < 0)
          continue;
        read_address[e].push_back(16'(first[m]));
        read_value[e].push_back(words[first[m]][31:0]);
        read_address[e].push_back(16'(first[m] + 1));
        read_value[e].push_back(words[first[m]][63:32]);
        read_address[e].push_back(16'(last[m] + 1));
        read_value[e].push_back(words[last[m]][63:32]);
      end
      if (read_address[e].size() == 0)
        fail($sformatf("bench: engine %0d has no mask word to read back", e));
      if (read_address[e].size() > rounds)
        rounds = read_address[e].size();
    end

    // the low half of the first word, written alone with its bits inverted, before every read
    nodes = '0;
    for (int e = 0; e < ENGINES; e++)
      if (read_address[e].size() != 0) begin
        nodes[e + 1] = 1'b1;
        addresses[e + 1] = read_address[e][0];
        values[e + 1] = ~read_value[e][0];
      end
    access_round(nodes, 1'b1, addresses, values);
    expect_round_status(nodes, ADDR_MASK, ACCESS_OK, "low half of a mask word written alone");

    for (int k = 0; k < rounds; k++) begin
      nodes = '0;
      for (int e = 0; e < ENGINES; e++)
        if (read_address[e].size() > k) begin
          nodes[e + 1] = 1'b1;
          addresses[e + 1] = read_address[e][k];
        end
      read_round(nodes, addresses);
      for (int e = 0; e < ENGINES; e++)
        if (nodes[e + 1])
          expect_round(e + 1, addresses[e + 1], read_value[e][k], 32'hFFFF_FFFF);
    end
  endtask

  // Engines that the ring run reads in detail; the others take the checks of every node
  localparam logic [RING_NODES-1:0] DETAIL_NODES = 9'b1_0100_1010;

  // Ring run: every node, refusals, no register, busy, broadcast bits and the core reset
  task automatic ring_checks_running();
    logic [7:0] running;
    logic [15:0] addresses [RING_NODES];
    logic [31:0] values [RING_NODES];
    note("ring: node 0 registers");
    expect_read(4'd0, ADDR_ID, BLOCK_ID, 32'hFFFF_FFFF, ACCESS_OK);
    expect_write(4'd0, ADDR_ID, 32'h0, ACCESS_NO_REGISTER);
    expect_read(4'd0, 16'h0004, 32'h0, 32'h0, ACCESS_NO_REGISTER);
    expect_read(4'd0, ADDR_ID, BLOCK_ID, 32'hFFFF_FFFF, ACCESS_OK);
    fetch_row(4'd0, ADDR_ID, BLOCK_ID, 32'hFFFF_FFFF, 6);
    double_post(4'd0, ADDR_ID, BLOCK_ID, 32'hFFFF_FFFF, 16'h0004);

    // reach every engine while its units run, one round of frames for all of them at a time
    note("ring: engine registers");
    same_round(9'h1FE, 1'b0, ADDR_CONTROL, 32'h0);
    for (int e = 0; e < ENGINES; e++) begin
      running[e] = round_status[e + 1] == ACCESS_OK && round_data[e + 1][0];
      if (round_status[e + 1] != ACCESS_OK)
        fail($sformatf("read of node %0d CONTROL: status %0d", e + 1, round_status[e + 1]));
    end
    for (int n = 1; n < RING_NODES; n++) begin
      addresses[n] = ADDR_CONTROL;
      values[n] = {31'd0, running[n - 1]};
    end
    access_round(DETAIL_NODES, 1'b1, addresses, values);
    expect_round_status(DETAIL_NODES, ADDR_CONTROL, ACCESS_OK, "write");
    same_round(DETAIL_NODES, 1'b0, ADDR_CONTROL, 32'h0);
    for (int e = 0; e < ENGINES; e++)
      if (DETAIL_NODES[e + 1])
        expect_round(e + 1, ADDR_CONTROL, {31'd0, running[e]}, 32'h1);
    fetch_row(4'd1, ADDR_CONTROL, {31'd0, running[0]}, 32'h1, 4);
    fetch_row(4'd6, ADDR_CONTROL, {31'd0, running[5]}, 32'h1, 4);
    double_post(4'd3, ADDR_CONTROL, {31'd0, running[2]}, 32'h1, 16'h0005);

    // addresses outside the map and writes to read-only registers, two kinds on alternate engines
    for (int n = 1; n < RING_NODES; n++)
      addresses[n] = n % 2 ? 16'h0005 : 16'h00FF;
    read_round(DETAIL_NODES, addresses);
    expect_round_status(DETAIL_NODES, 16'h0005, ACCESS_NO_REGISTER, "read outside the map");
    for (int n = 1; n < RING_NODES; n++) begin
      addresses[n] = n % 2 ? ADDR_UNITS : ADDR_STATUS;
      values[n] = 32'h0;
    end
    access_round(DETAIL_NODES, 1'b1, addresses, values);
    expect_round_status(DETAIL_NODES, ADDR_UNITS, ACCESS_NO_REGISTER, "write to a read-only register");
    expect_read(4'd1, 16'h00FF, 32'h0, 32'h0, ACCESS_NO_REGISTER);
    expect_write(4'd1, ADDR_STATUS, 32'h0, ACCESS_NO_REGISTER);

    // on some engines, engine 0 among them, read back configuration values, a position register first, then
    // try to change the first of them
    for (int e = 0; e < ENGINES; e++)
      if (DETAIL_NODES[e + 1])
        pick_registers(e + 1, 2);
    for (int k = 0; k < 2; k++) begin
      logic [RING_NODES-1:0] nodes;
      nodes = '0;
      for (int e = 0; e < ENGINES; e++)
        if (DETAIL_NODES[e + 1] && picked[e].size() > k) begin
          nodes[e + 1] = 1'b1;
          addresses[e + 1] = picked[e][k];
        end
      read_round(nodes, addresses);
      for (int e = 0; e < ENGINES; e++)
        if (nodes[e + 1])
          expect_round(e + 1, addresses[e + 1], shadow[shadow_key(e + 1, addresses[e + 1])],
                       register_mask(addresses[e + 1]));
    end
    begin
      logic [RING_NODES-1:0] nodes;
      nodes = '0;
      for (int e = 0; e < ENGINES; e++)
        if (DETAIL_NODES[e + 1] && running[e] && picked[e].size() != 0) begin
          nodes[e + 1] = 1'b1;
          addresses[e + 1] = picked[e][0];
          values[e + 1] = ~shadow[shadow_key(e + 1, picked[e][0])];
        end
      if (!nodes[1])
        fail("bench: engine 0 has no configuration register to try a refused write on");
      access_round(nodes, 1'b1, addresses, values);
      expect_round_status(nodes, 16'h0000, ACCESS_REFUSED, "protected write while running");
      read_round(nodes, addresses);
      for (int e = 0; e < ENGINES; e++)
        if (nodes[e + 1])
          expect_round(e + 1, addresses[e + 1], shadow[shadow_key(e + 1, addresses[e + 1])],
                       register_mask(addresses[e + 1]));
    end
    begin
      logic [RING_NODES-1:0] nodes;
      nodes = {running, 1'b0} & DETAIL_NODES;
      same_round(nodes, 1'b0, ADDR_STATUS, 32'h0);
      for (int e = 0; e < ENGINES; e++)
        if (nodes[e + 1])
          expect_round(e + 1, ADDR_STATUS, 32'h0, 32'h2);
      same_round(nodes, 1'b0, ADDR_MASK, 32'h0);
      expect_round_status(nodes, ADDR_MASK, ACCESS_REFUSED, "mask read while running");
      same_round(nodes, 1'b1, ADDR_MASK + 16'd1, 32'h0);
      expect_round_status(nodes, ADDR_MASK + 16'd1, ACCESS_REFUSED, "mask write while running");
    end

    // a broadcast mask write that the running engines refuse
    note($sformatf("ring: broadcast mask write with engines %b running", running));
    broadcast_write(ADDR_MASK, 32'h0, running, 8'h00);
    begin
      int tickets [ENGINES];
      logic [63:0] frame;
      bit lost;
      for (int e = 0; e < ENGINES; e++)
        tickets[e] = ring_send(make_frame(CMD_FETCH, 4'(e + 1), 16'h0000, 32'h0));
      for (int e = 0; e < ENGINES; e++) begin
        ring_wait(tickets[e], frame, lost);
        if (lost || !frame[63] || frame[58:56] != (running[e] ? ACCESS_REFUSED : ACCESS_OK))
          fail($sformatf("node %0d after the broadcast: done %b status %0d", e + 1, frame[63], frame[58:56]));
      end
    end

    // posts to nodes that do not exist, and frames that no node acts on, sent in a row
    begin
      int tickets [4];
      logic [63:0] frame;
      bit lost;
      tickets[0] = ring_send(make_frame(CMD_POST_READ, 4'd12, ADDR_ID, 32'h1234_5678));
      tickets[1] = ring_send(make_frame(CMD_NONE, 4'd1, ADDR_CONTROL, 32'h0000_0000));
      tickets[2] = ring_send(make_frame(4'd7, 4'd1, ADDR_CONTROL, 32'h0000_0000));
      tickets[3] = ring_send(make_frame(CMD_FETCH, 4'd9, ADDR_ID, 32'hA5A5_5A5A));
      foreach (tickets[i]) begin
        ring_wait(tickets[i], frame, lost);
        if (lost)
          fail($sformatf("frame %0d to no node was lost", i));
      end
      expect_read(4'd2, ADDR_CONTROL, shadow.exists(shadow_key(2, ADDR_CONTROL)) ?
                  shadow[shadow_key(2, ADDR_CONTROL)] : 32'h0, 32'h1, ACCESS_OK);
    end
  endtask

  task automatic ring_checks_after_traffic();
    logic [15:0] addresses [RING_NODES];
    logic [31:0] values [RING_NODES];
    logic [7:0] running;
    logic [7:0] done;
    logic [7:0] failed;
    logic [7:0] in_reset;
    bit one_done;
    logic [2:0] status;
    logic [31:0] data;
    int position_key;
    // the engines still run as configured
    same_round(9'h1FE, 1'b0, ADDR_CONTROL, 32'h0);
    for (int e = 0; e < ENGINES; e++) begin
      running[e] = shadow.exists(shadow_key(e + 1, ADDR_CONTROL)) ? shadow[shadow_key(e + 1, ADDR_CONTROL)][0] : 1'b0;
      expect_round(e + 1, ADDR_CONTROL, {31'd0, running[e]}, 32'h1);
    end

    // repeat rows of fetches once the traffic is done
    fetch_row(4'd0, ADDR_ID, BLOCK_ID, 32'hFFFF_FFFF, 6);
    fetch_row(4'd4, ADDR_CONTROL, {31'd0, running[3]}, 32'h1, 6);

    // stop engine 5 so that a broadcast shows mixed bits
    note("ring: broadcast write with engine 5 stopped");
    expect_write(4'd6, ADDR_CONTROL, 32'h0, ACCESS_OK);
    expect_read(4'd6, ADDR_STATUS, 32'h6, 32'h6, ACCESS_OK);
    running[5] = 1'b0;
    broadcast_write(ADDR_MASK, 32'h0, running, 8'h00);

    // every engine, stopped, gives back both halves of mask words that the configuration wrote
    note("ring: mask words read back from every engine");
    same_round(9'h1FE, 1'b1, ADDR_CONTROL, 32'h0);
    expect_round_status(9'h1FE, ADDR_CONTROL, ACCESS_OK, "write");
    check_mask_readback();
    for (int n = 1; n < RING_NODES; n++) begin
      addresses[n] = ADDR_CONTROL;
      values[n] = {31'd0, running[n - 1]};
    end
    access_round(9'h1FE, 1'b1, addresses, values);
    expect_round_status(9'h1FE, ADDR_CONTROL, ACCESS_OK, "write");

    // pick a configuration register that must read zero after a reset
    position_key = -1;
    foreach (shadow[key])
      if (position_key < 0 && register_mask(16'(key % 65536)) != 32'h0 && key / 65536 == 1)
        position_key = key;

    // accesses cut by core resets at a sweep of times
    note("ring: reads of node 0 and of engine 0 cut by core resets");
    reset_in_flight_trials(4'd1, ADDR_CONTROL, {31'd0, running[0]}, 32'h0, 3);
    reset_in_flight_trials(4'd0, ADDR_ID, BLOCK_ID, BLOCK_ID, 3);
    shadow.delete();

    // posts during a core reset complete at once with status 2
    note("ring: posts during a core reset");
    core_reset_start();
    repeat (4) @(posedge ring_clk);
    expect_read(4'd0, ADDR_ID, 32'h0, 32'h0, ACCESS_IN_RESET);
    expect_write(4'd3, ADDR_CONTROL, 32'h1, ACCESS_IN_RESET);
    expect_read(4'd8, ADDR_UNITS, 32'h0, 32'h0, ACCESS_IN_RESET);
    broadcast_write(ADDR_CONTROL, 32'h1, 8'hFF, 8'hFF);
    core_reset_end();
    clear_checker();
    shadow.delete();
    repeat (40) @(posedge core_clk);
    repeat (4) @(posedge ring_clk);
    fetch_all(done, failed, in_reset);
    if (done != 8'hFF || failed != 8'hFF || in_reset != 8'h00)
      fail($sformatf("broadcast fetch after the core reset: done %b error %b in reset %b, expected 11111111 11111111 00000000",
                     done, failed, in_reset));
    fetch(4'd1, one_done, status, data);
    if (!one_done || status != ACCESS_IN_RESET)
      fail($sformatf("node 1 result after the core reset: done %b status %0d", one_done, status));

    // every configuration register reads zero after the core reset
    check_idle_after_reset(1'b0, 1'b1);
    if (position_key >= 0)
      expect_read(4'(position_key / 65536), 16'(position_key % 65536), 32'h0, 32'hFFFF_FFFF, ACCESS_OK);
    check_counters(1'b0);
  endtask

  // The first post to a node after a ring reset may meet the node's cut access still in the core domain, and is
  // then dropped. It is sent again until the crossing has had time to settle; a drop after that fails.
  task automatic read_after_ring_reset(logic [3:0] node, logic [15:0] address, logic [31:0] expected,
                                       realtime settled);
    logic [63:0] frame;
    bit done;
    logic [2:0] status;
    logic [31:0] data;
    int drops;
    drops = 0;
    forever begin
      ring_transfer(make_frame(CMD_POST_READ, node, address, 32'h0), frame);
      if (reply_taken(frame))
        break;
      if (frame[57:56] != 2'b10 || $realtime > settled) begin
        fail($sformatf("node %0d: post after the ring reset not taken %0.1f ns after the crossing settled: reply %h",
                       node, $realtime - settled, frame[63:56]));
        return;
      end
      drops++;
    end
    done = 1'b0;
    for (int tries = 0; tries < 1000 && !done; tries++)
      fetch(node, done, status, data);
    if (!done || status != ACCESS_OK || data != expected)
      fail($sformatf("node %0d address %04h after the ring reset: done %b status %0d data %08h, expected %08h", node,
                     address, done, status, data, expected));
    note($sformatf("ring reset: node %0d dropped %0d posts while its cut access finished", node, drops));
  endtask

  // Ring reset run
  task automatic ring_reset_checks();
    int ticket_read;
    logic [63:0] frame;
    bit lost;
    bit done;
    logic [2:0] status;
    logic [31:0] data;
    logic [63:0] ignored;
    logic [63:0] handled;
    logic [63:0] cut_write;
    logic [63:0] lost_read;
    realtime settled;

    // wait until the traffic is well under way
    wait (host_beats_sent >= host_beats_total / 3 || run_finished);

    // Drive a write to node 3 and a read to node 6 by hand, and pull the reset down as the write's reply byte
    // passes node 3, the third engine node: its post starts the access there, and the reset acts at the next edge,
    // before the answer can cross back. The read never reaches node 6.
    note("ring reset: a write to node 3 cut in flight, then the reset");
    wait (run_finished || (ring_send_queue.size() == 0 && ring_send_index == 0 && ring_flight_frame.size() == 0));
    ring_driver_paused = 1'b1;
    @(negedge ring_clk);
    // The write stops engine 2 in its traffic, so that the written value differs from the configured one, and
    // the engine is started again after the reset.
    cut_write = make_frame(CMD_POST_WRITE, 4'd3, ADDR_CONTROL, 32'h0);
    lost_read = make_frame(CMD_POST_READ, 4'd6, ADDR_STATUS, 32'h0);
    ticket_read = ring_next_ticket + 1;
    for (int f = 0; f < 2; f++) begin
      ring_flight_frame.push_back(f == 0 ? cut_write : lost_read);
      ring_flight_ticket.push_back(ring_next_ticket);
      ring_next_ticket++;
    end
    for (int i = 0; i < 8; i++) begin
      ring_in <= cut_write[8 * i +: 8];
      ring_in_frame <= (i == 0);
      @(negedge ring_clk);
    end
    ring_in <= lost_read[7:0];
    ring_in_frame <= 1'b1;
    @(negedge ring_clk);
    ring_in <= lost_read[15:8];
    ring_in_frame <= 1'b0;
    ring_rst_n = 1'b0;
    ring_flush();
    @(negedge ring_clk);
    ring_in <= '0;
    ring_in_frame <= 1'b0;
    repeat (4) @(posedge ring_clk);

    // a frame whose first byte arrives at the first edge after the reset is ignored
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    settled = $realtime + 8.0 * 2.0 * RING_HALF_PERIOD + 16.0 * core_period;
    ignored = make_frame(CMD_POST_READ, 4'd2, ADDR_CONTROL, 32'h0);
    for (int i = 0; i < 8; i++) begin
      ring_in <= ignored[8 * i +: 8];
      ring_in_frame <= (i == 0);
      @(negedge ring_clk);
    end
    ring_in <= '0;
    ring_in_frame <= 1'b0;
    ring_driver_paused = 1'b0;
    ring_send_index = 0;
    repeat (30) @(posedge ring_clk);
    ring_wait(ticket_read, frame, lost);
    if (!lost)
      fail("a frame on the ring at the ring reset came back");

    // results are lost, the write took effect, and the ignored post left node 2 alone
    fetch(4'd3, done, status, data);
    if (done || status != 3'd0 || data != 32'h0)
      fail($sformatf("node 3 result after the ring reset: done %b status %0d data %08h", done, status, data));
    fetch(4'd6, done, status, data);
    if (done || data != 32'h0)
      fail($sformatf("node 6 result after the ring reset: done %b status %0d data %08h", done, status, data));
    fetch(4'd2, done, status, data);
    if (done || data != 32'h0)
      fail($sformatf("node 2 took a post sent in the first ring cycle after the reset: done %b data %08h", done,
                     data));
    read_after_ring_reset(4'd3, ADDR_CONTROL, 32'h0, settled);
    expect_write(4'd3, ADDR_CONTROL, 32'h1, ACCESS_OK);
    note("ring reset: engine 2 running again, second reset");

    // a frame whose first byte arrives at the third edge after the reset is handled
    repeat (20) @(posedge ring_clk);
    #(1.5);
    ring_rst_n = 1'b0;
    ring_flush();
    ring_driver_paused = 1'b1;
    ring_in <= '0;
    ring_in_frame <= 1'b0;
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2) @(negedge ring_clk);
    handled = make_frame(CMD_POST_READ, 4'd0, ADDR_ID, 32'h0);
    ring_flight_frame.push_back(handled);
    ring_flight_ticket.push_back(ring_next_ticket);
    ticket_read = ring_next_ticket;
    ring_next_ticket++;
    for (int i = 0; i < 8; i++) begin
      ring_in <= handled[8 * i +: 8];
      ring_in_frame <= (i == 0);
      @(negedge ring_clk);
    end
    ring_in <= '0;
    ring_in_frame <= 1'b0;
    ring_driver_paused = 1'b0;
    ring_send_index = 0;
    ring_wait(ticket_read, frame, lost);
    if (lost || !reply_taken(frame))
      fail($sformatf("node 0 did not take a post whose first byte came at the third edge: reply %h", frame[63:56]));
    for (int tries = 0; tries < 100; tries++) begin
      fetch(4'd0, done, status, data);
      if (done)
        break;
    end
    if (!done || status != ACCESS_OK || data != BLOCK_ID)
      fail($sformatf("node 0 result after the second ring reset: done %b status %0d data %08h", done, status,
                     data));
    note("ring reset: ring works again");
  endtask

  // Core reset run
  task automatic core_reset_run();
    logic [7:0] done_bits;
    logic [7:0] failed;
    logic [7:0] in_reset;
    if (phase_count < 2) begin
      fail($sformatf("case %s has no phase 1", case_name));
      return;
    end
    apply_config(0);
    start_traffic(0, 1'b0);
    wait (host_beats_sent >= host_beats_total / 2 || run_finished);

    // hold m_axis so that a record waits there, and present a beat, as the reset starts away from an edge
    sink_holds++;
    repeat (30) @(posedge core_clk);
    if (m_axis_tvalid !== 1'b1)
      fail("bench: no record waits on m_axis before the core reset");
    note($sformatf("core reset: cut the traffic after %0d beats and %0d records", host_beats_sent, records_received));
    host_force_next = 1'b1;
    @(posedge core_clk);
    #(core_period * 0.4);
    if (!s_axis_tvalid)
      fail("bench: no beat presented at the core reset");
    core_rst_n = 1'b0;
    host_enable = 1'b0;
    host_abort = 1'b1;
    clear_checker();
    shadow.delete();
    repeat (4) @(posedge core_clk);
    sink_holds--;
    repeat (4) @(posedge ring_clk);
    expect_read(4'd0, ADDR_ID, 32'h0, 32'h0, ACCESS_IN_RESET);
    expect_read(4'd5, ADDR_CONTROL, 32'h0, 32'h0, ACCESS_IN_RESET);
    fetch_all(done_bits, failed, in_reset);
    if (done_bits != 8'hFF || in_reset != 8'hFF)
      fail($sformatf("broadcast fetch during the core reset: done %b in reset %b, expected all ones", done_bits,
                     in_reset));

    // offer the first beat of phase 1 in the first cycle after the reset
    @(posedge core_clk);
    load_expectations(1);
    load_host(1);
    host_force_next = 1'b1;
    host_enable = 1'b1;
    #(core_period * 0.4);
    engines_fed_since_reset = '0;
    core_rst_n = 1'b1;
    note($sformatf("core reset released; phase 1 sends %0d beats, expects %0d records", host_beats_total,
                   records_expected));
    repeat (4) @(posedge ring_clk);
    check_idle_after_reset(1'b1, 1'b1);
    apply_config(1);
    wait_traffic(1);
    check_counters(1'b0);
  endtask

  // Progress watchdog and run limit
  initial begin
    realtime limit;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    limit = real'(watchdog_us) * 1000.0;
    forever begin
      #(1000.0);
      if ($realtime - last_progress > 20_000.0) begin
        fail($sformatf("watchdog: nothing moved for 20 us (%0d of %0d beats, %0d of %0d records)", host_beats_sent,
                       host_beats_total, records_received, records_expected));
        finish_run();
      end
      if ($realtime > limit) begin
        fail($sformatf("watchdog: run longer than %0d us", watchdog_us));
        finish_run();
      end
    end
  end

  // Main sequence
  initial begin
    $timeformat(-9, 1, " ns", 12);
    read_period();
    void'($value$plusargs("test=%s", test_name));
    case_name = test_name;
    if (test_name == "core_reset")
      case_name = "reset";
    else if (test_name == "ring_reset")
      case_name = "dense";
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("room_delay=%d", room_delay));
    void'($value$plusargs("backpressure=%d", backpressure));
    void'($value$plusargs("gap=%d", host_gap));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    trace_ring = $test$plusargs("trace_ring");
    trace_records = $test$plusargs("trace_records");
    random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1;
    host_keeps_rule = test_name != "noroom";
    note($sformatf("test %s, case %s, core period %0.3f ns, room delay %0d, backpressure %0d%%, gaps %0d%%, seed %0d",
                   test_name, case_name, core_period, room_delay, backpressure, host_gap, seed));
    if (!(test_name inside {"workload", "basic", "streams", "dense", "errors", "noroom", "ring", "core_reset",
                            "ring_reset", "limits", "write_reset"})) begin
      fail($sformatf("unknown test '%s'", test_name));
      finish_run();
    end
    if (room_delay < 1 || room_delay > 3) begin
      fail($sformatf("room delay %0d is outside 1 to 3 cycles", room_delay));
      finish_run();
    end
    clear_checker();
    if (test_name != "write_reset")
      load_case();
    if (error_count != 0)
      finish_run();
    if (step_words.size() != 0 && test_name inside {"core_reset", "ring_reset", "ring", "noroom"}) begin
      fail($sformatf("bench: test %s does not run the steps of case %s", test_name, case_name));
      finish_run();
    end

    reset_all();
    check_idle_after_reset(1'b0, 1'b0);

    case (test_name)
      "core_reset": core_reset_run();
      "write_reset": write_reset_trials();
      "ring": begin
        apply_config(0);
        start_traffic(0, 1'b0);
        fork
          wait_traffic(0);
          ring_checks_running();
        join
        check_counters(1'b1);
        ring_checks_after_traffic();
      end
      "ring_reset": begin
        apply_config(0);
        start_traffic(0, 1'b0);
        fork
          wait_traffic(0);
          ring_reset_checks();
        join
        check_counters(1'b0);
      end
      default: begin
        run_phase(0);
        if (test_name == "workload")
          report_scan_rate();
        if (test_name == "noroom") begin
          note($sformatf("noroom: %0d beats met s_axis_tready at 0", tready_low_beats));
          if (tready_low_beats == 0)
            fail("bench: the host that ignores the room rule never met s_axis_tready at 0");
        end
        check_counters(test_name inside {"errors", "streams", "limits"});
      end
    endcase
    if (records_checked == 0 && test_name != "write_reset")
      fail("no record was checked");
    finish_run();
  end

endmodule
