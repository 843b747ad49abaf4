// Engine register file

module rxe_engine_regs
  import rxe_pkg::*;
#(
  parameter int unsigned POSITIONS = 256
) (
  input  logic                   core_clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // register requests
  input  logic                   request,
  input  logic                   request_write,
  input  logic [15:0]            request_address,
  input  logic [31:0]            request_write_data,
  output logic                   acknowledge,
  output logic [2:0]             acknowledge_status,
  output logic [31:0]            acknowledge_read_data,

  // configuration
  output logic                   run,
  output logic                   clear_valid,
  output logic [POSITIONS*8-1:0] position_config,
  output logic [LINKS*9-1:0]     link_source,
  output logic [LINKS*9-1:0]     link_destination,
  output logic [LINKS-1:0]       link_enable,
  output logic [COUNTERS*9-1:0]  count_source,
  output logic [COUNTERS-1:0]    count_from_start,
  output logic [COUNTERS*9-1:0]  count_class,
  output logic [COUNTERS-1:0]    count_enable,
  output logic [COUNTERS*6-1:0]  count_min_index,
  output logic [COUNTERS*6-1:0]  count_max_index,

  // scanner state and events
  input  logic                   stopped,
  input  logic                   idle,
  input  logic                   unit_done,
  input  logic                   unit_error,
  input  logic                   match,

  // mask memory port
  output logic                   mask_request,
  output logic                   mask_write,
  output logic [2:0]             mask_memory,
  output logic [7:0]             mask_address,
  output logic [63:0]            mask_write_data,
  input  logic [63:0]            mask_read_data,
  input  logic                   mask_done
);

  localparam int unsigned MASK_MEMORIES = POSITIONS / 64;
  localparam int unsigned READ_GROUPS = (POSITIONS + 31) / 32;
  localparam int unsigned POSITION_GROUPS = (POSITIONS + 3) / 4;

  logic [31:0] mask_hold;

  localparam int unsigned EVENTS = 3;

  logic [EVENTS-1:0] event_seen;
  logic [31:0]       event_count [EVENTS];
  logic [31:0]       units_count;
  logic [31:0]       matches_count;
  logic [31:0]       errors_count;

  logic       small_window;
  logic       position_window;
  logic       link_window;
  logic       count_window;
  logic       mask_window;
  logic       in_map;
  logic       read_only;
  logic       protected_target;
  logic       may_change;
  logic [2:0] status_now;

  logic       decode_valid;
  logic [2:0] decode_status;
  logic       target_small;
  logic       target_position;
  logic       target_link;
  logic       target_count;
  logic       target_mask;
  logic       target_protected;

  logic       write_ok;
  logic       mask_start;
  logic       read_valid;
  logic       mask_pending;

  logic [7:0]  group_value [READ_GROUPS];
  logic [7:0]  position_value;
  logic [31:0] small_value;
  logic [31:0] link_value;
  logic [31:0] count_value;
  logic [31:0] read_value;

  logic [7:0] position_next;
  logic [8:0] source_next;
  logic [8:0] second_field_next;
  logic       from_start_next;
  logic       enable_next;
  logic [5:0] min_next;
  logic [5:0] max_next;

  // address decode
  assign small_window = request_address[15:3] == 13'd0;
  assign position_window = request_address[15:9] == REG_POSITION_BASE[15:9];
  assign link_window = request_address[15:8] == REG_LINK_BASE[15:8];
  assign count_window = request_address[15:3] == REG_COUNT_BASE[15:3];
  assign mask_window = request_address[15:12] == REG_MASK_BASE[15:12]
                       && 32'(request_address[11:9]) < MASK_MEMORIES;

  assign in_map = (small_window && request_address[2:0] <= REG_ERRORS[2:0])
                  || position_window || link_window || count_window || mask_window;
  assign read_only = small_window && request_address[2:0] != REG_CONTROL[2:0];
  assign protected_target = position_window || link_window || count_window || mask_window;
  assign may_change = stopped && !run;

  // Mask reads need the memories' port too, so they are refused like writes.
  always_comb begin
    if (!in_map || (request_write && read_only)) begin
      status_now = ACCESS_NO_REGISTER;
    end else if (protected_target && !may_change && (request_write || mask_window)) begin
      status_now = ACCESS_REFUSED;
    end else begin
      status_now = ACCESS_OK;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= request;
    end
  end

  always_ff @(posedge core_clk) begin
    if (request) begin
      decode_status <= status_now;
      target_small <= small_window;
      target_position <= position_window;
      target_link <= link_window;
      target_count <= count_window;
      target_mask <= mask_window;
      target_protected <= protected_target;
    end
  end

  // write, mask start and first read stage
  assign write_ok = decode_valid && decode_status == ACCESS_OK && request_write;
  assign mask_start = decode_valid && decode_status == ACCESS_OK && target_mask
                      && !(request_write && !request_address[0]);

  always_ff @(posedge core_clk) begin
    if (rst) begin
      run <= 1'b0;
      clear_valid <= 1'b0;
      mask_request <= 1'b0;
      mask_pending <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      if (write_ok && target_small) begin
        run <= request_write_data[0];
      end
      clear_valid <= write_ok && target_protected;
      mask_request <= mask_start;
      if (mask_start) begin
        mask_pending <= 1'b1;
      end else if (mask_done) begin
        mask_pending <= 1'b0;
      end
      read_valid <= decode_valid && !mask_start;
    end
  end

  assign mask_write = request_write;
  assign mask_memory = request_address[11:9];
  assign mask_address = request_address[8:1];
  assign mask_write_data = {request_write_data, mask_hold};

  // configuration values, zero while in reset
  assign position_next = rst ? 8'd0 : request_write_data[7:0];
  assign source_next = rst ? 9'd0 : request_write_data[8:0];
  assign from_start_next = rst ? 1'b0 : request_write_data[9];
  assign second_field_next = rst ? 9'd0 : request_write_data[24:16];
  assign enable_next = rst ? 1'b0 : request_write_data[31];
  assign min_next = rst ? 6'd0 : request_write_data[5:0];
  assign max_next = rst ? 6'd0 : request_write_data[13:8];

  // Four POSITION registers share a clock gate, so that each gated clock
  // drives 32 flops, and a write enable picks the register inside the group.
  // Every configuration gate also opens in reset, since these flops reset
  // synchronously.
  for (genvar group = 0; group < POSITION_GROUPS; group++) begin : g_position_group
    logic group_clk;

    rxe_clock_gate u_gate (
      .clk(core_clk),
      .enable(rst || (write_ok && target_position && 32'(request_address[8:2]) == group)),
      .test_enable(scan_en),
      .gated_clk(group_clk)
    );

    for (genvar lane = 0; lane < 4; lane++) begin : g_position
      if (4 * group + lane < POSITIONS) begin : g_register
        logic [7:0] value;

        always_ff @(posedge group_clk) begin
          if (rst || 32'(request_address[1:0]) == lane) begin
            value <= position_next;
          end
        end

        assign position_config[(4 * group + lane) * 8 +: 8] = value;
      end
    end
  end

  // one gate per link and count register
  for (genvar link = 0; link < LINKS; link++) begin : g_link
    logic link_clk;
    logic [8:0] source;
    logic [8:0] destination;
    logic       enable;

    rxe_clock_gate u_gate (
      .clk(core_clk),
      .enable(rst || (write_ok && target_link && 32'(request_address[7:0]) == link)),
      .test_enable(scan_en),
      .gated_clk(link_clk)
    );

    always_ff @(posedge link_clk) begin
      source <= source_next;
      destination <= second_field_next;
      enable <= enable_next;
    end

    assign link_source[link*9 +: 9] = source;
    assign link_destination[link*9 +: 9] = destination;
    assign link_enable[link] = enable;
  end

  for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_count
    logic count_a_clk;
    logic count_b_clk;
    logic [8:0] source;
    logic       from_start;
    logic [8:0] class_position;
    logic       enable;
    logic [5:0] min_index;
    logic [5:0] max_index;

    rxe_clock_gate u_gate_a (
      .clk(core_clk),
      .enable(rst || (write_ok && target_count && 32'(request_address[2:0]) == 2 * counter)),
      .test_enable(scan_en),
      .gated_clk(count_a_clk)
    );

    rxe_clock_gate u_gate_b (
      .clk(core_clk),
      .enable(rst || (write_ok && target_count && 32'(request_address[2:0]) == 2 * counter + 1)),
      .test_enable(scan_en),
      .gated_clk(count_b_clk)
    );

    always_ff @(posedge count_a_clk) begin
      source <= source_next;
      from_start <= from_start_next;
      class_position <= second_field_next;
      enable <= enable_next;
    end

    always_ff @(posedge count_b_clk) begin
      min_index <= min_next;
      max_index <= max_next;
    end

    assign count_source[counter*9 +: 9] = source;
    assign count_from_start[counter] = from_start;
    assign count_class[counter*9 +: 9] = class_position;
    assign count_enable[counter] = enable;
    assign count_min_index[counter*6 +: 6] = min_index;
    assign count_max_index[counter*6 +: 6] = max_index;
  end

  // low half of a mask word, held until the high half is written
  logic mask_hold_clk;

  rxe_clock_gate u_mask_hold_gate (
    .clk(core_clk),
    .enable(write_ok && target_mask && !request_address[0]),
    .test_enable(scan_en),
    .gated_clk(mask_hold_clk)
  );

  always_ff @(posedge mask_hold_clk) begin
    mask_hold <= request_write_data;
  end

  // register the scanner events
  always_ff @(posedge core_clk) begin
    if (rst) begin
      event_seen <= '0;
    end else begin
      event_seen <= {unit_error, match, unit_done};
    end
  end

  // event counters in two halves
  // low_full flags a low half of all ones one event ahead, so the high half
  // steps at the edge where the low half wraps and no 32-bit carry is needed.
  for (genvar index = 0; index < EVENTS; index++) begin : g_counter
    logic [15:0] low;
    logic [15:0] high;
    logic        low_full;

    always_ff @(posedge core_clk) begin
      if (rst) begin
        low <= 16'd0;
        high <= 16'd0;
        low_full <= 1'b0;
      end else if (event_seen[index]) begin
        low <= low + 16'd1;
        low_full <= low == 16'hfffe;
        if (low_full) begin
          high <= high + 16'd1;
        end
      end
    end

    assign event_count[index] = {high, low};
  end

  assign units_count = event_count[0];
  assign matches_count = event_count[1];
  assign errors_count = event_count[2];

  // first read stage, 32 positions a group
  for (genvar group = 0; group < READ_GROUPS; group++) begin : g_read_group
    always_ff @(posedge core_clk) begin
      if (decode_valid) begin
        if (32 * group + 32'(request_address[4:0]) < POSITIONS) begin
          group_value[group] <= position_config[(32 * group + 32'(request_address[4:0])) * 8 +: 8];
        end else begin
          group_value[group] <= 8'd0;
        end
      end
    end
  end

  // second read stage
  always_comb begin
    if (32'(request_address[8:5]) < READ_GROUPS) begin
      position_value = group_value[request_address[8:5]];
    end else begin
      position_value = 8'd0;
    end
  end

  always_comb begin
    case (request_address[2:0])
      REG_CONTROL[2:0]: small_value = {31'd0, run};
      REG_STATUS[2:0]:  small_value = {29'd0, idle, stopped, !stopped};
      REG_UNITS[2:0]:   small_value = units_count;
      REG_MATCHES[2:0]: small_value = matches_count;
      REG_ERRORS[2:0]:  small_value = errors_count;
      default:          small_value = 32'd0;
    endcase
  end

  always_comb begin
    if (request_address[7:4] == 4'd0) begin
      link_value = {link_enable[request_address[3:0]], 6'd0,
                    link_destination[request_address[3:0]*9 +: 9], 7'd0,
                    link_source[request_address[3:0]*9 +: 9]};
    end else begin
      link_value = 32'd0;
    end
  end

  always_comb begin
    if (request_address[0]) begin
      count_value = {18'd0, count_max_index[request_address[2:1]*6 +: 6], 2'd0,
                     count_min_index[request_address[2:1]*6 +: 6]};
    end else begin
      count_value = {count_enable[request_address[2:1]], 6'd0,
                     count_class[request_address[2:1]*9 +: 9], 6'd0,
                     count_from_start[request_address[2:1]],
                     count_source[request_address[2:1]*9 +: 9]};
    end
  end

  always_comb begin
    read_value = 32'd0;
    if (target_small) begin
      read_value = small_value;
    end
    if (target_position) begin
      read_value = {24'd0, position_value};
    end
    if (target_link) begin
      read_value = link_value;
    end
    if (target_count) begin
      read_value = count_value;
    end
  end

  // acknowledge
  always_ff @(posedge core_clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= read_valid || (mask_pending && mask_done);
    end
  end

  always_ff @(posedge core_clk) begin
    if (mask_pending && mask_done) begin
      acknowledge_status <= ACCESS_OK;
      if (request_write) begin
        acknowledge_read_data <= 32'd0;
      end else if (request_address[0]) begin
        acknowledge_read_data <= mask_read_data[63:32];
      end else begin
        acknowledge_read_data <= mask_read_data[31:0];
      end
    end else if (read_valid) begin
      acknowledge_status <= decode_status;
      if (decode_status == ACCESS_OK && !request_write) begin
        acknowledge_read_data <= read_value;
      end else begin
        acknowledge_read_data <= 32'd0;
      end
    end
  end

endmodule
