// Token decoder

module rxe_token_decoder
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

  // unit queue
  input  logic [2:0]  unit_free,
  output logic        unit_push,
  output logic [5:0]  unit_stream,
  output logic [15:0] unit_tag,
  output logic        unit_open,
  output logic        unit_close,
  output logic [13:0] unit_length,

  // byte queue, lane 0 first
  input  logic [5:0]  byte_free,
  output logic [1:0]  byte_push_valid,
  output logic [1:0]  byte_push_end,
  output logic [15:0] byte_push_data,
  output logic [1:0]  byte_push_last,

  // no part of a unit in the decoder
  output logic        idle
);

  logic header_ready;
  logic header_format;
  logic header_error;
  logic [13:0] header_compressed_length;
  logic unit_take;
  logic unit_finish;
  logic framing_error;
  logic complete_from_last;
  logic [63:0] window_data;
  logic [7:0] window_from_last;
  logic [16:1] window_at_least;
  logic window_complete;
  logic [8:0] consume;
  logic aligner_idle;

  logic command_valid;
  logic command_ready;
  logic command_start;
  logic command_literal;
  logic command_copy;
  logic command_end;
  logic [63:0] command_data;
  logic [3:0] command_count;
  logic command_first;
  logic [14:0] command_length;
  logic [16:0] command_offset;
  logic [13:0] command_available;
  logic command_stream_end;
  logic command_header_in_last;
  logic command_end_in_last;
  logic command_framing_error;
  logic [3:0] command_status;
  logic parser_idle;

  logic operation_push;
  logic operation_room;
  logic operation_copy;
  logic operation_end;
  logic operation_unit_start;
  logic operation_last;
  logic [63:0] operation_data;
  logic [3:0] operation_count;
  logic [12:0] operation_offset;
  logic [13:0] operation_length;
  logic [13:0] operation_source;
  logic [3:0] operation_status;
  logic copy_idle;

  logic history_write;
  logic [9:0] history_write_address;
  logic [63:0] history_write_data;
  logic history_read;
  logic [9:0] history_read_address;
  logic history_read_granted;
  logic [63:0] history_read_data;

  rxe_byte_aligner u_aligner (
    .clk                      (clk),
    .rst                      (rst),
    .word_valid               (word_valid),
    .word_data                (word_data),
    .word_last                (word_last),
    .word_error               (word_error),
    .word_pop                 (word_pop),
    .unit_free                (unit_free),
    .unit_push                (unit_push),
    .unit_stream              (unit_stream),
    .unit_tag                 (unit_tag),
    .unit_open                (unit_open),
    .unit_close               (unit_close),
    .unit_length              (unit_length),
    .header_ready             (header_ready),
    .header_format            (header_format),
    .header_error             (header_error),
    .header_compressed_length (header_compressed_length),
    .unit_take                (unit_take),
    .unit_finish              (unit_finish),
    .framing_error            (framing_error),
    .complete_from_last       (complete_from_last),
    .window_data              (window_data),
    .window_from_last         (window_from_last),
    .window_at_least          (window_at_least),
    .window_complete          (window_complete),
    .consume                  (consume),
    .idle                     (aligner_idle)
  );

  rxe_element_parser u_parser (
    .clk                      (clk),
    .rst                      (rst),
    .header_ready             (header_ready),
    .header_format            (header_format),
    .header_error             (header_error),
    .header_length            (unit_length),
    .header_compressed_length (header_compressed_length),
    .unit_take                (unit_take),
    .unit_finish              (unit_finish),
    .framing_error            (framing_error),
    .complete_from_last       (complete_from_last),
    .window_data              (window_data),
    .window_from_last         (window_from_last),
    .window_at_least          (window_at_least[9:1]),
    .window_complete          (window_complete),
    .consume                  (consume),
    .command_valid            (command_valid),
    .command_ready            (command_ready),
    .command_start            (command_start),
    .command_literal          (command_literal),
    .command_copy             (command_copy),
    .command_end              (command_end),
    .command_data             (command_data),
    .command_count            (command_count),
    .command_first            (command_first),
    .command_length           (command_length),
    .command_offset           (command_offset),
    .command_available        (command_available),
    .command_stream_end       (command_stream_end),
    .command_header_in_last   (command_header_in_last),
    .command_end_in_last      (command_end_in_last),
    .command_framing_error    (command_framing_error),
    .command_status           (command_status),
    .idle                     (parser_idle)
  );

  rxe_command_check u_check (
    .clk                    (clk),
    .rst                    (rst),
    .command_valid          (command_valid),
    .command_ready          (command_ready),
    .command_start          (command_start),
    .command_literal        (command_literal),
    .command_copy           (command_copy),
    .command_end            (command_end),
    .command_data           (command_data),
    .command_count          (command_count),
    .command_first          (command_first),
    .command_length         (command_length),
    .command_offset         (command_offset),
    .command_available      (command_available),
    .command_stream_end     (command_stream_end),
    .command_header_in_last (command_header_in_last),
    .command_end_in_last    (command_end_in_last),
    .command_framing_error  (command_framing_error),
    .command_status         (command_status),
    .operation_push         (operation_push),
    .operation_room         (operation_room),
    .operation_copy         (operation_copy),
    .operation_end          (operation_end),
    .operation_unit_start   (operation_unit_start),
    .operation_last         (operation_last),
    .operation_data         (operation_data),
    .operation_count        (operation_count),
    .operation_offset       (operation_offset),
    .operation_length       (operation_length),
    .operation_source       (operation_source),
    .operation_status       (operation_status)
  );

  rxe_copy_engine u_copy (
    .clk                   (clk),
    .rst                   (rst),
    .operation_push        (operation_push),
    .operation_room        (operation_room),
    .operation_copy        (operation_copy),
    .operation_end         (operation_end),
    .operation_unit_start  (operation_unit_start),
    .operation_last        (operation_last),
    .operation_data        (operation_data),
    .operation_count       (operation_count),
    .operation_offset      (operation_offset),
    .operation_length      (operation_length),
    .operation_source      (operation_source),
    .operation_status      (operation_status),
    .byte_free             (byte_free),
    .byte_push_valid       (byte_push_valid),
    .byte_push_end         (byte_push_end),
    .byte_push_data        (byte_push_data),
    .byte_push_last        (byte_push_last),
    .history_write         (history_write),
    .history_write_address (history_write_address),
    .history_write_data    (history_write_data),
    .history_read          (history_read),
    .history_read_address  (history_read_address),
    .history_read_granted  (history_read_granted),
    .history_read_data     (history_read_data),
    .idle                  (copy_idle)
  );

  rxe_history u_history (
    .clk           (clk),
    .write         (history_write),
    .write_address (history_write_address),
    .write_data    (history_write_data),
    .read          (history_read),
    .read_address  (history_read_address),
    .read_granted  (history_read_granted),
    .read_data     (history_read_data)
  );

  assign idle = aligner_idle && parser_idle && copy_idle;

endmodule
