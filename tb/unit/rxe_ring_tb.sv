// Register ring unit testbench

`timescale 1ns/1ps

module rxe_ring_tb #(
  parameter int unsigned POSITIONS = 256
);
  import rxe_pkg::*;

  localparam int unsigned ENGINES = 2;
  localparam int unsigned MEMORIES = POSITIONS / 64;

  // clocks, asynchronous to each other
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  real ring_half = 5.0;
  always #0.625 core_clk = !core_clk;
  initial begin
    #0.37;
    forever #(ring_half) ring_clk = !ring_clk;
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
    .core_clk(core_clk), .core_rst(top_core_rst), .test_mode(test_mode),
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
      .core_clk(core_clk), .core_rst(core_rst), .test_mode(test_mode),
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
        end
        if (engine_clear_valid[engine]) clear_valid_count[engine]++;
      end
    end
  end

  // frames coming back from the ring
  logic [7:0] returned [$];
  logic       collecting = 1'b0;
  int         collected = 0;
  logic [7:0] frame_bytes [8];

  always @(posedge ring_clk) begin
    if (ring_frame[ENGINES + 1]) begin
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

  // host side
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

  task automatic exchange(input logic [3:0] command, input logic [3:0] node, input logic [15:0] address,
                          input logic [31:0] data, output logic [7:0] bytes [8]);
    logic [7:0] sent [8];
    sent[0] = {command, node};
    sent[1] = address[7:0];
    sent[2] = address[15:8];
    sent[3] = data[7:0];
    sent[4] = data[15:8];
    sent[5] = data[23:16];
    sent[6] = data[31:24];
    sent[7] = 8'd0;
    drive_frame(sent);
    take_frame(bytes);
  endtask

  task automatic post(input logic write, input logic [3:0] node, input logic [15:0] address,
                      input logic [31:0] data, output logic [7:0] reply);
    logic [7:0] bytes [8];
    exchange(write ? RING_POST_WRITE : RING_POST_READ, node, address, data, bytes);
    reply = bytes[7];
  endtask

  task automatic fetch(input logic [3:0] node, output logic done, output logic [2:0] status,
                       output logic [31:0] data);
    logic [7:0] bytes [8];
    exchange(RING_FETCH, node, 16'd0, 32'd0, bytes);
    data = {bytes[6], bytes[5], bytes[4], bytes[3]};
    done = bytes[7][7];
    status = bytes[7][2:0];
  endtask

  task automatic access(input logic write, input logic [3:0] node, input logic [15:0] address,
                        input logic [31:0] data, output logic [2:0] status, output logic [31:0] read_data);
    logic [7:0] reply;
    logic done;
    int tries = 0;
    post(write, node, address, data, reply);
    if (reply != 8'h01) begin
      $display("ERROR: post to node %0d at %h not taken, reply %h", node, address, reply);
      errors++;
    end
    do begin
      fetch(node, done, status, read_data);
      tries++;
    end while (!done && tries < 200);
    if (!done) begin
      $display("ERROR: access to node %0d at %h never done", node, address);
      errors++;
    end
  endtask

  task automatic expect_retried_access(input logic write, input logic [3:0] node, input logic [15:0] address,
                                       input logic [31:0] data, input logic [2:0] want_status,
                                       input logic [31:0] want_data);
    logic [7:0] reply;
    logic done;
    logic [2:0] status;
    logic [31:0] read_data;
    int tries = 0;
    do begin
      post(write, node, address, data, reply);
      tries++;
    end while (reply != 8'h01 && tries < 100);
    tries = 0;
    do begin
      fetch(node, done, status, read_data);
      tries++;
    end while (!done && tries < 200);
    if (!done || status !== want_status || read_data !== want_data) begin
      $display("ERROR: retried %s node %0d at %h: done %b status %0d data %h, expected %0d %h",
               write ? "write" : "read", node, address, done, status, read_data, want_status, want_data);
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
               write ? "write" : "read", node, address, status, read_data, want_status, want_data);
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

  // tests
  logic [7:0] reply;
  logic [7:0] bytes [8];
  logic [2:0] status;
  logic [31:0] data;
  logic done;
  int count_before;
  int spread_positions [10] = '{0, 31, 40, 63, 72, 100, 129, 170, POSITIONS - 33, POSITIONS - 1};
  int top_requests_before;

  initial begin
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
    #40;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_cycles(4);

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
    ring_cycles(16);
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

    $display("test: post dropped while the previous access is open");
    lookup_delay[0] = 400;
    post(1'b0, 4'd1, REG_MASK_BASE + 16'd2 * 17, 32'd0, reply);
    check(reply == 8'h01, "slow post taken");
    post(1'b0, 4'd1, REG_CONTROL, 32'd0, reply);
    check(reply == 8'h02, $sformatf("second post dropped, reply %h", reply));
    post(1'b0, RING_BROADCAST, REG_STATUS, 32'd0, reply);
    check(reply == 8'h03, $sformatf("broadcast post taken by one engine only, reply %h", reply));
    fetch(4'd1, done, status, data);
    check(!done, "slow access not done yet");
    ring_cycles(60);
    fetch(4'd1, done, status, data);
    check(done && status == ACCESS_OK, "slow access done");
    lookup_delay[0] = 0;

    $display("test: access during core reset");
    core_rst_n = 1'b0;
    ring_cycles(6);
    count_before = requests_seen[0];
    post(1'b1, 4'd1, REG_CONTROL, 32'd1, reply);
    check(reply == 8'h01, "post in core reset taken");
    fetch(4'd1, done, status, data);
    check(done && status == ACCESS_IN_RESET, $sformatf("post in core reset: done %b status %0d", done, status));
    exchange(RING_FETCH, RING_BROADCAST, 16'd0, 32'd0, bytes);
    check(bytes[5] == 8'h03, $sformatf("broadcast reset bits %h", bytes[5]));
    expect_access(1'b0, 4'd0, REG_ID, 32'd0, ACCESS_IN_RESET, 32'd0);
    check(requests_seen[0] == count_before, "no request reaches a core in reset");
    #3.3;
    core_rst_n = 1'b1;
    ring_cycles(8);
    expect_access(1'b0, 4'd1, REG_POSITION_BASE + 16'd5, 32'd0, ACCESS_OK, 32'd0);
    expect_access(1'b0, 4'd1, REG_CONTROL, 32'd0, ACCESS_OK, 32'd0);
    expect_access(1'b0, 4'd1, REG_UNITS, 32'd0, ACCESS_OK, 32'd0);
    check(position_config[0] == '0 && link_enable[0] == '0 && count_enable[0] == '0,
          "configuration zero after core reset");
    expect_access(1'b0, 4'd0, REG_ID, 32'd0, ACCESS_OK, BLOCK_ID);

    $display("test: core reset pulses across an access in flight");
    for (int offset = 0; offset < 120; offset++) begin
      lookup_delay[0] = offset % 3 == 0 ? 20 : 0;
      count_before = requests_seen[0];
      post(1'b1, 4'd1, offset % 2 == 0 ? REG_MASK_BASE + 16'd1 : REG_POSITION_BASE + 16'd1,
           32'(offset), reply);
      if (reply != 8'h01) begin
        $display("ERROR: offset %0d post not taken, reply %h", offset, reply);
        errors++;
      end
      #(0.73 * offset);
      core_rst_n = 1'b0;
      #(0.9 + 0.41 * (offset % 7));
      core_rst_n = 1'b1;
      begin
        int tries = 0;
        do begin
          fetch(4'd1, done, status, data);
          tries++;
        end while (!done && tries < 50);
        if (!done || !(status == ACCESS_OK || status == ACCESS_IN_RESET)) begin
          $display("ERROR: offset %0d access after reset: done %b status %0d", offset, done, status);
          errors++;
        end
      end
      // A post must never reach the register file twice, before and after
      // the reset.
      if (requests_seen[0] > count_before + 1) begin
        $display("ERROR: offset %0d post served %0d times", offset, requests_seen[0] - count_before);
        errors++;
      end
      ring_cycles(6);
      expect_access(1'b1, 4'd1, REG_POSITION_BASE + 16'd2, 32'(offset), ACCESS_OK, 32'd0);
      expect_access(1'b0, 4'd1, REG_POSITION_BASE + 16'd2, 32'd0, ACCESS_OK, 32'(offset[7:0]));
    end
    lookup_delay[0] = 0;

    $display("test: ring reset alone");
    expect_access(1'b1, 4'd1, REG_MASK_BASE + 16'd6, 32'h1111_2222, ACCESS_OK, 32'd0);
    lookup_delay[0] = 300;
    count_before = mask_accesses[0];
    post(1'b1, 4'd1, REG_MASK_BASE + 16'd7, 32'h3333_4444, reply);
    check(reply == 8'h01, "mask write count_before ring reset taken");
    ring_cycles(3);
    ring_rst_n = 1'b0;
    ring_cycles(5);
    ring_rst_n = 1'b1;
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
    for (int offset = 0; offset < 60; offset++) begin
      lookup_delay[0] = offset % 4;
      post(1'b0, 4'd1, REG_POSITION_BASE + 16'd2, 32'd0, reply);
      #(1.7 * offset);
      ring_rst_n = 1'b0;
      #(2.0 + 3.1 * (offset % 5));
      ring_rst_n = 1'b1;
      ring_cycles(3);
      expect_access(1'b0, 4'd1, REG_POSITION_BASE + 16'd2, 32'd0, ACCESS_OK, 32'd119);
    end
    lookup_delay[0] = 0;

    $display("test: first frame after ring reset release");
    begin
      logic [7:0] sent [8];
      sent[0] = {RING_POST_READ, 4'd0};
      for (int index = 1; index < 8; index++) sent[index] = 8'h00;

      // A first byte at the second edge after release is ignored.
      ring_rst_n = 1'b0;
      ring_cycles(3);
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
      ring_cycles(3);
      @(negedge ring_clk) ring_rst_n = 1'b1;
      @(posedge ring_clk);
      @(posedge ring_clk);
      drive_frame(sent);
      take_frame(bytes);
      check(bytes[7] == 8'h01, $sformatf("post at third edge after ring reset, reply %h", bytes[7]));
    end
    ring_cycles(20);
    fetch(4'd0, done, status, data);
    check(done && status == ACCESS_OK && data == BLOCK_ID, "read after ring reset");

    $display("test: reset synchronizer");
    @(negedge core_clk);
    #0.2;
    core_rst_n = 1'b0;
    #0.05;
    check(top_core_rst && !top_core_enable, "reset asserted at once");
    repeat (3) @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    @(posedge core_clk);
    #0.05;
    check(top_core_rst && !top_core_enable, "reset held after the first edge");
    @(posedge core_clk);
    #0.05;
    check(!top_core_rst && top_core_enable, "reset released after the second edge");
    test_mode = 1'b1;
    #0.2;
    core_rst_n = 1'b0;
    #0.05;
    check(top_core_rst && !top_core_enable, "test mode takes the pin");
    core_rst_n = 1'b1;
    #0.05;
    check(!top_core_rst && top_core_enable, "test mode releases with the pin");
    test_mode = 1'b0;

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
    #20ms;
    $fatal(1, "FAIL rxe_ring_tb: time-out");
  end

endmodule
