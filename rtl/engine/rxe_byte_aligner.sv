// Decoder word intake and byte window

module rxe_byte_aligner
  import rxe_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // input queue head
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic        word_last,
  input  logic [1:0]  word_error,
  output logic        word_pop,

  // unit descriptor
  input  logic [2:0]  unit_free,
  output logic        unit_push,
  output logic [5:0]  unit_stream,
  output logic [15:0] unit_tag,
  output logic        unit_open,
  output logic        unit_close,
  output logic [13:0] unit_length,

  // unit hand-over to the parser
  output logic        header_ready,
  output logic        header_format,
  output logic        header_error,
  output logic [13:0] header_compressed_length,
  input  logic        unit_take,
  input  logic        unit_finish,
  output logic        framing_error,
  output logic        complete_from_last,

  // byte window, byte 0 first
  output logic [63:0] window_data,
  output logic [7:0]  window_from_last,
  output logic [16:1] window_at_least,
  output logic        window_complete,
  input  logic [8:0]  consume,

  output logic        idle
);

  typedef enum logic [1:0] {
    HEADER_FIRST,
    HEADER_SECOND,
    HEADER_PUSH,
    HEADER_HELD
  } header_state_t;

  header_state_t header_state;
  logic header_last;
  logic header_framing;

  logic unit_words;
  logic discarding;
  logic [13:0] load_remaining;

  logic [7:0] buffer [16];
  logic [7:0] buffer_next [16];
  logic [1:0] slot_last;
  logic [1:0] slot_last_next;
  logic [7:0] ahead [16];
  logic [15:0] ahead_from_last;
  logic [63:0] next_window_data;
  logic [7:0] next_window_from_last;
  logic [15:0] read_position;
  logic write_slot;

  logic header_word;
  logic payload_word;
  logic drop_word;
  logic [3:0] load_count;
  logic load_completes;
  logic [15:0] loaded_at_least;
  logic [15:0] next_at_least;
  logic [15:0] next_read_position;

  // A word is loaded only while at most 8 bytes wait, so its slot is free
  // whatever the parser takes in the same cycle.
  assign header_word = word_valid && !unit_words
                       && (header_state == HEADER_FIRST || header_state == HEADER_SECOND);
  assign payload_word = word_valid && unit_words && !window_complete && !discarding
                        && !window_at_least[9];
  assign drop_word = word_valid && unit_words && (window_complete || discarding);
  assign word_pop = header_word || payload_word || drop_word;

  // header states
  always_ff @(posedge clk) begin
    if (rst) begin
      header_state <= HEADER_FIRST;
      unit_push <= 1'b0;
    end else begin
      unit_push <= 1'b0;
      case (header_state)
        HEADER_FIRST: begin
          if (header_word) begin
            header_state <= word_last ? HEADER_PUSH : HEADER_SECOND;
          end
        end
        HEADER_SECOND: begin
          if (header_word) begin
            header_state <= HEADER_PUSH;
          end
        end
        HEADER_PUSH: begin
          if (unit_free != 3'd0) begin
            unit_push <= 1'b1;
            header_state <= HEADER_HELD;
          end
        end
        default: begin
          if (unit_take) begin
            header_state <= HEADER_FIRST;
          end
        end
      endcase
    end
  end

  assign header_ready = header_state == HEADER_HELD;

  // A unit that ends with its first word never sent bytes 8 to 15, so its
  // tag reads as zero.
  always_ff @(posedge clk) begin
    if (header_word && header_state == HEADER_FIRST) begin
      header_format <= word_data[16];
      unit_open <= word_data[17];
      unit_close <= word_data[18];
      unit_stream <= word_data[29:24];
      header_compressed_length <= word_data[45:32];
      unit_length <= word_data[61:48];
      unit_tag <= 16'd0;
      header_error <= word_error == WORD_HEADER_ERROR;
      header_last <= word_last;
      header_framing <= word_last && word_error == WORD_FRAMING_ERROR;
    end
    if (header_word && header_state == HEADER_SECOND) begin
      unit_tag <= word_data[15:0];
      header_error <= header_error || word_error == WORD_HEADER_ERROR;
      header_last <= word_last;
      header_framing <= word_last && word_error == WORD_FRAMING_ERROR;
    end
  end

  // payload bytes in the next word
  assign load_count = load_remaining >= 14'd8 ? 4'd8 : {1'b0, load_remaining[2:0]};
  assign load_completes = load_remaining <= 14'd8;

  // The word that completes the compressed length must be the last word,
  // and the last word must complete it. Either mismatch is a framing error,
  // which the top also flags on the last word.
  always_ff @(posedge clk) begin
    if (rst) begin
      unit_words <= 1'b0;
      discarding <= 1'b0;
      window_complete <= 1'b1;
      framing_error <= 1'b0;
      complete_from_last <= 1'b0;
    end else if (unit_take) begin
      unit_words <= !header_last;
      discarding <= header_error;
      window_complete <= header_error || header_last || header_compressed_length == 14'd0;
      framing_error <= header_framing || (header_last && !header_error);
      complete_from_last <= header_last;
    end else begin
      if (unit_finish) begin
        discarding <= 1'b1;
      end
      if (word_pop && unit_words && word_last) begin
        unit_words <= 1'b0;
        if (word_error == WORD_FRAMING_ERROR) begin
          framing_error <= 1'b1;
        end
      end
      if (payload_word && (load_completes || word_last)) begin
        window_complete <= 1'b1;
        complete_from_last <= word_last;
        if (load_completes != word_last) begin
          framing_error <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (unit_take) begin
      load_remaining <= header_compressed_length;
    end else if (payload_word) begin
      load_remaining <= load_completes ? 14'd0 : load_remaining - 14'd8;
    end
  end

  // Bytes past the payload are cleared on load, and the buffer is reset, so
  // the parser never decodes an unknown byte.
  always_comb begin
    for (int index = 0; index < 16; index++) begin
      buffer_next[index] = buffer[index];
    end
    slot_last_next = slot_last;
    if (payload_word) begin
      for (int index = 0; index < 8; index++) begin
        buffer_next[{write_slot, 3'(index)}] = 4'(index) < load_count ? word_data[8*index +: 8] : 8'd0;
      end
      slot_last_next[write_slot] = word_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int index = 0; index < 16; index++) begin
        buffer[index] <= 8'd0;
      end
    end else begin
      buffer <= buffer_next;
    end
  end

  // rotate the loaded buffer to the read position, 16 bytes ahead
  // The window is a register, so that this rotation runs beside the parser
  // and only the shift by the bytes consumed closes the loop through it.
  always_comb begin
    for (int index = 0; index < 16; index++) begin
      ahead[index] = '0;
      ahead_from_last[index] = 1'b0;
      for (int position = 0; position < 16; position++) begin
        if (read_position[position]) begin
          ahead[index] = ahead[index] | buffer_next[(position + index) % 16];
          ahead_from_last[index] = ahead_from_last[index] | slot_last_next[((position + index) % 16) / 8];
        end
      end
    end
  end

  // count after the load, then after the bytes consumed
  always_comb begin
    loaded_at_least = window_at_least;
    if (payload_word) begin
      loaded_at_least = (window_at_least << load_count) | ((16'd1 << load_count) - 16'd1);
    end
    next_at_least = '0;
    next_read_position = '0;
    next_window_data = '0;
    next_window_from_last = '0;
    for (int shift = 0; shift <= 8; shift++) begin
      if (consume[shift]) begin
        next_at_least = next_at_least | (loaded_at_least >> shift);
        next_read_position = next_read_position
                             | ((read_position << shift) | (read_position >> (16 - shift)));
        for (int index = 0; index < 8; index++) begin
          next_window_data[8*index +: 8] = next_window_data[8*index +: 8] | ahead[shift + index];
          next_window_from_last[index] = next_window_from_last[index] | ahead_from_last[shift + index];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || unit_take) begin
      window_at_least <= '0;
      read_position <= 16'd1;
      write_slot <= 1'b0;
      slot_last <= 2'b00;
    end else begin
      window_at_least <= next_at_least;
      read_position <= next_read_position;
      if (payload_word) begin
        write_slot <= !write_slot;
      end
      slot_last <= slot_last_next;
    end
  end

  // window, byte 0 first
  always_ff @(posedge clk) begin
    if (rst) begin
      window_data <= '0;
      window_from_last <= '0;
    end else if (unit_take) begin
      for (int index = 0; index < 8; index++) begin
        window_data[8*index +: 8] <= buffer_next[index];
      end
      window_from_last <= '0;
    end else begin
      window_data <= next_window_data;
      window_from_last <= next_window_from_last;
    end
  end

  assign idle = header_state == HEADER_FIRST && !unit_words;

endmodule
