// Snappy and LZ4 element parser

module rxe_element_parser
  import rxe_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // unit hand-over
  input  logic        header_ready,
  input  logic        header_format,
  input  logic        header_error,
  input  logic [13:0] header_length,
  input  logic [13:0] header_compressed_length,
  output logic        unit_take,
  output logic        unit_finish,
  input  logic        framing_error,
  input  logic        complete_from_last,

  // byte window
  input  logic [63:0] window_data,
  input  logic [7:0]  window_from_last,
  input  logic [9:1]  window_at_least,
  input  logic        window_complete,
  output logic [8:0]  consume,

  // element commands
  output logic        command_valid,
  input  logic        command_ready,
  output logic        command_start,
  output logic        command_literal,
  output logic        command_copy,
  output logic        command_end,
  output logic [63:0] command_data,
  output logic [3:0]  command_count,
  output logic        command_first,
  output logic [14:0] command_length,
  output logic [16:0] command_offset,
  output logic [13:0] command_available,
  output logic        command_stream_end,
  output logic        command_header_in_last,
  output logic        command_end_in_last,
  output logic        command_framing_error,
  output logic [3:0]  command_status,

  output logic        idle
);

  typedef enum logic [3:0] {
    PARSE_IDLE,
    PARSE_VARINT,
    PARSE_VARINT_CHECK,
    PARSE_TAG,
    PARSE_LITERAL,
    PARSE_TOKEN,
    PARSE_LITERAL_EXTEND,
    PARSE_OFFSET,
    PARSE_MATCH_EXTEND,
    PARSE_FINISH
  } parse_state_t;

  localparam logic [14:0] LENGTH_SATURATED = 15'h7fff;

  parse_state_t state;
  parse_state_t next_state;

  logic lz4;
  logic [13:0] length;
  logic [3:0] end_status;
  logic [14:0] literal_left;
  logic [8:1] literal_chunk;
  logic [3:0] literal_chunk_count;
  logic literal_first;
  logic literal_header_in_last;
  logic [3:0] match_nibble;
  logic [14:0] match_length;
  logic [15:0] copy_offset;
  logic [20:0] varint_value;
  logic varint_in_last;
  logic [13:0] remaining;
  logic [3:0] consumed_last;

  logic [7:0] window_byte [8];
  logic [8:1] count_is;
  logic can_emit;

  logic [8:1] need;
  logic satisfied;
  logic need_from_last;
  logic need_ends_stream;

  logic [1:0] varint_bytes;
  logic varint_too_long;
  logic [20:0] varint_decoded;

  logic [5:0] tag_field;
  logic tag_literal;
  logic [31:0] tag_extra;
  logic [14:0] tag_literal_length;
  logic [14:0] tag_copy_length;
  logic [16:0] tag_copy_offset;

  logic [14:0] literal_after;
  logic [14:0] literal_extended;
  logic [14:0] match_extended;
  logic [14:0] match_final;
  logic [13:0] remaining_now;
  logic literal_last_chunk;

  logic take_literal;
  logic take_token;
  logic take_literal_extend;
  logic take_offset;
  logic take_match_extend;
  logic take_varint;
  logic trailing;

  logic emit;
  logic emit_start;
  logic emit_literal;
  logic emit_copy;
  logic emit_end;
  logic [14:0] emit_length;
  logic [16:0] emit_offset;
  logic emit_stream_end;
  logic emit_header_in_last;
  logic emit_end_in_last;
  logic fail;
  logic fail_in_last;
  logic finish_clean;

  for (genvar index = 0; index < 8; index++) begin : g_window_byte
    assign window_byte[index] = window_data[8*index +: 8];
  end

  assign count_is = window_at_least[8:1] & ~window_at_least[9:2];
  assign can_emit = !command_valid || command_ready;

  // varint of the uncompressed length
  assign varint_too_long = window_byte[0][7] && window_byte[1][7] && window_byte[2][7];
  assign varint_bytes = !window_byte[0][7] ? 2'd1 : !window_byte[1][7] ? 2'd2 : 2'd3;
  always_comb begin
    varint_decoded = {14'd0, window_byte[0][6:0]};
    if (varint_bytes >= 2'd2) begin
      varint_decoded[13:7] = window_byte[1][6:0];
    end
    if (varint_bytes == 2'd3) begin
      varint_decoded[20:14] = window_byte[2][6:0];
    end
  end

  // Snappy tag fields
  assign tag_field = window_byte[0][7:2];
  assign tag_literal = window_byte[0][1:0] == 2'b00;
  always_comb begin
    case (tag_field[1:0])
      2'd0: tag_extra = {24'd0, window_byte[1]};
      2'd1: tag_extra = {16'd0, window_byte[2], window_byte[1]};
      2'd2: tag_extra = {8'd0, window_byte[3], window_byte[2], window_byte[1]};
      default: tag_extra = {window_byte[4], window_byte[3], window_byte[2], window_byte[1]};
    endcase
    if (tag_field < 6'd60) begin
      tag_literal_length = {9'd0, tag_field} + 15'd1;
    end else if (tag_extra > 32'h7ffe) begin
      tag_literal_length = LENGTH_SATURATED;
    end else begin
      tag_literal_length = tag_extra[14:0] + 15'd1;
    end
    if (window_byte[0][1:0] == 2'b01) begin
      tag_copy_length = {12'd0, window_byte[0][4:2]} + 15'd4;
      tag_copy_offset = {6'd0, window_byte[0][7:5], window_byte[1]};
    end else begin
      tag_copy_length = {9'd0, tag_field} + 15'd1;
      tag_copy_offset = {1'b0, window_byte[2], window_byte[1]};
      if (window_byte[0][1:0] == 2'b11 && (window_byte[4] != 8'd0 || window_byte[3] != 8'd0)) begin
        tag_copy_offset[16] = 1'b1;
      end
    end
  end

  // length sums, saturating
  always_comb begin
    literal_after = literal_left - {11'd0, literal_chunk_count};
    literal_extended = literal_left + {7'd0, window_byte[0]};
    if (literal_extended < literal_left) begin
      literal_extended = LENGTH_SATURATED;
    end
    match_extended = match_length + 15'd255;
    if (match_extended < match_length) begin
      match_extended = LENGTH_SATURATED;
    end
    match_final = match_length + {7'd0, window_byte[0]};
    if (match_final < match_length) begin
      match_final = LENGTH_SATURATED;
    end
  end

  assign literal_last_chunk = literal_left <= 15'd8;
  assign remaining_now = remaining - {10'd0, consumed_last};

  // bytes needed by the element in hand
  always_comb begin
    need = 8'b0000_0001;
    case (state)
      PARSE_VARINT: begin
        need = 8'(1) << (varint_bytes - 2'd1);
      end
      PARSE_TAG: begin
        case (window_byte[0][1:0])
          2'b00: begin
            if (tag_field < 6'd60) begin
              need = 8'b0000_0001;
            end else begin
              need = 8'b0000_0010 << tag_field[1:0];
            end
          end
          2'b01: need = 8'b0000_0010;
          2'b10: need = 8'b0000_0100;
          default: need = 8'b0001_0000;
        endcase
      end
      PARSE_LITERAL: begin
        need = literal_chunk;
      end
      PARSE_OFFSET: begin
        need = 8'b0000_0010;
      end
      default: begin
        need = 8'b0000_0001;
      end
    endcase
  end

  assign satisfied = |(need & window_at_least[8:1]);
  assign need_from_last = |(need & window_from_last);
  assign need_ends_stream = window_complete && |(need & count_is[8:1]);

  // state actions
  always_comb begin
    next_state = state;
    consume = 9'b0_0000_0001;
    unit_take = 1'b0;
    emit_start = 1'b0;
    emit_literal = 1'b0;
    emit_copy = 1'b0;
    emit_end = 1'b0;
    emit_length = '0;
    emit_offset = '0;
    emit_stream_end = 1'b0;
    emit_header_in_last = 1'b0;
    emit_end_in_last = 1'b0;
    fail = 1'b0;
    fail_in_last = complete_from_last;
    finish_clean = 1'b0;
    take_varint = 1'b0;
    take_literal = 1'b0;
    take_token = 1'b0;
    take_literal_extend = 1'b0;
    take_offset = 1'b0;
    take_match_extend = 1'b0;
    trailing = 1'b0;

    case (state)
      PARSE_IDLE: begin
        if (header_ready && can_emit) begin
          unit_take = 1'b1;
          emit_start = 1'b1;
          emit_length = {1'b0, header_length};
          if (header_error) begin
            next_state = PARSE_FINISH;
          end else if (header_format == FORMAT_LZ4) begin
            next_state = PARSE_TOKEN;
          end else begin
            next_state = PARSE_VARINT;
          end
        end
      end

      PARSE_VARINT: begin
        if (satisfied && varint_too_long) begin
          fail = 1'b1;
          fail_in_last = window_from_last[2];
        end else if (satisfied) begin
          take_varint = 1'b1;
          consume = {need, 1'b0};
          next_state = PARSE_VARINT_CHECK;
        end else if (window_complete) begin
          fail = 1'b1;
        end
      end

      PARSE_VARINT_CHECK: begin
        if (varint_value == {7'd0, length}) begin
          next_state = PARSE_TAG;
        end else begin
          fail = 1'b1;
          fail_in_last = varint_in_last;
        end
      end

      PARSE_TAG: begin
        if (satisfied && tag_literal) begin
          take_literal = 1'b1;
          consume = {need, 1'b0};
          next_state = PARSE_LITERAL;
        end else if (satisfied && can_emit) begin
          consume = {need, 1'b0};
          emit_copy = 1'b1;
          emit_length = tag_copy_length;
          emit_offset = tag_copy_offset;
          emit_stream_end = need_ends_stream;
          emit_header_in_last = need_from_last;
          emit_end_in_last = need_from_last;
          if (need_ends_stream) begin
            finish_clean = 1'b1;
          end
        end else if (!satisfied && window_complete) begin
          fail = 1'b1;
        end
      end

      PARSE_LITERAL: begin
        if (satisfied && can_emit) begin
          consume = {need, 1'b0};
          emit_literal = 1'b1;
          emit_length = literal_left;
          emit_stream_end = need_ends_stream;
          emit_header_in_last = literal_header_in_last;
          emit_end_in_last = need_from_last;
          if (need_ends_stream) begin
            finish_clean = 1'b1;
          end else if (literal_last_chunk) begin
            next_state = lz4 ? PARSE_OFFSET : PARSE_TAG;
          end
        end else if (!satisfied && window_complete) begin
          fail = 1'b1;
        end
      end

      PARSE_TOKEN: begin
        if (satisfied) begin
          take_token = 1'b1;
          consume = 9'b0_0000_0010;
          if (window_byte[0][7:4] == 4'd15) begin
            next_state = PARSE_LITERAL_EXTEND;
          end else if (window_byte[0][7:4] != 4'd0) begin
            next_state = PARSE_LITERAL;
          end else begin
            next_state = PARSE_OFFSET;
          end
        end else if (window_complete) begin
          fail = 1'b1;
        end
      end

      PARSE_LITERAL_EXTEND: begin
        if (satisfied) begin
          take_literal_extend = 1'b1;
          consume = 9'b0_0000_0010;
          if (window_byte[0] != 8'd255) begin
            next_state = PARSE_LITERAL;
          end
        end else if (window_complete) begin
          fail = 1'b1;
        end
      end

      // A token with no literals as the very last byte ends the block, so
      // it is taken with the match before it. The match waits until a byte
      // follows that token or the window is complete, because the token can
      // come in a later word.
      PARSE_OFFSET: begin
        if (satisfied && match_nibble == 4'd15) begin
          take_offset = 1'b1;
          consume = 9'b0_0000_0100;
          next_state = PARSE_MATCH_EXTEND;
        end else if (satisfied && can_emit && (window_complete || window_at_least[4])) begin
          trailing = window_complete && count_is[3] && window_byte[2][7:4] == 4'd0;
          consume = trailing ? 9'b0_0000_1000 : 9'b0_0000_0100;
          emit_copy = 1'b1;
          emit_length = {11'd0, match_nibble} + 15'd4;
          emit_offset = {1'b0, window_byte[1], window_byte[0]};
          emit_stream_end = trailing;
          emit_header_in_last = window_from_last[1];
          emit_end_in_last = trailing ? window_from_last[2] : window_from_last[1];
          if (trailing) begin
            finish_clean = 1'b1;
          end else begin
            next_state = PARSE_TOKEN;
          end
        end else if (!satisfied && window_complete) begin
          fail = 1'b1;
        end
      end

      PARSE_MATCH_EXTEND: begin
        if (satisfied && window_byte[0] == 8'd255) begin
          take_match_extend = 1'b1;
          consume = 9'b0_0000_0010;
        end else if (satisfied && can_emit && (window_complete || window_at_least[3])) begin
          trailing = window_complete && count_is[2] && window_byte[1][7:4] == 4'd0;
          consume = trailing ? 9'b0_0000_0100 : 9'b0_0000_0010;
          emit_copy = 1'b1;
          emit_length = match_final;
          emit_offset = {1'b0, copy_offset};
          emit_stream_end = trailing;
          emit_header_in_last = window_from_last[0];
          emit_end_in_last = trailing ? window_from_last[1] : window_from_last[0];
          if (trailing) begin
            finish_clean = 1'b1;
          end else begin
            next_state = PARSE_TOKEN;
          end
        end else if (!satisfied && window_complete) begin
          fail = 1'b1;
        end
      end

      PARSE_FINISH: begin
        if (can_emit) begin
          emit_end = 1'b1;
          next_state = PARSE_IDLE;
        end
      end

      default: begin
        next_state = PARSE_IDLE;
      end
    endcase

    if (fail || finish_clean) begin
      next_state = PARSE_FINISH;
    end
  end

  assign emit = emit_start || emit_literal || emit_copy || emit_end;
  assign unit_finish = fail || finish_clean;

  // state and unit registers
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= PARSE_IDLE;
      end_status <= STATUS_DECODE_ERROR;
    end else begin
      state <= next_state;
      if (unit_take) begin
        end_status <= header_error ? STATUS_HEADER_ERROR : STATUS_DECODE_ERROR;
      end else if (fail) begin
        end_status <= fail_in_last && framing_error ? STATUS_FRAMING_ERROR : STATUS_DECODE_ERROR;
      end else if (finish_clean) begin
        end_status <= framing_error ? STATUS_FRAMING_ERROR : STATUS_DECODE_ERROR;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (unit_take) begin
      lz4 <= header_format;
      length <= header_length;
    end
  end

  // The remaining count lags the window by one cycle, which keeps the
  // subtraction off the consume path.
  always_ff @(posedge clk) begin
    if (unit_take) begin
      remaining <= header_compressed_length;
      consumed_last <= 4'd0;
    end else begin
      remaining <= remaining_now;
      consumed_last <= 4'd0;
      for (int count = 1; count <= 8; count++) begin
        if (consume[count]) begin
          consumed_last <= 4'(count);
        end
      end
    end
  end

  // element registers
  always_ff @(posedge clk) begin
    if (take_varint) begin
      varint_value <= varint_decoded;
      varint_in_last <= need_from_last;
    end

    if (take_literal) begin
      literal_left <= tag_literal_length;
      literal_first <= 1'b1;
      literal_header_in_last <= need_from_last;
      if (tag_literal_length >= 15'd8) begin
        literal_chunk <= 8'b1000_0000;
        literal_chunk_count <= 4'd8;
      end else begin
        literal_chunk <= 8'(1) << (tag_literal_length[2:0] - 3'd1);
        literal_chunk_count <= {1'b0, tag_literal_length[2:0]};
      end
    end

    if (take_token) begin
      match_nibble <= window_byte[0][3:0];
      literal_first <= 1'b1;
      literal_header_in_last <= window_from_last[0];
      literal_left <= {11'd0, window_byte[0][7:4]};
      if (window_byte[0][7:4] >= 4'd8) begin
        literal_chunk <= 8'b1000_0000;
        literal_chunk_count <= 4'd8;
      end else begin
        literal_chunk <= 8'(1) << (window_byte[0][6:4] - 3'd1);
        literal_chunk_count <= window_byte[0][7:4];
      end
    end

    // an extended literal is at least 15 bytes long
    if (take_literal_extend) begin
      literal_left <= literal_extended;
      literal_header_in_last <= window_from_last[0];
      literal_chunk <= 8'b1000_0000;
      literal_chunk_count <= 4'd8;
    end

    if (emit_literal) begin
      literal_left <= literal_after;
      literal_first <= 1'b0;
      if (literal_after >= 15'd8) begin
        literal_chunk <= 8'b1000_0000;
        literal_chunk_count <= 4'd8;
      end else begin
        literal_chunk <= 8'(1) << (literal_after[2:0] - 3'd1);
        literal_chunk_count <= {1'b0, literal_after[2:0]};
      end
    end

    if (take_offset) begin
      copy_offset <= {window_byte[1], window_byte[0]};
      match_length <= 15'd19;
    end

    if (take_match_extend) begin
      match_length <= match_extended;
    end
  end

  // command register
  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid <= 1'b0;
    end else if (emit) begin
      command_valid <= 1'b1;
    end else if (command_ready) begin
      command_valid <= 1'b0;
    end
  end

  // The command fields load whenever the register is free, so only the
  // valid flag waits for the element decode. The checks read the fields
  // only while command_valid is set.
  always_ff @(posedge clk) begin
    if (can_emit) begin
      command_start <= emit_start;
      command_literal <= emit_literal;
      command_copy <= emit_copy;
      command_end <= emit_end;
      command_data <= window_data;
      command_count <= literal_chunk_count;
      command_first <= literal_first;
      command_length <= emit_length;
      command_offset <= emit_offset;
      command_available <= remaining_now;
      command_stream_end <= emit_stream_end;
      command_header_in_last <= emit_header_in_last;
      command_end_in_last <= emit_end_in_last;
      command_framing_error <= framing_error;
      command_status <= end_status;
    end
  end

  assign idle = state == PARSE_IDLE && !command_valid;

endmodule
