// Decoder output and copy engine

module rxe_copy_engine
  import rxe_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // checked operations
  input  logic        operation_push,
  output logic        operation_room,
  input  logic        operation_copy,
  input  logic        operation_end,
  input  logic        operation_unit_start,
  input  logic        operation_last,
  input  logic [63:0] operation_data,
  input  logic [3:0]  operation_count,
  input  logic [12:0] operation_offset,
  input  logic [13:0] operation_length,
  input  logic [13:0] operation_source,
  input  logic [3:0]  operation_status,

  // byte queue, lane 0 first
  input  logic [5:0]  byte_free,
  output logic [1:0]  byte_push_valid,
  output logic [1:0]  byte_push_end,
  output logic [15:0] byte_push_data,
  output logic [1:0]  byte_push_last,

  // history
  output logic        history_write,
  output logic [9:0]  history_write_address,
  output logic [63:0] history_write_data,
  output logic        history_read,
  output logic [9:0]  history_read_address,
  input  logic        history_read_granted,
  input  logic [63:0] history_read_data,

  output logic        idle
);

  // A copy whose offset is at most NEAR_BYTES takes its source from the
  // recent output bytes, every other copy from the history memories.
  localparam int unsigned NEAR_BYTES = 16;
  localparam int unsigned OPERATION_DEPTH = 4;
  localparam int unsigned FETCH_DEPTH = 2;
  localparam int unsigned SOURCE_WORDS = 4;
  localparam int unsigned QUEUE_BITS = $clog2(OPERATION_DEPTH);
  localparam int unsigned FETCH_BITS = $clog2(FETCH_DEPTH);

  localparam logic [1:0] KIND_LITERAL = 2'd0;
  localparam logic [1:0] KIND_NEAR = 2'd1;
  localparam logic [1:0] KIND_FAR = 2'd2;
  localparam logic [1:0] KIND_END = 2'd3;

  // operation queue
  logic [1:0] queue_kind [OPERATION_DEPTH];
  logic queue_unit_start [OPERATION_DEPTH];
  logic queue_last [OPERATION_DEPTH];
  logic [63:0] queue_data [OPERATION_DEPTH];
  logic [3:0] queue_count [OPERATION_DEPTH];
  logic [QUEUE_BITS-1:0] queue_write;
  logic [QUEUE_BITS-1:0] queue_read;
  logic [QUEUE_BITS:0] queue_fill;
  logic push_far;
  logic [1:0] push_kind;
  logic [63:0] push_data;
  logic [3:0] push_count;

  // fetch queue
  logic [13:0] fetch_source [FETCH_DEPTH];
  logic [9:0] fetch_end_queue [FETCH_DEPTH];
  logic [12:0] push_end;
  logic [3:0] fetch_epoch_queue [FETCH_DEPTH];
  logic [FETCH_BITS-1:0] fetch_write;
  logic [FETCH_BITS-1:0] fetch_read;
  logic [FETCH_BITS:0] fetch_fill;
  logic [3:0] input_epoch;

  // operation in hand
  logic current_valid;
  logic current_literal;
  logic current_near;
  logic current_far;
  logic current_end;
  logic current_last;
  logic [63:0] current_data;
  logic [3:0] current_status;
  logic [7:0] literal_index;
  logic [3:0] literal_left;
  logic [NEAR_BYTES-1:0] near_first;
  logic [NEAR_BYTES-1:0] near_second;
  logic near_repeat;
  logic [13:0] copy_left;
  logic copy_left_one;
  logic copy_left_two;
  logic [2:0] far_lane;
  logic [7:0] far_lane_select;
  logic [3:0] output_epoch;

  // output bytes
  logic [7:0] recent [NEAR_BYTES];
  logic [13:0] position;
  logic write_pending;
  logic write_slice;
  logic write_counts;
  logic [10:0] written_words;

  // fetch and source words
  logic fetch_active;
  logic [9:0] fetch_word;
  logic [9:0] fetch_end_word;
  logic [3:0] fetch_epoch;
  logic read_returning;
  logic [63:0] source_word [SOURCE_WORDS];
  logic [63:0] source_shifted [SOURCE_WORDS + 2];
  logic [2:0] source_fill;

  logic [1:0] head_kind;
  logic head_unit_start;
  logic [63:0] head_data;
  logic [3:0] head_count;
  logic [12:0] head_offset;
  logic [13:0] head_length;
  logic [2:0] head_lane;
  logic [13:0] fetch_head_source;
  logic [9:0] fetch_head_word;
  logic [10:0] fetch_next_word;
  logic written_step;
  logic fetch_written;
  logic fetch_last;

  logic [5:0] free_after;
  logic credit_two;
  logic credit_one;
  logic source_one;
  logic source_two;
  logic produce_two;
  logic produce_one;
  logic [1:0] bytes_out;
  logic ending;
  logic load;
  logic load_unit_start;
  logic [7:0] literal_first_byte;
  logic [7:0] literal_second_byte;
  logic [7:0] near_first_byte;
  logic [7:0] near_second_byte;
  logic [7:0] far_first_byte;
  logic [7:0] far_second_byte;
  logic [7:0] first_byte;
  logic [7:0] second_byte;
  logic [3:0] lane_sum;
  logic [1:0] source_pops;
  logic copy_left_three;
  logic copy_left_four;
  logic fetch_allowed;
  logic fetch_done;
  logic fetch_load;

  // queue an operation
  assign push_far = operation_copy && operation_offset > 13'(NEAR_BYTES);
  assign push_end = 13'(operation_source + operation_length - 14'd1);
  always_comb begin
    push_kind = KIND_LITERAL;
    push_data = operation_data;
    push_count = operation_count;
    if (operation_copy) begin
      push_kind = push_far ? KIND_FAR : KIND_NEAR;
      push_data = {34'd0, operation_source[2:0], operation_length, operation_offset};
    end else if (operation_end) begin
      push_kind = KIND_END;
      push_count = operation_status;
    end
  end

  // The free entry at each write pointer takes the offered operation in
  // every cycle, and only a push moves the pointer. This keeps the element
  // checks off the enables of these wide registers.
  always_ff @(posedge clk) begin
    if (queue_fill != (QUEUE_BITS+1)'(OPERATION_DEPTH)) begin
      queue_kind[queue_write] <= push_kind;
      queue_unit_start[queue_write] <= operation_unit_start;
      queue_last[queue_write] <= operation_last;
      queue_data[queue_write] <= push_data;
      queue_count[queue_write] <= push_count;
    end
    if (fetch_fill != (FETCH_BITS+1)'(FETCH_DEPTH)) begin
      fetch_source[fetch_write] <= operation_source;
      fetch_end_queue[fetch_write] <= push_end[12:3];
      fetch_epoch_queue[fetch_write] <= input_epoch;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_fill <= '0;
      fetch_write <= '0;
      fetch_read <= '0;
      fetch_fill <= '0;
      input_epoch <= '0;
    end else begin
      queue_write <= queue_write + QUEUE_BITS'(operation_push);
      queue_read <= queue_read + QUEUE_BITS'(load);
      queue_fill <= queue_fill + (QUEUE_BITS+1)'(operation_push) - (QUEUE_BITS+1)'(load);
      fetch_write <= fetch_write + FETCH_BITS'(operation_push && push_far);
      fetch_read <= fetch_read + FETCH_BITS'(fetch_load);
      fetch_fill <= fetch_fill + (FETCH_BITS+1)'(operation_push && push_far) - (FETCH_BITS+1)'(fetch_load);
      input_epoch <= input_epoch + 4'(operation_push && operation_unit_start);
    end
  end

  assign operation_room = queue_fill != (QUEUE_BITS+1)'(OPERATION_DEPTH)
                          && fetch_fill != (FETCH_BITS+1)'(FETCH_DEPTH);

  assign head_kind = queue_kind[queue_read];
  assign head_unit_start = queue_unit_start[queue_read];
  assign head_data = queue_data[queue_read];
  assign head_count = queue_count[queue_read];
  assign head_offset = head_data[12:0];
  assign head_length = head_data[26:13];
  assign head_lane = head_data[29:27];

  // limit the bytes to the free count less the push in flight
  assign free_after = byte_free - 6'(byte_push_valid[0]) - 6'(byte_push_valid[1]);
  assign credit_two = free_after >= 6'd2;
  assign credit_one = free_after != 6'd0;
  assign source_one = source_fill != 3'd0;
  assign source_two = source_fill >= 3'd2 || (source_one && far_lane != 3'd7);

  always_comb begin
    produce_two = 1'b0;
    if (current_valid && credit_two) begin
      if (current_literal) begin
        produce_two = literal_left >= 4'd2;
      end else if (current_near) begin
        produce_two = !copy_left_one;
      end else if (current_far) begin
        produce_two = !copy_left_one && source_two;
      end
    end
    produce_one = !produce_two && current_valid && credit_one
                  && (!current_far || source_one);
  end

  assign bytes_out = current_end ? 2'd0 : {produce_two, produce_one};

  always_comb begin
    if (current_literal) begin
      ending = produce_two ? literal_left == 4'd2 : produce_one && literal_left == 4'd1;
    end else if (current_end) begin
      ending = produce_one;
    end else begin
      ending = produce_two ? copy_left_two : produce_one && copy_left_one;
    end
  end

  assign load = (!current_valid || ending) && queue_fill != '0;
  assign load_unit_start = load && head_unit_start;

  // byte sources
  always_comb begin
    literal_first_byte = '0;
    literal_second_byte = '0;
    far_first_byte = '0;
    far_second_byte = '0;
    for (int index = 0; index < 8; index++) begin
      if (literal_index[index]) begin
        literal_first_byte = literal_first_byte | current_data[8*index +: 8];
      end
      if (far_lane_select[index]) begin
        far_first_byte = far_first_byte | source_word[0][8*index +: 8];
      end
    end
    for (int index = 0; index < 7; index++) begin
      if (literal_index[index]) begin
        literal_second_byte = literal_second_byte | current_data[8*index + 8 +: 8];
      end
      if (far_lane_select[index]) begin
        far_second_byte = far_second_byte | source_word[0][8*index + 8 +: 8];
      end
    end
    if (far_lane_select[7]) begin
      far_second_byte = source_word[1][7:0];
    end
    near_first_byte = '0;
    near_second_byte = '0;
    for (int index = 0; index < NEAR_BYTES; index++) begin
      if (near_first[index]) begin
        near_first_byte = near_first_byte | recent[index];
      end
      if (near_second[index]) begin
        near_second_byte = near_second_byte | recent[index];
      end
    end
    if (near_repeat) begin
      near_second_byte = near_first_byte;
    end
    if (current_literal) begin
      first_byte = literal_first_byte;
      second_byte = literal_second_byte;
    end else if (current_near) begin
      first_byte = near_first_byte;
      second_byte = near_second_byte;
    end else if (current_far) begin
      first_byte = far_first_byte;
      second_byte = far_second_byte;
    end else begin
      first_byte = {4'd0, current_status};
      second_byte = '0;
    end
  end

  // push up to two entries
  always_ff @(posedge clk) begin
    if (rst) begin
      byte_push_valid <= 2'b00;
    end else begin
      byte_push_valid <= {produce_two, produce_two || produce_one};
    end
  end

  always_ff @(posedge clk) begin
    byte_push_end <= {1'b0, current_end};
    byte_push_data <= {second_byte, first_byte};
    byte_push_last <= {produce_two && ending && current_last, produce_one && ending && current_last};
  end

  // keep the recent output bytes, newest first
  always_ff @(posedge clk) begin
    if (bytes_out == 2'd2) begin
      recent[0] <= second_byte;
      recent[1] <= first_byte;
      for (int index = 2; index < NEAR_BYTES; index++) begin
        recent[index] <= recent[index - 2];
      end
    end else if (bytes_out == 2'd1) begin
      recent[0] <= first_byte;
      for (int index = 1; index < NEAR_BYTES; index++) begin
        recent[index] <= recent[index - 1];
      end
    end
  end

  // A word is written in the cycle after its last byte is produced, from
  // the recent bytes. The last word of a unit that ends inside a word is
  // never written, because nothing reads it.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
      written_words <= '0;
    end else begin
      write_pending <= {1'b0, position[2:0]} + {2'b00, bytes_out} >= 4'd8;
      if (load_unit_start) begin
        written_words <= '0;
      end else if (write_pending && write_counts) begin
        written_words <= written_words + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    history_write_address <= position[12:3];
    write_slice <= position[2:0] == 3'd7 && bytes_out == 2'd2;
    write_counts <= !load_unit_start;
  end

  always_ff @(posedge clk) begin
    if (rst || load_unit_start) begin
      position <= '0;
    end else begin
      position <= position + {12'd0, bytes_out};
    end
  end

  assign history_write = write_pending;
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      history_write_data[8*index +: 8] = write_slice ? recent[8 - index] : recent[7 - index];
    end
  end

  // operation in hand
  assign copy_left_three = copy_left == 14'd3;
  assign copy_left_four = copy_left == 14'd4;
  assign lane_sum = {1'b0, far_lane} + {2'b00, bytes_out};
  always_comb begin
    if (!current_far) begin
      source_pops = 2'd0;
    end else if (ending) begin
      source_pops = lane_sum == 4'd9 ? 2'd2 : 2'd1;
    end else begin
      source_pops = {1'b0, lane_sum[3]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
      current_literal <= 1'b0;
      current_near <= 1'b0;
      current_far <= 1'b0;
      current_end <= 1'b0;
      output_epoch <= '0;
    end else begin
      if (load) begin
        current_valid <= 1'b1;
        current_literal <= head_kind == KIND_LITERAL;
        current_near <= head_kind == KIND_NEAR;
        current_far <= head_kind == KIND_FAR;
        current_end <= head_kind == KIND_END;
      end else if (ending) begin
        current_valid <= 1'b0;
      end
      if (load_unit_start) begin
        output_epoch <= output_epoch + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      current_last <= queue_last[queue_read];
      current_data <= head_data;
      current_status <= head_count;
      literal_index <= 8'd1;
      literal_left <= head_count;
      for (int index = 0; index < NEAR_BYTES; index++) begin
        near_first[index] <= head_offset == 13'(index + 1);
        near_second[index] <= head_offset == 13'(index + 2);
      end
      near_repeat <= head_offset == 13'd1;
      copy_left <= head_length;
      copy_left_one <= head_length == 14'd1;
      copy_left_two <= head_length == 14'd2;
      far_lane <= head_lane;
      far_lane_select <= 8'd1 << head_lane;
    end else begin
      literal_index <= literal_index << bytes_out;
      literal_left <= literal_left - {2'b00, bytes_out};
      copy_left <= copy_left - {12'd0, bytes_out};
      case (bytes_out)
        2'd1: begin
          copy_left_one <= copy_left_two;
          copy_left_two <= copy_left_three;
        end
        2'd2: begin
          copy_left_one <= copy_left_three;
          copy_left_two <= copy_left_four;
        end
        default: begin
        end
      endcase
      if (current_far) begin
        far_lane <= lane_sum[2:0];
        far_lane_select <= (far_lane_select << bytes_out) | (far_lane_select >> (4'd8 - {2'b00, bytes_out}));
      end
    end
  end

  // source words, oldest first
  always_comb begin
    for (int index = 0; index < SOURCE_WORDS; index++) begin
      source_shifted[index] = source_word[index];
    end
    source_shifted[SOURCE_WORDS] = history_read_data;
    source_shifted[SOURCE_WORDS + 1] = history_read_data;
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < SOURCE_WORDS; index++) begin
      if (3'(index) + {1'b0, source_pops} < source_fill) begin
        source_word[index] <= source_shifted[index + 32'(source_pops)];
      end else if (3'(index) + {1'b0, source_pops} == source_fill && read_returning) begin
        source_word[index] <= history_read_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      source_fill <= '0;
      read_returning <= 1'b0;
    end else begin
      source_fill <= source_fill - {1'b0, source_pops} + 3'(read_returning);
      read_returning <= history_read_granted;
    end
  end

  // A far copy's source word is read only once it has been written, and
  // only while the output is in the copy's own unit, because every unit
  // starts the history again at word 0. The epochs count unit starts where
  // operations enter the queue and where they leave it.
  assign fetch_head_source = fetch_source[fetch_read];
  assign fetch_head_word = fetch_head_source[12:3];

  assign fetch_allowed = fetch_active && fetch_epoch == output_epoch && fetch_written
                         && source_fill + 3'(read_returning) < 3'(SOURCE_WORDS);
  assign history_read = fetch_allowed;
  assign history_read_address = fetch_word;
  assign fetch_done = history_read_granted && fetch_last;
  assign fetch_load = (!fetch_active || fetch_done) && fetch_fill != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_active <= 1'b0;
    end else if (fetch_load) begin
      fetch_active <= 1'b1;
    end else if (fetch_done) begin
      fetch_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_load) begin
      fetch_word <= fetch_head_word;
      fetch_end_word <= fetch_end_queue[fetch_read];
      fetch_epoch <= fetch_epoch_queue[fetch_read];
    end else if (history_read_granted) begin
      fetch_word <= fetch_word + 10'd1;
    end
  end

  // compare the next fetch word ahead
  // fetch_written is {1'b0, fetch_word} < written_words and fetch_last is
  // fetch_word == fetch_end_word, both registered from the candidates of the
  // next cycle, so that neither comparison sits in the loop through the
  // history's grant.
  assign written_step = write_pending && write_counts;
  assign fetch_next_word = {1'b0, fetch_word} + 11'd1;

  always_ff @(posedge clk) begin
    if (rst || load_unit_start) begin
      fetch_written <= 1'b0;
    end else if (fetch_load) begin
      fetch_written <= written_step ? {1'b0, fetch_head_word} <= written_words
                                    : {1'b0, fetch_head_word} < written_words;
    end else if (history_read_granted) begin
      fetch_written <= written_step ? fetch_written : fetch_next_word < written_words;
    end else if (written_step) begin
      fetch_written <= {1'b0, fetch_word} <= written_words;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_load) begin
      fetch_last <= fetch_head_word == fetch_end_queue[fetch_read];
    end else if (history_read_granted) begin
      fetch_last <= fetch_next_word[9:0] == fetch_end_word;
    end
  end

  assign idle = !current_valid && queue_fill == '0 && byte_push_valid == 2'b00;

endmodule
