// Register ring unit testbench

`timescale 1ns/1ps

module rxe_ring_tb #(
  parameter int unsigned POSITIONS = 256
);
  import rxe_pkg::*;

  localparam int unsigned ENGINES = 2;
  localparam int unsigned MEMORIES = POSITIONS / 64;

  // clocks, asynchronous to each other
  // Each generator notes the time of a rising edge before it makes it, so that the monitors can tell whether a
  // reset output changed at that edge. The ring runs 0.14% fast, so its phase drifts against the core clock.
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  real core_half = 0.625;
  real ring_half = 4.993;
  realtime core_rise_time = -1.0;
  realtime ring_rise_time = -1.0;

  initial begin
    forever begin
      #(core_half);
      if (!core_clk) core_rise_time = $realtime;
      core_clk = !core_clk;
    end
  end

  initial begin
    #0.37;
    forever begin
      #(ring_half);
      if (!ring_clk) ring_rise_time = $realtime;
      ring_clk = !ring_clk;
    end
  end

  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  int errors = 0;

  // top level resets
  logic top_core_rst;
  logic top_ring_rst;
  logic top_core_enable;
  logic top_ring_enable;

  rxe_reset_sync u_top_core_reset (.clk(core_clk), .reset_n(core_rst_n), .test_mode(test_mode),
                                   .rst(top_core_rst), .port_enable(top_core_enable));
  rxe_reset_sync u_top_ring_reset (.clk(ring_clk), .reset_n(ring_rst_n), .test_mode(test_mode),
                                   .rst(top_ring_rst), .port_enable(top_ring_enable));

  // ring wiring: host, node 0, engine 0, engine 1, host
  logic [7:0] ring_byte [ENGINES + 2];
  logic       ring_frame [ENGINES + 2];

  logic [7:0] host_byte = 8'd0;
  logic       host_frame = 1'b0;
  assign ring_byte[0] = host_byte;
  assign ring_frame[0] = host_frame;

  // node 0 and the top registers
  logic        top_request;
  logic        top_request_write;
  logic [15:0] top_request_address;
  logic [31:0] top_request_write_data;
  logic        top_acknowledge;
  logic [2:0]  top_acknowledge_status;
  logic [31:0] top_acknowledge_read_data;
  logic        header_accepted = 1'b0;
  logic        header_error = 1'b0;
  logic        framing_error = 1'b0;
  int          top_requests = 0;

  rxe_ring_node #(.ANSWERS_BROADCAST(1'b0)) u_node0 (
    .ring_clk(ring_clk), .ring_rst(top_ring_rst), .node_address(4'd0),
    .ring_in(ring_byte[0]), .ring_in_frame(ring_frame[0]),
    .ring_out(ring_byte[1]), .ring_out_frame(ring_frame[1]),
    .core_clk(core_clk), .core_rst(top_core_rst),
    .request(top_request), .request_write(top_request_write),
    .request_address(top_request_address), .request_write_data(top_request_write_data),
    .acknowledge(top_acknowledge), .acknowledge_status(top_acknowledge_status),
    .acknowledge_read_data(top_acknowledge_read_data)
  );

  rxe_top_regs u_top_regs (
    .core_clk(core_clk), .rst(top_core_rst),
    .request(top_request), .request_write(top_request_write), .request_address(top_request_address),
    .acknowledge(top_acknowledge), .acknowledge_status(top_acknowledge_status),
    .acknowledge_read_data(top_acknowledge_read_data),
    .header_accepted(header_accepted), .header_error(header_error), .framing_error(framing_error)
  );

  always @(posedge core_clk) begin
    if (top_request) top_requests++;
  end

  // engines
  logic        engine_run [ENGINES];
  logic        engine_stopped [ENGINES];
  logic        engine_clear_valid [ENGINES];
  int          clear_valid_count [ENGINES];
  int          requests_seen [ENGINES];
  logic        scanning [ENGINES];
  logic        hold_stopped [ENGINES];
  logic        unit_done [ENGINES];
  logic        unit_error [ENGINES];
  logic        match [ENGINES];
  int          lookup_delay [ENGINES];
  int          mask_accesses [ENGINES];
  logic [15:0] last_served [ENGINES];
  logic [15:0] open_posts [ENGINES][$];
  logic [POSITIONS*8-1:0] position_config [ENGINES];
  logic [LINKS*9-1:0]     link_source [ENGINES];
  logic [LINKS*9-1:0]     link_destination [ENGINES];
  logic [LINKS-1:0]       link_enable [ENGINES];
  logic [COUNTERS*9-1:0]  count_source [ENGINES];
  logic [COUNTERS-1:0]    count_from_start [ENGINES];
  logic [COUNTERS*9-1:0]  count_class [ENGINES];
  logic [COUNTERS-1:0]    count_enable [ENGINES];
  logic [COUNTERS*6-1:0]  count_min_index [ENGINES];
  logic [COUNTERS*6-1:0]  count_max_index [ENGINES];

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    logic core_rst;
    logic ring_rst;
    logic core_enable;
    logic ring_enable;

    logic        request;
    logic        request_write;
    logic [15:0] request_address;
    logic [31:0] request_write_data;
    logic        acknowledge;
    logic [2:0]  acknowledge_status;
    logic [31:0] acknowledge_read_data;

    logic        mask_request;
    logic        mask_write;
    logic [2:0]  mask_memory;
    logic [7:0]  mask_address;
    logic [63:0] mask_write_data;
    logic [63:0] mask_read_data;
    logic        mask_done;
    logic        stopped;
    logic [2:0]  stop_delay;

    rxe_reset_sync u_core_reset (.clk(core_clk), .reset_n(core_rst_n), .test_mode(test_mode),
                                 .rst(core_rst), .port_enable(core_enable));
    rxe_reset_sync u_ring_reset (.clk(ring_clk), .reset_n(ring_rst_n), .test_mode(test_mode),
                                 .rst(ring_rst), .port_enable(ring_enable));

    rxe_ring_node u_node (
      .ring_clk(ring_clk), .ring_rst(ring_rst), .node_address(4'(engine + 1)),
      .ring_in(ring_byte[engine + 1]), .ring_in_frame(ring_frame[engine + 1]),
      .ring_out(ring_byte[engine + 2]), .ring_out_frame(ring_frame[engine + 2]),
      .core_clk(core_clk), .core_rst(core_rst),
      .request(request), .request_write(request_write),
      .request_address(request_address), .request_write_data(request_write_data),
      .acknowledge(acknowledge), .acknowledge_status(acknowledge_status),
      .acknowledge_read_data(acknowledge_read_data)
    );

    rxe_engine_regs #(.POSITIONS(POSITIONS)) u_regs (
      .core_clk(core_clk), .rst(core_rst), .scan_en(scan_en),
      .request(request), .request_write(request_write), .request_address(request_address),
      .request_write_data(request_write_data),
      .acknowledge(acknowledge), .acknowledge_status(acknowledge_status),
      .acknowledge_read_data(acknowledge_read_data),
      .run(engine_run[engine]), .clear_valid(engine_clear_valid[engine]),
      .position_config(position_config[engine]),
      .link_source(link_source[engine]), .link_destination(link_destination[engine]),
      .link_enable(link_enable[engine]),
      .count_source(count_source[engine]), .count_from_start(count_from_start[engine]),
      .count_class(count_class[engine]), .count_enable(count_enable[engine]),
      .count_min_index(count_min_index[engine]), .count_max_index(count_max_index[engine]),
      .stopped(stopped), .idle(1'b1),
      .unit_done(unit_done[engine]), .unit_error(unit_error[engine]), .match(match[engine]),
      .mask_request(mask_request), .mask_write(mask_write), .mask_memory(mask_memory),
      .mask_address(mask_address), .mask_write_data(mask_write_data),
      .mask_read_data(mask_read_data), .mask_done(mask_done)
    );

    // scanner stand-in: stops three cycles after RUN falls
    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        stop_delay <= 3'b111;
      end else begin
        stop_delay <= {stop_delay[1:0], !engine_run[engine] && !scanning[engine]};
      end
    end
    assign stopped = &stop_delay || hold_stopped[engine];
    assign engine_stopped[engine] = stopped;

    // class lookup stand-in
    logic        memory_enable [MEMORIES];
    logic [63:0] memory_read_data [MEMORIES];
    logic        lookup_busy;
    logic        lookup_read_wait;
    int          lookup_count;

    for (genvar memory = 0; memory < MEMORIES; memory++) begin : g_memory
      rxe_sram_256x64 u_mask (
        .clk(core_clk), .enable(memory_enable[memory]), .write(mask_write),
        .address(mask_address), .write_data(mask_write_data),
        .read_data(memory_read_data[memory])
      );
    end

    always_ff @(posedge core_clk) begin
      mask_done <= 1'b0;
      for (int memory = 0; memory < MEMORIES; memory++) memory_enable[memory] <= 1'b0;
      if (core_rst) begin
        lookup_busy <= 1'b0;
        lookup_read_wait <= 1'b0;
      end else if (mask_request) begin
        if (!stopped) begin
          $display("ERROR: engine %0d mask request while not stopped", engine);
          errors++;
        end
        lookup_busy <= 1'b1;
        lookup_count <= lookup_delay[engine];
        mask_accesses[engine]++;
      end else if (lookup_busy && lookup_count > 0) begin
        lookup_count <= lookup_count - 1;
      end else if (lookup_busy && !lookup_read_wait) begin
        memory_enable[mask_memory] <= 1'b1;
        lookup_read_wait <= 1'b1;
      end else if (lookup_read_wait) begin
        lookup_busy <= 1'b0;
        lookup_read_wait <= 1'b0;
        mask_done <= 1'b1;
      end
    end
    assign mask_read_data = memory_read_data[mask_memory];

    // acknowledge only while a request is open
    logic request_open;
    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        request_open <= 1'b0;
      end else begin
        if (request) begin
          requests_seen[engine]++;
          if (request_open) begin
            $display("ERROR: engine %0d request while another is open", engine);
            errors++;
          end
          request_open <= 1'b1;
        end
        if (acknowledge) begin
          if (!request_open && !request) begin
            $display("ERROR: engine %0d acknowledge without request", engine);
            errors++;
          end
          request_open <= 1'b0;
          note_quiet($realtime + settle_cycles() * ring_period());
        end
        if (engine_clear_valid[engine]) clear_valid_count[engine]++;
      end
    end

    // A request must carry the address of a post that the node may still hold. Every post the host sends is
    // listed until its reply shows it dropped, and a request retires its own entry and every older one.
    always @(posedge core_clk) begin
      if (!core_rst && request) begin
        int found;
        found = -1;
        foreach (open_posts[engine][index]) begin
          if (found < 0 && open_posts[engine][index] == request_address) found = index;
        end
        if (found < 0) begin
          $display("ERROR: engine %0d request for %h, which no open post carries", engine, request_address);
          errors++;
        end else begin
          repeat (found + 1) void'(open_posts[engine].pop_front());
        end
        last_served[engine] = request_address;
      end
    end
  end

  // frames coming back from the ring, dropped while the ring is in reset
  logic [7:0] returned [$];
  logic       collecting = 1'b0;
  int         collected = 0;
  logic [7:0] frame_bytes [8];

  always @(posedge ring_clk) begin
    if (!ring_rst_n || g_engine[ENGINES - 1].ring_rst) begin
      collecting = 1'b0;
    end else if (ring_frame[ENGINES + 1]) begin
      collecting = 1'b1;
      collected = 0;
    end
    if (collecting) begin
      frame_bytes[collected] = ring_byte[ENGINES + 1];
      collected++;
      if (collected == 8) begin
        collecting = 1'b0;
        for (int index = 0; index < 8; index++) returned.push_back(frame_bytes[index]);
      end
    end
  end

  // ring out is zero from the first edge in ring reset
  logic ring_reset_seen = 1'b0;
  always @(posedge ring_clk) begin
    ring_reset_seen <= g_engine[ENGINES - 1].ring_rst;
    if (ring_reset_seen && g_engine[ENGINES - 1].ring_rst) begin
      if (ring_byte[ENGINES + 1] !== 8'd0 || ring_frame[ENGINES + 1] !== 1'b0) begin
        $display("ERROR: ring output not zero in ring reset");
        errors++;
      end
    end
  end

  // The synchronized resets and port gates change only at an edge of their own clock, away from the pins'
  // changes, outside test mode
  bit edge_checks_on = 1'b0;

  always @(top_core_rst, top_core_enable, g_engine[0].core_rst, g_engine[0].core_enable) begin
    if (edge_checks_on && $realtime != core_rise_time) begin
      $display("ERROR: core reset or port gate changed %0.3f ns after a core_clk edge", $realtime - core_rise_time);
      errors++;
    end
  end

  always @(top_ring_rst, top_ring_enable, g_engine[0].ring_rst, g_engine[0].ring_enable) begin
    if (edge_checks_on && $realtime != ring_rise_time) begin
      $display("ERROR: ring reset or port gate changed %0.3f ns after a ring_clk edge", $realtime - ring_rise_time);
      errors++;
    end
  end

  // Clock ratio
  // Waits are counted in ring cycles, and each covers the core cycles that it needs at the current ratio.
  function automatic real core_period();
    return 2.0 * core_half;
  endfunction

  function automatic real ring_period();
    return 2.0 * ring_half;
  endfunction

  function automatic int ring_span(input real core_count);
    return int'($ceil(core_count * core_period() / ring_period()));
  endfunction

  function automatic int core_span(input real ring_count);
    return int'($ceil(ring_count * ring_period() / core_period()));
  endfunction

  // Ring cycles for a crossing to come back to rest after an answer or a reset: two handshake steps each way,
  // each through a two-flop synchronizer, and the core side's own steps
  function automatic int settle_cycles();
    return 8 + ring_span(8);
  endfunction

  // Resets
  // A reset pin stays low for four edges of its own clock and a part of a cycle more. The crossing must be
  // ready for posts from a settling time after the last answer or reset on, which the bench notes here.
  realtime quiet_from = 0.0;

  function automatic void note_quiet(input realtime from);
    if (from > quiet_from) quiet_from = from;
  endfunction

  always @(posedge core_rst_n) note_quiet($realtime + settle_cycles() * ring_period());
  always @(posedge ring_rst_n) note_quiet($realtime + settle_cycles() * ring_period());

  task automatic core_reset_pulse(input real extra_cycles);
    core_rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    #(extra_cycles * core_period());
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(input real extra_cycles);
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #(extra_cycles * ring_period());
    ring_rst_n = 1'b1;
  endtask

  // host side
  logic engine_request_open [ENGINES];
  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_open
    assign engine_request_open[engine] = g_engine[engine].request_open;
  end

  task automatic drive_frame(input logic [7:0] bytes [8]);
    for (int index = 0; index < 8; index++) begin
      @(negedge ring_clk);
      host_byte = bytes[index];
      host_frame = index == 0;
    end
    @(negedge ring_clk);
    host_byte = 8'd0;
    host_frame = 1'b0;
  endtask

  task automatic take_frame(output logic [7:0] bytes [8]);
    int waited = 0;
    while (returned.size() < 8) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 100) begin
        $display("ERROR: frame did not come back");
        errors++;
        return;
      end
    end
    for (int index = 0; index < 8; index++) bytes[index] = returned.pop_front();
  endtask

  function automatic void make_frame(input logic [3:0] command, input logic [3:0] node, input logic [15:0] address,
                                     input logic [31:0] data, output logic [7:0] sent [8]);
    sent[0] = {command, node};
    sent[1] = address[7:0];
    sent[2] = address[15:8];
    sent[3] = data[7:0];
    sent[4] = data[15:8];
    sent[5] = data[23:16];
    sent[6] = data[31:24];
    sent[7] = 8'd0;
  endfunction

  task automatic exchange(input logic [3:0] command, input logic [3:0] node, input logic [15:0] address,
                          input logic [31:0] data, output logic [7:0] bytes [8]);
    logic [7:0] sent [8];
    make_frame(command, node, address, data, sent);
    drive_frame(sent);
    take_frame(bytes);
  endtask

  // list a post for the request check of the engines that it names
  function automatic void list_post(input logic [3:0] node, input logic [15:0] address);
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (node == RING_BROADCAST || int'(node) == engine + 1) open_posts[engine].push_back(address);
    end
  endfunction

  function automatic void unlist_post(input logic [3:0] node);
    for (int engine = 0; engine < ENGINES; engine++) begin
      if ((node == RING_BROADCAST || int'(node) == engine + 1) && open_posts[engine].size() != 0) begin
        void'(open_posts[engine].pop_back());
      end
    end
  endfunction

  task automatic post(input logic write, input logic [3:0] node, input logic [15:0] address,
                      input logic [31:0] data, output logic [7:0] reply);
    logic [7:0] bytes [8];
    list_post(node, address);
    exchange(write ? RING_POST_WRITE : RING_POST_READ, node, address, data, bytes);
    reply = bytes[7];
    if (reply == 8'h02) unlist_post(node);
  endtask

  task automatic fetch(input logic [3:0] node, output logic done, output logic [2:0] status,
                       output logic [31:0] data);
    logic [7:0] bytes [8];
    exchange(RING_FETCH, node, 16'd0, 32'd0, bytes);
    data = {bytes[6], bytes[5], bytes[4], bytes[3]};
    done = bytes[7][7];
    status = bytes[7][2:0];
  endtask

  // A fetch that shows done must carry the whole result. The node puts the result into the frame byte by byte
  // as the frame passes, so the bench fetches a done result once more, counts a difference as a torn fetch,
  // and goes on with the second copy, which no longer changes.
  int torn_fetches = 0;

  task automatic fetch_done(input logic [3:0] node, output logic done, output logic [2:0] status,
                            output logic [31:0] data);
    logic again_done;
    logic [2:0] again_status;
    logic [31:0] again_data;
    int tries = 0;
    do begin
      fetch(node, done, status, data);
      tries++;
    end while (!done && tries < 200);
    if (done) begin
      fetch(node, again_done, again_status, again_data);
      if (!again_done || again_status != status || again_data != data) begin
        torn_fetches++;
        errors++;
        if (torn_fetches <= 10) begin
          $display("ERROR: node %0d fetch showed done with status %0d data %h, the result is done %b status %0d data %h",
                   node, status, data, again_done, again_status, again_data);
        end
        done = again_done;
        status = again_status;
        data = again_data;
      end
    end
  endtask

  function automatic string access_kind(input logic write);
    if (write) return "write";
    return "read";
  endfunction

  task automatic access(input logic write, input logic [3:0] node, input logic [15:0] address,
                        input logic [31:0] data, output logic [2:0] status, output logic [31:0] read_data);
    logic [7:0] reply;
    logic done;
    post(write, node, address, data, reply);
    if (reply != 8'h01) begin
      $display("ERROR: post to node %0d at %h not taken, reply %h", node, address, reply);
      errors++;
    end
    fetch_done(node, done, status, read_data);
    if (!done) begin
      $display("ERROR: access to node %0d at %h never done", node, address);
      errors++;
    end
  endtask

  // Post until the node takes the post. A node may drop a post only while its previous access is still open:
  // from the post before it until its answer has come back to the ring side.
  task automatic expect_retried_access(input logic write, input logic [3:0] node, input logic [15:0] address,
                                       input logic [31:0] data, input logic [2:0] want_status,
                                       input logic [31:0] want_data);
    logic [7:0] reply;
    logic done;
    logic [2:0] status;
    logic [31:0] read_data;
    realtime started;
    int tries = 0;
    do begin
      started = $realtime;
      post(write, node, address, data, reply);
      tries++;
      if (reply != 8'h01 && reply != 8'h02) begin
        $display("ERROR: retried post to node %0d: reply %h", node, reply);
        errors++;
      end
      if (reply == 8'h02 && node >= 4'd1 && int'(node) <= ENGINES && !engine_request_open[node - 4'd1]
          && started > quiet_from) begin
        $display("ERROR: node %0d dropped a post %0.1f ns after its crossing should have been at rest", node,
                 started - quiet_from);
        errors++;
      end
    end while (reply != 8'h01 && tries < 100);
    fetch_done(node, done, status, read_data);
    if (!done || status !== want_status || read_data !== want_data) begin
      $display("ERROR: retried %s node %0d at %h: done %b status %0d data %h, expected %0d %h",
               access_kind(write), node, address, done, status, read_data, want_status, want_data);
      errors++;
    end
  endtask

  task automatic expect_access(input logic write, input logic [3:0] node, input logic [15:0] address,
                               input logic [31:0] data, input logic [2:0] want_status,
                               input logic [31:0] want_data);
    logic [2:0] status;
    logic [31:0] read_data;
    access(write, node, address, data, status, read_data);
    if (status !== want_status || read_data !== want_data) begin
      $display("ERROR: %s node %0d at %h: status %0d data %h, expected %0d %h",
               access_kind(write), node, address, status, read_data, want_status, want_data);
      errors++;
    end
  endtask

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $display("ERROR: %s", message);
      errors++;
    end
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // Change the core period with both resets low, as a switch between functional and shift clocks would
  task automatic set_core_period(input real period);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    core_half = period / 2.0;
    repeat (4) @(posedge core_clk);
    repeat (4) @(posedge ring_clk);
    edge_checks_on = 1'b1;
    #(0.4 * core_period());
    core_rst_n = 1'b1;
    #(0.3 * ring_period());
    ring_rst_n = 1'b1;
    ring_cycles(settle_cycles());
  endtask

  // tests
  int spread_positions [10] = '{0, 31, 40, 63, 72, 100, 129, 170, POSITIONS - 33, POSITIONS - 1};

  task automatic register_tests();
    logic [7:0] reply;
    logic [7:0] bytes [8];
    logic [2:0] status;
    logic [31:0] data;
    logic done;
    int count_before;
    int top_requests_before;

    $display("test: top identity and counters");
    expect_access(1'b0, 4'd0, REG_ID, 32'd0, ACCESS_OK, BLOCK_ID);
    repeat (3) begin
      @(negedge core_clk) header_accepted = 1'b1;
      @(negedge core_clk) header_accepted = 1'b0;
    end
    @(negedge core_clk) framing_error = 1'b1;
    @(negedge core_clk) framing_error = 1'b0;
    expect_access(1'b0, 4'd0, REG_UNITS_IN, 32'd0, ACCESS_OK, 32'd3);
    expect_access(1'b0, 4'd0, REG_FRAMING_ERRORS, 32'd0, ACCESS_OK, 32'd1);
    expect_access(1'b0, 4'd0, REG_HEADER_ERRORS, 32'd0, ACCESS_OK, 32'd0);
    expect_access(1'b1, 4'd0, REG_ID, 32'd5, ACCESS_NO_REGISTER, 32'd0);
    expect_access(1'b0, 4'd0, 16'h0004, 32'd0, ACCESS_NO_REGISTER, 32'd0);

    $display("test: post write and post read on engine 0");
    count_before = clear_valid_count[0];
    expect_access(1'b1, 4'd1, REG_POSITION_BASE + 16'd5, 32'hFFFF_FFA5, ACCESS_OK, 32'd0);
    expect_access(1'b0, 4'd1, REG_POSITION_BASE + 16'd5, 32'd0, ACCESS_OK, 32'h0000_00A5);
    check(position_config[0][5*8 +: 8] == 8'hA5, "position 5 output");
    check(position_config[1][5*8 +: 8] == 8'h00, "engine 1 untouched");
    check(clear_valid_count[0] == count_before + 1, "clear valid after protected write");
    expect_access(1'b1, 4'd1, REG_POSITION_BASE + 16'(POSITIONS), 32'h0000_0081, ACCESS_OK, 32'd0);
    expect_access(1'b0, 4'd1, REG_POSITION_BASE + 16'(POSITIONS), 32'd0, ACCESS_OK, 32'd0);
    expect_access(1'b0, 4'd1, REG_POSITION_BASE + 16'd511, 32'd0, ACCESS_OK, 32'd0);
    expect_access(1'b0, 4'd1, REG_POSITION_BASE + 16'd512, 32'd0, ACCESS_NO_REGISTER, 32'd0);
    expect_access(1'b0, 4'd1, REG_POSITION_BASE + 16'd32, 32'd0, ACCESS_OK, 32'h0000_0000);
    foreach (spread_positions[index]) begin
      expect_access(1'b1, 4'd1, REG_POSITION_BASE + 16'(spread_positions[index]),
                    32'(spread_positions[index] ^ 8'h5A), ACCESS_OK, 32'd0);
    end
    foreach (spread_positions[index]) begin
      expect_access(1'b0, 4'd1, REG_POSITION_BASE + 16'(spread_positions[index]), 32'd0, ACCESS_OK,
                    32'(8'(spread_positions[index] ^ 8'h5A)));
    end
    expect_access(1'b1, 4'd1, REG_LINK_BASE + 16'd3, 32'h8123_4156, ACCESS_OK, 32'd0);
    expect_access(1'b0, 4'd1, REG_LINK_BASE + 16'd3, 32'd0, ACCESS_OK, 32'h8123_0156);
    check(link_source[0][3*9 +: 9] == 9'h156 && link_destination[0][3*9 +: 9] == 9'h123
          && link_enable[0] == 16'h0008, "link 3 outputs");
    expect_access(1'b0, 4'd1, REG_LINK_BASE + 16'd16, 32'd0, ACCESS_OK, 32'd0);
    expect_access(1'b1, 4'd1, REG_COUNT_BASE + 16'd4, 32'h8045_0301, ACCESS_OK, 32'd0);
    expect_access(1'b1, 4'd1, REG_COUNT_BASE + 16'd5, 32'h0000_2A07, ACCESS_OK, 32'd0);
    expect_access(1'b0, 4'd1, REG_COUNT_BASE + 16'd4, 32'd0, ACCESS_OK, 32'h8045_0301);
    expect_access(1'b0, 4'd1, REG_COUNT_BASE + 16'd5, 32'd0, ACCESS_OK, 32'h0000_2A07);
    check(count_source[0][2*9 +: 9] == 9'h101 && count_from_start[0] == 4'b0100
          && count_class[0][2*9 +: 9] == 9'h045 && count_enable[0] == 4'b0100
          && count_min_index[0][2*6 +: 6] == 6'd7 && count_max_index[0][2*6 +: 6] == 6'd42,
          "counting unit 2 outputs");
    expect_access(1'b0, 4'd1, REG_COUNT_BASE + 16'd8, 32'd0, ACCESS_NO_REGISTER, 32'd0);
    expect_access(1'b1, 4'd1, REG_STATUS, 32'd1, ACCESS_NO_REGISTER, 32'd0);
    expect_access(1'b0, 4'd1, 16'h0005, 32'd0, ACCESS_NO_REGISTER, 32'd0);
    expect_access(1'b0, 4'd1, 16'h2000, 32'd0, ACCESS_NO_REGISTER, 32'd0);
    expect_access(1'b0, 4'd1, REG_STATUS, 32'd0, ACCESS_OK, 32'h0000_0006);

    $display("test: mask words through the class lookup port");
    expect_access(1'b1, 4'd1, REG_MASK_BASE + 16'h0200 * 2 + 16'd2 * 17, 32'hDEAD_BEEF, ACCESS_OK, 32'd0);
    expect_access(1'b1, 4'd1, REG_MASK_BASE + 16'h0200 * 2 + 16'd2 * 17 + 16'd1, 32'h0123_4567, ACCESS_OK, 32'd0);
    expect_access(1'b0, 4'd1, REG_MASK_BASE + 16'h0200 * 2 + 16'd2 * 17, 32'd0, ACCESS_OK, 32'hDEAD_BEEF);
    expect_access(1'b0, 4'd1, REG_MASK_BASE + 16'h0200 * 2 + 16'd2 * 17 + 16'd1, 32'd0, ACCESS_OK, 32'h0123_4567);
    check(g_engine[0].g_memory[2].u_mask.u_macro.memory[17] == 64'h0123_4567_DEAD_BEEF, "mask memory 2 word 17");

    $display("test: event counters");
    repeat (5) begin
      @(negedge core_clk) unit_done[0] = 1'b1;
      @(negedge core_clk) unit_done[0] = 1'b0;
    end
    @(negedge core_clk) begin match[0] = 1'b1; unit_error[0] = 1'b1; end
    @(negedge core_clk) begin match[0] = 1'b0; unit_error[0] = 1'b0; end
    expect_access(1'b0, 4'd1, REG_UNITS, 32'd0, ACCESS_OK, 32'd5);
    expect_access(1'b0, 4'd1, REG_MATCHES, 32'd0, ACCESS_OK, 32'd1);
    expect_access(1'b0, 4'd1, REG_ERRORS, 32'd0, ACCESS_OK, 32'd1);

    $display("test: refused protected write while running");
    expect_access(1'b1, 4'd2, REG_CONTROL, 32'd1, ACCESS_OK, 32'd0);
    check(engine_run[1] == 1'b1, "engine 1 runs");
    expect_access(1'b0, 4'd2, REG_STATUS, 32'd0, ACCESS_OK, 32'h0000_0005);
    count_before = clear_valid_count[1];
    expect_access(1'b1, 4'd2, REG_POSITION_BASE + 16'd9, 32'h0000_0011, ACCESS_REFUSED, 32'd0);
    expect_access(1'b0, 4'd2, REG_POSITION_BASE + 16'd9, 32'd0, ACCESS_OK, 32'd0);
    expect_access(1'b0, 4'd2, REG_MASK_BASE, 32'd0, ACCESS_REFUSED, 32'd0);
    check(clear_valid_count[1] == count_before, "no clear valid after refused write");
    // RUN at 1 refuses even while the scanner still reports stopped.
    hold_stopped[1] = 1'b1;
    expect_access(1'b1, 4'd2, REG_LINK_BASE, 32'h8000_0001, ACCESS_REFUSED, 32'd0);
    hold_stopped[1] = 1'b0;

    $display("test: broadcast write with set-only bits");
    top_requests_before = top_requests;
    post(1'b1, RING_BROADCAST, REG_POSITION_BASE + 16'd7, 32'h0000_003C, reply);
    check(reply == 8'h01, "broadcast post taken by both engines");
    ring_cycles(settle_cycles());
    exchange(RING_FETCH, RING_BROADCAST, 16'd0, 32'd0, bytes);
    check(bytes[3] == 8'h03, $sformatf("broadcast done bits %h", bytes[3]));
    check(bytes[4] == 8'h02, $sformatf("broadcast status bits %h", bytes[4]));
    check(bytes[5] == 8'h00, $sformatf("broadcast reset bits %h", bytes[5]));
    check(bytes[6] == 8'h00 && bytes[7] == 8'h00, "broadcast fetch leaves bytes 6 and 7");
    fetch(4'd1, done, status, data);
    check(done && status == ACCESS_OK, "engine 0 accepted the broadcast");
    fetch(4'd2, done, status, data);
    check(done && status == ACCESS_REFUSED, "engine 1 refused the broadcast");
    check(position_config[0][7*8 +: 8] == 8'h3C && position_config[1][7*8 +: 8] == 8'h00,
          "broadcast write reached the stopped engine only");
    check(top_requests == top_requests_before, "node 0 ignores broadcasts");
    expect_access(1'b1, 4'd2, REG_CONTROL, 32'd0, ACCESS_OK, 32'd0);
    ring_cycles(2);

  endtask

  task automatic reset_tests();
    logic [7:0] reply;
    logic [7:0] bytes [8];
    logic [2:0] status;
    logic [31:0] data;
    logic done;
    int count_before;
    real step;

    $display("test: post dropped while the previous access is open");
    lookup_delay[0] = core_span(100);
    post(1'b0, 4'd1, REG_MASK_BASE + 16'd2 * 17, 32'd0, reply);
    check(reply == 8'h01, "slow post taken");
    post(1'b0, 4'd1, REG_CONTROL, 32'd0, reply);
    check(reply == 8'h02, $sformatf("second post dropped, reply %h", reply));
    post(1'b0, RING_BROADCAST, REG_STATUS, 32'd0, reply);
    check(reply == 8'h03, $sformatf("broadcast post taken by one engine only, reply %h", reply));
    fetch(4'd1, done, status, data);
    check(!done, "slow access not done yet");
    ring_cycles(100 + settle_cycles());
    fetch(4'd1, done, status, data);
    check(done && status == ACCESS_OK, "slow access done");
    lookup_delay[0] = 0;

    $display("test: access during core reset");
    core_rst_n = 1'b0;
    ring_cycles(4 + ring_span(4));
    count_before = requests_seen[0];
    post(1'b1, 4'd1, REG_CONTROL, 32'd1, reply);
    check(reply == 8'h01, "post in core reset taken");
    fetch(4'd1, done, status, data);
    check(done && status == ACCESS_IN_RESET, $sformatf("post in core reset: done %b status %0d", done, status));
    exchange(RING_FETCH, RING_BROADCAST, 16'd0, 32'd0, bytes);
    check(bytes[5] == 8'h03, $sformatf("broadcast reset bits %h", bytes[5]));
    expect_access(1'b0, 4'd0, REG_ID, 32'd0, ACCESS_IN_RESET, 32'd0);
    check(requests_seen[0] == count_before, "no request reaches a core in reset");
    #(0.37 * core_period());
    core_rst_n = 1'b1;
    ring_cycles(settle_cycles());
    expect_access(1'b0, 4'd1, REG_POSITION_BASE + 16'd5, 32'd0, ACCESS_OK, 32'd0);
    expect_access(1'b0, 4'd1, REG_CONTROL, 32'd0, ACCESS_OK, 32'd0);
    expect_access(1'b0, 4'd1, REG_UNITS, 32'd0, ACCESS_OK, 32'd0);
    check(position_config[0] == '0 && link_enable[0] == '0 && count_enable[0] == '0,
          "configuration zero after core reset");
    expect_access(1'b0, 4'd0, REG_ID, 32'd0, ACCESS_OK, BLOCK_ID);

    // The reset falls at a sweep of times over the access, from the post to well after its answer.
    $display("test: core reset pulses across an access in flight");
    step = (30.0 * core_period() + 6.0 * ring_period()) / 120.0;
    for (int offset = 0; offset < 120; offset++) begin
      logic mask_write;
      mask_write = offset % 2 == 0;
      lookup_delay[0] = offset % 3 == 0 ? 20 : 0;
      count_before = requests_seen[0];
      post(1'b1, 4'd1, mask_write ? REG_MASK_BASE + 16'd1 : REG_POSITION_BASE + 16'd1, 32'(offset), reply);
      if (reply != 8'h01) begin
        $display("ERROR: offset %0d post not taken, reply %h", offset, reply);
        errors++;
      end
      #(step * offset);
      core_reset_pulse(0.1 + 0.43 * (offset % 7));
      fetch_done(4'd1, done, status, data);
      if (!done || !(status == ACCESS_OK || status == ACCESS_IN_RESET)) begin
        $display("ERROR: offset %0d access after reset: done %b status %0d", offset, done, status);
        errors++;
      end
      // A write that completes with status 0 has taken effect. The mask memories keep it over the reset.
      if (done && status == ACCESS_OK && mask_write
          && g_engine[0].g_memory[0].u_mask.u_macro.memory[0][63:32] != 32'(offset)) begin
        $display("ERROR: offset %0d mask write done with status 0 but not in the memory", offset);
        errors++;
      end
      // A post must never reach the register file twice, before and after the reset.
      if (requests_seen[0] > count_before + 1) begin
        $display("ERROR: offset %0d post served %0d times", offset, requests_seen[0] - count_before);
        errors++;
      end
      ring_cycles(settle_cycles());
      expect_access(1'b1, 4'd1, REG_POSITION_BASE + 16'd2, 32'(offset), ACCESS_OK, 32'd0);
      expect_access(1'b0, 4'd1, REG_POSITION_BASE + 16'd2, 32'd0, ACCESS_OK, 32'(offset[7:0]));
    end
    lookup_delay[0] = 0;

    $display("test: ring reset alone");
    expect_access(1'b1, 4'd1, REG_MASK_BASE + 16'd6, 32'h1111_2222, ACCESS_OK, 32'd0);
    lookup_delay[0] = core_span(40);
    count_before = mask_accesses[0];
    post(1'b1, 4'd1, REG_MASK_BASE + 16'd7, 32'h3333_4444, reply);
    check(reply == 8'h01, "mask write before ring reset taken");
    ring_cycles(3);
    ring_reset_pulse(0.5);
    ring_cycles(2);
    fetch(4'd1, done, status, data);
    check(!done && status == 3'd0 && data == 32'd0, "result lost after ring reset");
    // Posts are dropped until the core side has finished the old access, and
    // the next result is never the old access's answer.
    expect_retried_access(1'b0, 4'd1, REG_POSITION_BASE + 16'd2, 32'd0, ACCESS_OK, 32'd119);
    check(mask_accesses[0] == count_before + 1, "access completed in the core domain");
    lookup_delay[0] = 0;
    expect_access(1'b0, 4'd1, REG_MASK_BASE + 16'd7, 32'd0, ACCESS_OK, 32'h3333_4444);
    expect_access(1'b0, 4'd1, REG_MASK_BASE + 16'd6, 32'd0, ACCESS_OK, 32'h1111_2222);
    expect_access(1'b0, 4'd0, REG_ID, 32'd0, ACCESS_OK, BLOCK_ID);

    $display("test: ring reset pulses across accesses in flight");
    step = (6.0 * ring_period() + 10.0 * core_period()) / 60.0;
    for (int offset = 0; offset < 60; offset++) begin
      lookup_delay[0] = offset % 4;
      post(1'b0, 4'd1, REG_POSITION_BASE + 16'd2, 32'd0, reply);
      #(step * offset);
      ring_reset_pulse(0.3 * (offset % 5));
      ring_cycles(3);
      expect_retried_access(1'b0, 4'd1, REG_POSITION_BASE + 16'd2, 32'd0, ACCESS_OK, 32'd119);
    end
    lookup_delay[0] = 0;

    $display("test: first frame after ring reset release");
    begin
      logic [7:0] sent [8];
      make_frame(RING_POST_READ, 4'd0, 16'd0, 32'd0, sent);

      // A first byte at the second edge after release is ignored.
      ring_rst_n = 1'b0;
      ring_cycles(4);
      @(negedge ring_clk) ring_rst_n = 1'b1;
      @(posedge ring_clk);
      returned.delete();
      drive_frame(sent);
      ring_cycles(12);
      check(returned.size() == 0, $sformatf("frame at second edge after ring reset came back (%0d bytes)",
                                            returned.size()));
      returned.delete();

      // A first byte at the third edge after release is handled.
      ring_rst_n = 1'b0;
      ring_cycles(4);
      @(negedge ring_clk) ring_rst_n = 1'b1;
      @(posedge ring_clk);
      @(posedge ring_clk);
      drive_frame(sent);
      take_frame(bytes);
      check(bytes[7] == 8'h01, $sformatf("post at third edge after ring reset, reply %h", bytes[7]));
    end
    ring_cycles(settle_cycles());
    fetch(4'd0, done, status, data);
    check(done && status == ACCESS_OK && data == BLOCK_ID, "read after ring reset");
  endtask

  // Sweep the end of a slow mask read across the fetches that follow its post, a core cycle at a time
  task automatic fetch_tests();
    logic [7:0] reply;
    logic [2:0] status;
    logic [31:0] data;
    logic done;
    int torn_before;
    int span;
    torn_before = torn_fetches;
    $display("test: fetches that meet the answer");
    expect_access(1'b1, 4'd1, REG_MASK_BASE + 16'd2 * 9, 32'h2468_ACE0, ACCESS_OK, 32'd0);
    expect_access(1'b1, 4'd1, REG_MASK_BASE + 16'd2 * 9 + 16'd1, 32'h1357_9BDF, ACCESS_OK, 32'd0);
    span = core_span(14);
    for (int delay = 0; delay < span; delay += 1 + span / 64) begin
      lookup_delay[0] = delay;
      post(1'b0, 4'd1, REG_MASK_BASE + 16'd2 * 9 + 16'(delay % 2), 32'd0, reply);
      check(reply == 8'h01, $sformatf("read with lookup delay %0d taken, reply %h", delay, reply));
      fetch_done(4'd1, done, status, data);
      check(done && status == ACCESS_OK && data == (delay % 2 ? 32'h1357_9BDF : 32'h2468_ACE0),
            $sformatf("read with lookup delay %0d: done %b status %0d data %h", delay, done, status, data));
    end
    lookup_delay[0] = 0;
    if (torn_fetches != torn_before) begin
      $display("ERROR: %0d fetches showed done with another result than the node's", torn_fetches - torn_before);
      errors++;
    end
  endtask

  // Read targets of engine 0 with distinct values: six mask halves, read through the class lookup, and two
  // position registers, which a core reset clears
  localparam int TARGETS = 8;
  localparam int SWEEP = 48;

  function automatic logic [15:0] target_address(input int target);
    if (target < 6) return REG_MASK_BASE + 16'h0200 + 16'(2 * (40 + target) + target % 2);
    return REG_POSITION_BASE + 16'(14 + target);
  endfunction

  function automatic logic [31:0] target_value(input int target);
    if (target < 6) return target % 2 ? 32'h5EED_0001 | 32'(target << 8) : 32'hC0DE_0000 | 32'(target << 8);
    return target == 6 ? 32'h6C : 32'h93;
  endfunction

  task automatic write_targets(input bit masks);
    for (int target = 0; target < TARGETS; target++) begin
      if (target < 6 && masks) begin
        expect_retried_access(1'b1, 4'd1, REG_MASK_BASE + 16'h0200 + 16'(2 * (40 + target)),
                              target_value(target & ~1), ACCESS_OK, 32'd0);
        expect_retried_access(1'b1, 4'd1, REG_MASK_BASE + 16'h0200 + 16'(2 * (40 + target) + 1),
                              target_value(target | 1), ACCESS_OK, 32'd0);
      end else if (target >= 6) begin
        expect_retried_access(1'b1, 4'd1, target_address(target), target_value(target), ACCESS_OK, 32'd0);
      end
    end
  endtask

  // Every answer must belong to its own access. A read is cut by a ring reset, by a core reset or by nothing,
  // at a sweep of times from the post's frame to well after its answer, and a read of another target follows.
  // A crossing that takes a stale handshake state for an answer returns the cut read's value to the next one.
  task automatic answer_tests();
    logic [7:0] sent [8];
    logic [7:0] bytes [8];
    logic [2:0] status;
    logic [31:0] data;
    logic done;
    int requests_before;
    int served;
    real window;
    real cut;

    $display("test: answers after cut reads, core period %0.2f ns", core_period());
    write_targets(1'b1);
    for (int trial = 0; trial < 3 * SWEEP; trial++) begin
      int kind;
      int point;
      int target;
      int follow;
      kind = trial % 3;
      point = trial / 3;
      target = trial % TARGETS;
      follow = (trial + 3) % TARGETS;
      // A core reset falls at a sweep of times from the post's frame to after the answer. A ring reset falls
      // near the ring cycle in which the post starts the access, 8.5 ring cycles after the frame starts, so that
      // it acts as the request reaches the core side; the read is slow every other time, so that the next post
      // comes before its answer.
      lookup_delay[0] = 3 * (point % 4);
      window = 6.0 + ring_span(12 + lookup_delay[0]);
      cut = (5.0 + window * point / SWEEP) * ring_period();
      if (kind == 1) begin
        lookup_delay[0] = point % 2 ? core_span(30) : 0;
        cut = (5.5 + 4.0 * point / SWEEP) * ring_period();
      end
      requests_before = requests_seen[0];

      make_frame(RING_POST_READ, 4'd1, target_address(target), 32'd0, sent);
      list_post(4'd1, target_address(target));
      @(negedge ring_clk);
      fork
        drive_frame(sent);
        begin
          #(cut);
          if (kind == 1) ring_reset_pulse(0.25 * (trial % 4));
          if (kind == 2) core_reset_pulse(0.25 * (trial % 4));
        end
      join

      if (kind == 1) begin
        // the frame and the result are lost, and the access may still finish in the core domain
        ring_cycles(2);
        returned.delete();
        fetch(4'd1, done, status, data);
        if (done || status != 3'd0 || data != 32'd0) begin
          $display("ERROR: trial %0d: result after a ring reset: done %b status %0d data %h", trial, done, status,
                   data);
          errors++;
        end
      end else begin
        take_frame(bytes);
        if (bytes[7] != 8'h01) begin
          $display("ERROR: trial %0d: post of %h not taken, reply %h", trial, target_address(target), bytes[7]);
          errors++;
        end
        fetch_done(4'd1, done, status, data);
        if (kind == 0 && (!done || status != ACCESS_OK || data != target_value(target))) begin
          $display("ERROR: trial %0d: read of %h: done %b status %0d data %h, expected %h", trial,
                   target_address(target), done, status, data, target_value(target));
          errors++;
        end
        // a read cut by a core reset ends in reset, or with its own value from before or after the reset
        if (kind == 2 && !(done && status == ACCESS_IN_RESET && data == 32'd0)
            && !(done && status == ACCESS_OK && (data == target_value(target) || (target >= 6 && data == 32'd0)))) begin
          $display("ERROR: trial %0d: read of %h cut by a core reset: done %b status %0d data %h", trial,
                   target_address(target), done, status, data);
          errors++;
        end
      end

      // the next read gets its own value, posted at once after a ring reset
      if (kind != 1) ring_cycles(settle_cycles());
      if (kind == 2) write_targets(1'b0);
      served = requests_seen[0];
      expect_retried_access(1'b0, 4'd1, target_address(follow), 32'd0, ACCESS_OK, target_value(follow));
      if (requests_seen[0] != served + 1 || last_served[0] != target_address(follow)) begin
        $display("ERROR: trial %0d: the read of %h reached the register file %0d times, last for %h", trial,
                 target_address(follow), requests_seen[0] - served, last_served[0]);
        errors++;
      end
      if (kind == 0 && served - requests_before != 1) begin
        $display("ERROR: trial %0d: the read of %h reached the register file %0d times", trial,
                 target_address(target), served - requests_before);
        errors++;
      end
      if (served - requests_before > (kind == 2 ? 3 : 1)) begin
        $display("ERROR: trial %0d: the cut read of %h was served %0d times", trial, target_address(target),
                 served - requests_before - (kind == 2 ? 2 : 0));
        errors++;
      end
    end
    lookup_delay[0] = 0;
  endtask

  // Both synchronizers of the reset rows: a pin change is seen at the second edge of the synchronizer's own
  // clock after it, and test mode takes the pin at once
  task automatic synchronizer_tests();
    $display("test: reset synchronizer");
    @(negedge core_clk);
    #(0.3 * core_period());
    core_rst_n = 1'b0;
    #0.05;
    check(!top_core_rst && top_core_enable, "core reset not yet asserted after the pin falls");
    @(posedge core_clk);
    #0.05;
    check(!top_core_rst && top_core_enable, "core reset not yet asserted after the first edge");
    @(posedge core_clk);
    #0.05;
    check(top_core_rst && !top_core_enable, "core reset asserted after the second edge");
    repeat (3) @(posedge core_clk);
    #(0.3 * core_period());
    core_rst_n = 1'b1;
    @(posedge core_clk);
    #0.05;
    check(top_core_rst && !top_core_enable, "core reset held after the first edge");
    @(posedge core_clk);
    #0.05;
    check(!top_core_rst && top_core_enable, "core reset released after the second edge");

    @(negedge ring_clk);
    #(0.3 * ring_period());
    ring_rst_n = 1'b0;
    #0.05;
    check(!top_ring_rst && top_ring_enable, "ring reset not yet asserted after the pin falls");
    @(posedge ring_clk);
    #0.05;
    check(!top_ring_rst && top_ring_enable, "ring reset not yet asserted after the first edge");
    @(posedge ring_clk);
    #0.05;
    check(top_ring_rst && !top_ring_enable, "ring reset asserted after the second edge");
    repeat (3) @(posedge ring_clk);
    #(0.3 * ring_period());
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    #0.05;
    check(top_ring_rst && !top_ring_enable, "ring reset held after the first edge");
    @(posedge ring_clk);
    #0.05;
    check(!top_ring_rst && top_ring_enable, "ring reset released after the second edge");

    edge_checks_on = 1'b0;
    @(negedge core_clk);
    test_mode = 1'b1;
    #0.2;
    core_rst_n = 1'b0;
    #0.05;
    check(top_core_rst && !top_core_enable, "test mode takes the pin");
    core_rst_n = 1'b1;
    #0.05;
    check(!top_core_rst && top_core_enable, "test mode releases with the pin");
    test_mode = 1'b0;
    repeat (2) @(posedge core_clk);
    edge_checks_on = 1'b1;
  endtask

  // The whole list runs at the functional core period, then at the shift period against the ring's, and at a
  // period that is no multiple of the ring's; +core_ns=N runs it at one period only.
  real periods [$] = '{1.25, 10.0, 13.7};

  initial begin
    real period;
    for (int engine = 0; engine < ENGINES; engine++) begin
      scanning[engine] = 1'b0;
      hold_stopped[engine] = 1'b0;
      unit_done[engine] = 1'b0;
      unit_error[engine] = 1'b0;
      match[engine] = 1'b0;
      lookup_delay[engine] = 0;
      clear_valid_count[engine] = 0;
      requests_seen[engine] = 0;
      mask_accesses[engine] = 0;
    end
    if ($value$plusargs("core_ns=%f", period)) periods = '{period};

    foreach (periods[index]) begin
      int torn_before;
      int errors_before;
      torn_before = torn_fetches;
      errors_before = errors;
      set_core_period(periods[index]);
      $display("core period %0.2f ns, ring period %0.3f ns", core_period(), ring_period());
      register_tests();
      reset_tests();
      fetch_tests();
      answer_tests();
      $display("core period %0.2f ns: %0d errors, %0d of them torn fetches", core_period(), errors - errors_before,
               torn_fetches - torn_before);
    end
    synchronizer_tests();

    $display("torn fetches: %0d", torn_fetches);
    if (errors == 0) begin
      $display("PASS rxe_ring_tb");
    end else begin
      $fatal(1, "FAIL rxe_ring_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    if ($test$plusargs("trace")) begin
      $dumpfile("rxe_ring_tb.vcd");
      $dumpvars(0, rxe_ring_tb);
      #3us;
      $finish;
    end
  end

  initial begin
    #60ms;
    $fatal(1, "FAIL rxe_ring_tb: time-out");
  end

endmodule
