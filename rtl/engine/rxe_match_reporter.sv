// Match reporter

module rxe_match_reporter
  import rxe_pkg::*;
#(
  parameter int unsigned POSITIONS = 256
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [POSITIONS-1:0] position_accept,

  // one event per scanned byte or unit end
  output logic                 event_ready,
  input  logic                 event_valid,
  input  logic                 event_scan,
  input  logic [POSITIONS-1:0] event_state,
  input  logic [12:0]          event_offset,
  input  logic [5:0]           event_stream,
  input  logic [15:0]          event_tag,
  input  logic                 event_end,
  input  logic [3:0]           event_status,
  input  logic [13:0]          event_bytes,
  input  logic [21:0]          event_cycles,

  // records towards the station
  output logic                 record_valid,
  output logic [63:0]          record_data,
  output logic                 record_last,
  input  logic                 record_credit,

  // counter pulses
  output logic                 match_pulse,
  output logic                 status_pulse,
  output logic                 error_pulse,
  output logic                 idle
);

  localparam int unsigned TREE_BITS = $clog2(POSITIONS);
  localparam int unsigned TREE_WIDTH = 2 ** TREE_BITS;
  localparam int unsigned QUEUE_DEPTH = RECORD_QUEUE_ENTRIES;

  // Count set bits, saturating at 3, as a balanced tree.
  function automatic logic [1:0] count_to_three(input logic [TREE_WIDTH-1:0] bits);
    logic [1:0] node [2*TREE_WIDTH];
    logic [2:0] sum;
    for (int i = 0; i < TREE_WIDTH; i++) begin
      node[TREE_WIDTH + i] = {1'b0, bits[i]};
    end
    for (int i = TREE_WIDTH - 1; i >= 1; i--) begin
      sum = {1'b0, node[2*i]} + {1'b0, node[2*i+1]};
      node[i] = sum[2] ? 2'd3 : sum[1:0];
    end
    return node[1];
  endfunction

  // Say whether at least two bits are set, as a balanced tree.
  function automatic logic [1:0] any_and_more(input logic [TREE_WIDTH-1:0] bits);
    logic [1:0] node [2*TREE_WIDTH];
    for (int i = 0; i < TREE_WIDTH; i++) begin
      node[TREE_WIDTH + i] = {1'b0, bits[i]};
    end
    for (int i = TREE_WIDTH - 1; i >= 1; i--) begin
      node[i][0] = node[2*i][0] | node[2*i+1][0];
      node[i][1] = node[2*i][1] | node[2*i+1][1] | (node[2*i][0] & node[2*i+1][0]);
    end
    return node[1];
  endfunction

  // event slot
  logic                 event_held;
  logic                 event_held_scan;
  logic [POSITIONS-1:0] event_hits;
  logic [12:0]          event_held_offset;
  logic [5:0]           event_held_stream;
  logic [15:0]          event_held_tag;
  logic                 event_held_end;
  logic [3:0]           event_held_status;
  logic [13:0]          event_held_bytes;
  logic [21:0]          event_held_cycles;

  // drain slot
  logic                 drain_any;
  logic                 drain_multiple;
  logic                 drain_end;
  logic [POSITIONS-1:0] drain_hits;
  logic [12:0]          drain_offset;
  logic [5:0]           drain_stream;
  logic [15:0]          drain_tag;
  logic [3:0]           drain_status;
  logic [13:0]          drain_bytes;
  logic [21:0]          drain_cycles;

  // record queue
  logic [64:0]          queue [QUEUE_DEPTH];
  logic [2:0]           queue_write;
  logic [2:0]           queue_read;
  logic [3:0]           queue_free;
  logic [2:0]           credits;
  logic                 room;
  logic                 send;

  logic                 drain_free;
  logic                 drain_load;
  logic                 emit_match;
  logic                 emit_status;
  logic                 push;
  logic [64:0]          record;
  logic [TREE_BITS-1:0] lowest_index;
  logic [POSITIONS-1:0] lowest_clear;
  logic [TREE_WIDTH-1:0] prefix [TREE_BITS+1];
  logic [TREE_WIDTH-1:0] below_any;
  logic [1:0]           event_count;
  logic [1:0]           drain_count;

  // An event slot taken by a byte frees when the drain slot can take it,
  // which depends on registers only, so the automaton's stall does too.
  assign room = queue_free != 4'd0;
  assign drain_free = !drain_multiple && !(drain_any && drain_end)
                   && (room || (!drain_any && !drain_end));
  assign drain_load = event_held && drain_free;
  assign event_ready = !event_held || drain_free;
  assign emit_match = drain_any && room;
  assign emit_status = !drain_any && drain_end && room;
  assign push = emit_match || emit_status;

  // take one event
  always_ff @(posedge clk) begin
    if (event_valid) begin
      event_hits <= event_state & position_accept;
      event_held_scan <= event_scan;
      event_held_offset <= event_offset;
      event_held_stream <= event_stream;
      event_held_tag <= event_tag;
      event_held_end <= event_end;
      event_held_status <= event_status;
      event_held_bytes <= event_bytes;
      event_held_cycles <= event_cycles;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_held <= 1'b0;
    end else begin
      event_held <= event_valid || (event_held && !drain_load);
    end
  end

  // find the lowest accepting position with a parallel prefix
  always_comb begin
    prefix[0] = TREE_WIDTH'(drain_hits);
    for (int level = 0; level < TREE_BITS; level++) begin
      prefix[level+1] = prefix[level] | (prefix[level] << (2 ** level));
    end
    below_any = {prefix[TREE_BITS][TREE_WIDTH-2:0], 1'b0};
  end

  always_comb begin
    lowest_index = '0;
    for (int i = 0; i < POSITIONS; i++) begin
      if (drain_hits[i] && !below_any[i]) begin
        lowest_index = lowest_index | TREE_BITS'(i);
      end
    end
  end

  assign lowest_clear = drain_hits & below_any[POSITIONS-1:0];

  assign event_count = any_and_more(TREE_WIDTH'(event_hits));
  assign drain_count = count_to_three(TREE_WIDTH'(drain_hits));

  // drain one record a cycle
  always_ff @(posedge clk) begin
    if (drain_load) begin
      drain_hits <= event_hits;
      drain_offset <= event_held_offset;
      drain_stream <= event_held_stream;
      drain_tag <= event_held_tag;
      drain_status <= event_held_status;
      drain_bytes <= event_held_bytes;
      drain_cycles <= event_held_cycles;
    end else if (emit_match) begin
      drain_hits <= lowest_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_any <= 1'b0;
      drain_multiple <= 1'b0;
      drain_end <= 1'b0;
    end else if (drain_load) begin
      drain_any <= event_held_scan && event_count[0];
      drain_multiple <= event_held_scan && event_count[1];
      drain_end <= event_held_end;
    end else begin
      if (emit_match) begin
        drain_any <= drain_multiple;
        drain_multiple <= drain_count == 2'd3;
      end
      if (emit_status) begin
        drain_end <= 1'b0;
      end
    end
  end

  // form the record
  always_comb begin
    if (drain_any) begin
      record = {1'b0, RECORD_MATCH, drain_stream, drain_tag, drain_offset, 9'(lowest_index), 18'd0};
    end else begin
      record = {1'b1, RECORD_STATUS, drain_stream, drain_tag, drain_bytes, drain_status, drain_cycles};
    end
  end

  // record queue
  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_write] <= record;
    end
  end

  assign send = queue_free != 4'(QUEUE_DEPTH) && credits != 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_free <= 4'(QUEUE_DEPTH);
      credits <= '0;
    end else begin
      queue_write <= queue_write + 3'(push);
      queue_read <= queue_read + 3'(send);
      queue_free <= queue_free - 4'(push) + 4'(send);
      credits <= credits + 3'(record_credit) - 3'(send);
    end
  end

  assign record_valid = send;
  assign record_data = queue[queue_read][63:0];
  assign record_last = queue[queue_read][64];

  assign match_pulse = emit_match;
  assign status_pulse = emit_status;
  assign error_pulse = emit_status && drain_status != STATUS_OK;
  assign idle = !event_held && !drain_any && !drain_end && queue_free == 4'(QUEUE_DEPTH);

  // the station never returns more than its four entries
  assert property (@(posedge clk) disable iff (rst) credits <= 3'(STATION_RECORDS));
  assert property (@(posedge clk) disable iff (rst) event_valid |-> event_ready);

endmodule
