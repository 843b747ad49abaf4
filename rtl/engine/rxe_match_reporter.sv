// Match reporter

module rxe_match_reporter
  import rxe_pkg::*;
#(
  parameter int unsigned POSITIONS = 256
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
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

  localparam int unsigned GROUP_BITS = 16;
  localparam int unsigned GROUPS = (POSITIONS + GROUP_BITS - 1) / GROUP_BITS;
  localparam int unsigned GROUP_INDEX_BITS = $clog2(GROUPS);
  localparam int unsigned SMALL = 2 ** $clog2(GROUPS > GROUP_BITS ? GROUPS : GROUP_BITS);
  localparam int unsigned QUEUE_DEPTH = RECORD_QUEUE_ENTRIES;

  // Say whether one, two or three or more bits are set, as a balanced tree.
  function automatic logic [2:0] one_two_three(input logic [POSITIONS-1:0] bits);
    localparam int unsigned WIDTH = 2 ** $clog2(POSITIONS);
    logic [2:0] node [2*WIDTH];
    for (int i = 0; i < WIDTH; i++) begin
      node[WIDTH + i] = {2'b00, i < POSITIONS && bits[i]};
    end
    for (int i = WIDTH - 1; i >= 1; i--) begin
      node[i][0] = node[2*i][0] | node[2*i+1][0];
      node[i][1] = node[2*i][1] | node[2*i+1][1] | (node[2*i][0] & node[2*i+1][0]);
      node[i][2] = node[2*i][2] | node[2*i+1][2] | (node[2*i][1] & node[2*i+1][0])
                 | (node[2*i][0] & node[2*i+1][1]);
    end
    return node[1];
  endfunction

  // Keep the lowest set bit of a small vector, through a parallel prefix.
  function automatic logic [SMALL-1:0] lowest_one(input logic [SMALL-1:0] bits);
    logic [SMALL-1:0] below;
    below = bits << 1;
    for (int shift = 1; shift < SMALL; shift = 2 * shift) begin
      below = below | (below << shift);
    end
    return bits & ~below;
  endfunction

  // Encode a one-hot vector.
  function automatic logic [4:0] encode(input logic [SMALL-1:0] one_hot);
    logic [4:0] index;
    index = '0;
    for (int i = 0; i < SMALL; i++) begin
      if (one_hot[i]) begin
        index = index | 5'(i);
      end
    end
    return index;
  endfunction

  // event slot
  logic                 event_clk;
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
  logic [2:0]           event_count;

  // drain slot
  logic                 drain_clk;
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

  // lowest accepting position
  logic [GROUP_BITS*GROUPS-1:0] drain_padded;
  logic [GROUPS-1:0]            group_any;
  logic [GROUPS-1:0]            group_first;
  logic [GROUP_INDEX_BITS-1:0]  group_index;
  logic [GROUP_BITS-1:0]        group_hits;
  logic [GROUP_BITS-1:0]        bit_first;
  logic [3:0]                   bit_index;
  logic [8:0]                   lowest_index;
  logic [POSITIONS-1:0]         lowest_clear;
  logic [2:0]                   drain_count;

  // record queue
  logic [64:0]          queue [QUEUE_DEPTH];
  logic [2:0]           queue_write;
  logic [2:0]           queue_read;
  logic [3:0]           queue_free;
  logic [2:0]           credits;
  logic                 room;
  logic                 room_two;
  logic                 queue_any;
  logic                 send;

  logic                 drain_free;
  logic                 drain_load;
  logic                 emit_match;
  logic                 emit_status;
  logic                 emit_both;
  logic                 push;
  logic [1:0]           push_count;
  logic [2:0]           queue_second;
  logic [64:0]          match_record;
  logic [64:0]          status_record;

  // An event slot taken by a byte frees when the drain slot can take it,
  // which depends on registers only, so the automaton's stall does too. A
  // unit's last byte with one match writes its match and status records in
  // the same cycle, so the next unit starts without a lost cycle.
  assign room = queue_free != 4'd0;
  assign room_two = queue_free[3:1] != 3'd0;
  assign drain_free = !drain_multiple
                   && ((drain_any && drain_end) ? room_two : (room || (!drain_any && !drain_end)));
  assign drain_load = event_held && drain_free;
  assign event_ready = !event_held || drain_free;
  assign emit_match = drain_any && room;
  assign emit_status = drain_end && (drain_any ? (!drain_multiple && room_two) : room);
  assign emit_both = emit_match && emit_status;
  assign push = emit_match || emit_status;
  assign push_count = {1'b0, emit_match} + {1'b0, emit_status};

  // take one event
  rxe_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (event_valid),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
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

  always_ff @(posedge clk) begin
    if (rst) begin
      event_held <= 1'b0;
    end else begin
      event_held <= event_valid || (event_held && !drain_load);
    end
  end

  assign event_count = one_two_three(event_hits);

  // find the lowest accepting position, first its group of 16
  assign drain_padded = (GROUP_BITS*GROUPS)'(drain_hits);

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |drain_padded[GROUP_BITS*g +: GROUP_BITS];
    end
  end

  assign group_first = GROUPS'(lowest_one(SMALL'(group_any)));
  assign group_index = GROUP_INDEX_BITS'(encode(SMALL'(group_first)));

  always_comb begin
    group_hits = '0;
    for (int g = 0; g < GROUPS; g++) begin
      group_hits = group_hits | (drain_padded[GROUP_BITS*g +: GROUP_BITS] & {GROUP_BITS{group_first[g]}});
    end
  end

  assign bit_first = GROUP_BITS'(lowest_one(SMALL'(group_hits)));
  assign bit_index = 4'(encode(SMALL'(bit_first)));
  assign lowest_index = 9'({group_index, bit_index});

  always_comb begin
    for (int p = 0; p < POSITIONS; p++) begin
      lowest_clear[p] = drain_hits[p] && !(group_first[p / GROUP_BITS] && bit_first[p % GROUP_BITS]);
    end
  end

  // After each record of a byte with several, say whether one and whether
  // two or more are left, so the last record frees the slot.
  assign drain_count = one_two_three(drain_hits);

  // drain one record a cycle
  rxe_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (drain_load || emit_match),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    if (drain_load) begin
      drain_hits <= event_hits;
      drain_offset <= event_held_offset;
      drain_stream <= event_held_stream;
      drain_tag <= event_held_tag;
      drain_status <= event_held_status;
      drain_bytes <= event_held_bytes;
      drain_cycles <= event_held_cycles;
    end else begin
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
        drain_any <= drain_count[1];
        drain_multiple <= drain_count[2];
      end
      if (emit_status) begin
        drain_end <= 1'b0;
      end
    end
  end

  // form both records
  assign match_record = {1'b0, RECORD_MATCH, drain_stream, drain_tag, drain_offset, lowest_index, 18'd0};
  assign status_record = {1'b1, RECORD_STATUS, drain_stream, drain_tag, drain_bytes, drain_status, drain_cycles};

  // record queue
  // A match record takes the write entry, and a status record written in
  // the same cycle takes the entry after it.
  assign queue_second = queue_write + 3'd1;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic entry_match;
    logic [64:0] entry;

    assign entry_match = emit_match && queue_write == 3'(i);

    rxe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((push && queue_write == 3'(i)) || (emit_both && queue_second == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= entry_match ? match_record : status_record;
    end

    assign queue[i] = entry;
  end

  assign queue_any = queue_free != 4'(QUEUE_DEPTH);
  assign send = queue_any && credits != 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_free <= 4'(QUEUE_DEPTH);
      credits <= '0;
    end else begin
      queue_write <= queue_write + 3'(push_count);
      queue_read <= queue_read + 3'(send);
      queue_free <= queue_free - 4'(push_count) + 4'(send);
      credits <= credits + 3'(record_credit) - 3'(send);
    end
  end

  assign record_valid = send;
  assign record_data = queue[queue_read][63:0];
  // Entries hold no reset, so the last flag reads 0 while the queue is empty.
  assign record_last = queue[queue_read][64] && queue_any;

  assign match_pulse = emit_match;
  assign status_pulse = emit_status;
  assign error_pulse = emit_status && drain_status != STATUS_OK;
  assign idle = !event_held && !drain_any && !drain_end && queue_free == 4'(QUEUE_DEPTH);

`ifndef SYNTHESIS
  // A random power-up state can hold rst low for the first edges, before the
  // synchronized reset acts, so the checks start at the first reset seen.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // credit, event and room bounds
  always_ff @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert (credits <= 3'(STATION_RECORDS));
      assert (!event_valid || event_ready);
      assert (4'(push_count) <= queue_free);
    end
  end
`endif

endmodule
