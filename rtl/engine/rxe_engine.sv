// Engine partition

module rxe_engine
  import rxe_pkg::*;
#(
  parameter int unsigned POSITIONS = 192
) (
  input  logic        core_clk,
  input  logic        ring_clk,
  input  logic        core_rst_n,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out,
  input  logic [2:0]  engine_id,

  // words from the station
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_last,
  input  logic [1:0]  in_error,
  output logic        in_credit,

  // records towards the station
  output logic        rec_valid,
  output logic [63:0] rec_data,
  output logic        rec_last,
  input  logic        rec_credit,

  // register ring
  input  logic [7:0]  ring_in,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out,
  output logic        ring_out_frame
);

  // resets
  logic core_rst;
  logic core_port_enable;
  logic ring_rst;

  // port registers
  logic        in_valid_port;
  logic [63:0] in_data_port;
  logic        in_last_port;
  logic [1:0]  in_error_port;
  logic        in_credit_port;
  logic        rec_valid_port;
  logic [63:0] rec_data_port;
  logic        rec_last_port;
  logic        rec_credit_port;

  // input queue to decoder
  logic        word_valid;
  logic [63:0] word_data;
  logic        word_last;
  logic [1:0]  word_error;
  logic        word_pop;
  logic        queue_credit;
  logic        decoder_idle;

  // decoder to scanner
  logic [2:0]  unit_free;
  logic        unit_push;
  logic [5:0]  unit_stream;
  logic [15:0] unit_tag;
  logic        unit_open;
  logic        unit_close;
  logic [13:0] unit_length;
  logic [5:0]  byte_free;
  logic [1:0]  byte_push_valid;
  logic [1:0]  byte_push_end;
  logic [15:0] byte_push_data;
  logic [1:0]  byte_push_last;

  // register requests
  logic        request;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_write_data;
  logic        acknowledge;
  logic [2:0]  acknowledge_status;
  logic [31:0] acknowledge_read_data;

  // configuration
  logic                   run;
  logic                   clear_valid;
  logic [POSITIONS*8-1:0] position_config;
  logic [LINKS*9-1:0]     link_source;
  logic [LINKS*9-1:0]     link_destination;
  logic [LINKS-1:0]       link_enable;
  logic [COUNTERS*9-1:0]  count_source;
  logic [COUNTERS-1:0]    count_from_start;
  logic [COUNTERS*9-1:0]  count_class;
  logic [COUNTERS-1:0]    count_enable;
  logic [COUNTERS*6-1:0]  count_min_index;
  logic [COUNTERS*6-1:0]  count_max_index;
  logic                   stopped;
  logic                   scanner_idle;
  logic                   engine_idle;
  logic                   unit_done;
  logic                   unit_error;
  logic                   match;
  logic                   mask_request;
  logic                   mask_write;
  logic [2:0]             mask_memory;
  logic [7:0]             mask_address;
  logic [63:0]            mask_write_data;
  logic [63:0]            mask_read_data;
  logic                   mask_done;

  // scanner records
  logic        record_valid;
  logic [63:0] record_data;
  logic        record_last;

  // synchronize both resets
  rxe_reset_sync u_core_reset (
    .clk         (core_clk),
    .reset_n     (core_rst_n),
    .test_mode   (test_mode),
    .rst         (core_rst),
    .port_enable (core_port_enable)
  );

  rxe_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .reset_n     (ring_rst_n),
    .test_mode   (test_mode),
    .rst         (ring_rst),
    .port_enable ()
  );

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // register the core-domain ports
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      in_valid_port <= 1'b0;
      rec_credit_port <= 1'b0;
      in_credit_port <= 1'b0;
      rec_valid_port <= 1'b0;
    end else begin
      in_valid_port <= in_valid;
      rec_credit_port <= rec_credit;
      in_credit_port <= queue_credit;
      rec_valid_port <= record_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    in_data_port <= in_data;
    in_last_port <= in_last;
    in_error_port <= in_error;
    rec_data_port <= record_data;
    rec_last_port <= record_last;
  end

  // The gate closes one edge before the port registers reset, so the
  // station takes nothing at an edge at which this side is in reset.
  assign in_credit = in_credit_port && core_port_enable;
  assign rec_valid = rec_valid_port && core_port_enable;
  assign rec_data = rec_data_port;
  assign rec_last = rec_last_port;

  // decoder path
  rxe_input_queue u_input_queue (
    .clk        (core_clk),
    .rst        (core_rst),
    .in_valid   (in_valid_port),
    .in_data    (in_data_port),
    .in_last    (in_last_port),
    .in_error   (in_error_port),
    .in_credit  (queue_credit),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_last  (word_last),
    .word_error (word_error),
    .word_pop   (word_pop)
  );

  rxe_token_decoder u_decoder (
    .clk             (core_clk),
    .rst             (core_rst),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_last       (word_last),
    .word_error      (word_error),
    .word_pop        (word_pop),
    .unit_free       (unit_free),
    .unit_push       (unit_push),
    .unit_stream     (unit_stream),
    .unit_tag        (unit_tag),
    .unit_open       (unit_open),
    .unit_close      (unit_close),
    .unit_length     (unit_length),
    .byte_free       (byte_free),
    .byte_push_valid (byte_push_valid),
    .byte_push_end   (byte_push_end),
    .byte_push_data  (byte_push_data),
    .byte_push_last  (byte_push_last),
    .idle            (decoder_idle)
  );

  // ring node, crossing and registers
  rxe_ring_node #(
    .ANSWERS_BROADCAST (1'b1)
  ) u_ring_node (
    .ring_clk              (ring_clk),
    .ring_rst              (ring_rst),
    .node_address          (4'd1 + {1'b0, engine_id}),
    .ring_in               (ring_in),
    .ring_in_frame         (ring_in_frame),
    .ring_out              (ring_out),
    .ring_out_frame        (ring_out_frame),
    .core_clk              (core_clk),
    .core_rst              (core_rst),
    .request               (request),
    .request_write         (request_write),
    .request_address       (request_address),
    .request_write_data    (request_write_data),
    .acknowledge           (acknowledge),
    .acknowledge_status    (acknowledge_status),
    .acknowledge_read_data (acknowledge_read_data)
  );

  assign engine_idle = scanner_idle && decoder_idle && !word_valid && !in_valid_port;

  rxe_engine_regs #(
    .POSITIONS (POSITIONS)
  ) u_regs (
    .core_clk              (core_clk),
    .rst                   (core_rst),
    .scan_en               (scan_en),
    .request               (request),
    .request_write         (request_write),
    .request_address       (request_address),
    .request_write_data    (request_write_data),
    .acknowledge           (acknowledge),
    .acknowledge_status    (acknowledge_status),
    .acknowledge_read_data (acknowledge_read_data),
    .run                   (run),
    .clear_valid           (clear_valid),
    .position_config       (position_config),
    .link_source           (link_source),
    .link_destination      (link_destination),
    .link_enable           (link_enable),
    .count_source          (count_source),
    .count_from_start      (count_from_start),
    .count_class           (count_class),
    .count_enable          (count_enable),
    .count_min_index       (count_min_index),
    .count_max_index       (count_max_index),
    .stopped               (stopped),
    .idle                  (engine_idle),
    .unit_done             (unit_done),
    .unit_error            (unit_error),
    .match                 (match),
    .mask_request          (mask_request),
    .mask_write            (mask_write),
    .mask_memory           (mask_memory),
    .mask_address          (mask_address),
    .mask_write_data       (mask_write_data),
    .mask_read_data        (mask_read_data),
    .mask_done             (mask_done)
  );

  // scanner
  rxe_scanner #(
    .POSITIONS (POSITIONS)
  ) u_scanner (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .unit_push        (unit_push),
    .unit_push_stream (unit_stream),
    .unit_push_tag    (unit_tag),
    .unit_push_open   (unit_open),
    .unit_push_close  (unit_close),
    .unit_push_length (unit_length),
    .unit_free_count  (unit_free),
    .byte_push_valid  (byte_push_valid),
    .byte_push_end    (byte_push_end),
    .byte_push_data   (byte_push_data),
    .byte_push_last   (byte_push_last),
    .byte_free_count  (byte_free),
    .run              (run),
    .clear_valid      (clear_valid),
    .position_config  (position_config),
    .link_source      (link_source),
    .link_destination (link_destination),
    .link_enable      (link_enable),
    .count_source     (count_source),
    .count_from_start (count_from_start),
    .count_class      (count_class),
    .count_enable     (count_enable),
    .count_min_index  (count_min_index),
    .count_max_index  (count_max_index),
    .stopped          (stopped),
    .idle             (scanner_idle),
    .unit_done        (unit_done),
    .unit_error       (unit_error),
    .match            (match),
    .mask_request     (mask_request),
    .mask_write       (mask_write),
    .mask_memory      (mask_memory),
    .mask_address     (mask_address),
    .mask_write_data  (mask_write_data),
    .mask_read_data   (mask_read_data),
    .mask_done        (mask_done),
    .record_valid     (record_valid),
    .record_data      (record_data),
    .record_last      (record_last),
    .record_credit    (rec_credit_port)
  );

endmodule
