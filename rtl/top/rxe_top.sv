// Durance-RXE top level

module rxe_top
  import rxe_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic [2:0]   s_axis_tdest,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  output logic [7:0]   s_axis_room,

  output logic [63:0]  m_axis_tdata,
  output logic [2:0]   m_axis_tdest,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in,
  output logic [7:0]   ring_out,
  input  logic         ring_in_frame,
  output logic         ring_out_frame,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // Resets

  logic core_rst;
  logic core_port_enable;
  logic ring_rst;
  logic ring_port_enable;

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
    .port_enable (ring_port_enable)
  );

  // Input stage and dispatch bus

  logic [7:0]   beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;
  logic         beat_single;
  logic [1:0]   beat_error;
  logic [7:0]   beat_credit;
  logic         header_accepted;
  logic         header_error;
  logic         framing_error;

  rxe_input_stage u_input (
    .clk             (core_clk),
    .rst             (core_rst),
    .port_enable     (core_port_enable),
    .scan_en         (scan_en),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tkeep    (s_axis_tkeep),
    .s_axis_tdest    (s_axis_tdest),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .s_axis_room     (s_axis_room),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_last       (beat_last),
    .beat_single     (beat_single),
    .beat_error      (beat_error),
    .beat_credit     (beat_credit),
    .header_accepted (header_accepted),
    .header_error    (header_error),
    .framing_error   (framing_error)
  );

  logic [7:0]   station_valid;
  logic [7:0]   station_credit;
  logic [127:0] west_data;
  logic         west_last;
  logic         west_single;
  logic [1:0]   west_error;
  logic [127:0] east_data;
  logic         east_last;
  logic         east_single;
  logic [1:0]   east_error;

  rxe_dispatch_bus u_dispatch (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_last      (beat_last),
    .beat_single    (beat_single),
    .beat_error     (beat_error),
    .beat_credit    (beat_credit),
    .station_valid  (station_valid),
    .west_data      (west_data),
    .west_last      (west_last),
    .west_single    (west_single),
    .west_error     (west_error),
    .east_data      (east_data),
    .east_last      (east_last),
    .east_single    (east_single),
    .east_error     (east_error),
    .station_credit (station_credit)
  );

  // Stations

  logic [7:0]  in_valid;
  logic [63:0] in_data [8];
  logic [7:0]  in_last;
  logic [1:0]  in_error [8];
  logic [7:0]  in_credit;
  logic [7:0]  rec_valid;
  logic [63:0] rec_data [8];
  logic [7:0]  rec_last;
  logic [7:0]  rec_credit;
  logic [7:0]  record_valid;
  logic [67:0] record_data [8];
  logic [7:0]  record_ready;

  rxe_station #(
    .ENGINE(0)
  ) u_station0 (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .beat_valid   (station_valid[0]),
    .beat_data    (west_data),
    .beat_last    (west_last),
    .beat_single  (west_single),
    .beat_error   (west_error),
    .beat_credit  (station_credit[0]),
    .in_valid     (in_valid[0]),
    .in_data      (in_data[0]),
    .in_last      (in_last[0]),
    .in_error     (in_error[0]),
    .in_credit    (in_credit[0]),
    .rec_valid    (rec_valid[0]),
    .rec_data     (rec_data[0]),
    .rec_last     (rec_last[0]),
    .rec_credit   (rec_credit[0]),
    .record_valid (record_valid[0]),
    .record_data  (record_data[0]),
    .record_ready (record_ready[0])
  );

  rxe_station #(
    .ENGINE(1)
  ) u_station1 (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .beat_valid   (station_valid[1]),
    .beat_data    (west_data),
    .beat_last    (west_last),
    .beat_single  (west_single),
    .beat_error   (west_error),
    .beat_credit  (station_credit[1]),
    .in_valid     (in_valid[1]),
    .in_data      (in_data[1]),
    .in_last      (in_last[1]),
    .in_error     (in_error[1]),
    .in_credit    (in_credit[1]),
    .rec_valid    (rec_valid[1]),
    .rec_data     (rec_data[1]),
    .rec_last     (rec_last[1]),
    .rec_credit   (rec_credit[1]),
    .record_valid (record_valid[1]),
    .record_data  (record_data[1]),
    .record_ready (record_ready[1])
  );

  rxe_station #(
    .ENGINE(2)
  ) u_station2 (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .beat_valid   (station_valid[2]),
    .beat_data    (east_data),
    .beat_last    (east_last),
    .beat_single  (east_single),
    .beat_error   (east_error),
    .beat_credit  (station_credit[2]),
    .in_valid     (in_valid[2]),
    .in_data      (in_data[2]),
    .in_last      (in_last[2]),
    .in_error     (in_error[2]),
    .in_credit    (in_credit[2]),
    .rec_valid    (rec_valid[2]),
    .rec_data     (rec_data[2]),
    .rec_last     (rec_last[2]),
    .rec_credit   (rec_credit[2]),
    .record_valid (record_valid[2]),
    .record_data  (record_data[2]),
    .record_ready (record_ready[2])
  );

  rxe_station #(
    .ENGINE(3)
  ) u_station3 (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .beat_valid   (station_valid[3]),
    .beat_data    (east_data),
    .beat_last    (east_last),
    .beat_single  (east_single),
    .beat_error   (east_error),
    .beat_credit  (station_credit[3]),
    .in_valid     (in_valid[3]),
    .in_data      (in_data[3]),
    .in_last      (in_last[3]),
    .in_error     (in_error[3]),
    .in_credit    (in_credit[3]),
    .rec_valid    (rec_valid[3]),
    .rec_data     (rec_data[3]),
    .rec_last     (rec_last[3]),
    .rec_credit   (rec_credit[3]),
    .record_valid (record_valid[3]),
    .record_data  (record_data[3]),
    .record_ready (record_ready[3])
  );

  rxe_station #(
    .ENGINE(4)
  ) u_station4 (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .beat_valid   (station_valid[4]),
    .beat_data    (west_data),
    .beat_last    (west_last),
    .beat_single  (west_single),
    .beat_error   (west_error),
    .beat_credit  (station_credit[4]),
    .in_valid     (in_valid[4]),
    .in_data      (in_data[4]),
    .in_last      (in_last[4]),
    .in_error     (in_error[4]),
    .in_credit    (in_credit[4]),
    .rec_valid    (rec_valid[4]),
    .rec_data     (rec_data[4]),
    .rec_last     (rec_last[4]),
    .rec_credit   (rec_credit[4]),
    .record_valid (record_valid[4]),
    .record_data  (record_data[4]),
    .record_ready (record_ready[4])
  );

  rxe_station #(
    .ENGINE(5)
  ) u_station5 (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .beat_valid   (station_valid[5]),
    .beat_data    (west_data),
    .beat_last    (west_last),
    .beat_single  (west_single),
    .beat_error   (west_error),
    .beat_credit  (station_credit[5]),
    .in_valid     (in_valid[5]),
    .in_data      (in_data[5]),
    .in_last      (in_last[5]),
    .in_error     (in_error[5]),
    .in_credit    (in_credit[5]),
    .rec_valid    (rec_valid[5]),
    .rec_data     (rec_data[5]),
    .rec_last     (rec_last[5]),
    .rec_credit   (rec_credit[5]),
    .record_valid (record_valid[5]),
    .record_data  (record_data[5]),
    .record_ready (record_ready[5])
  );

  rxe_station #(
    .ENGINE(6)
  ) u_station6 (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .beat_valid   (station_valid[6]),
    .beat_data    (east_data),
    .beat_last    (east_last),
    .beat_single  (east_single),
    .beat_error   (east_error),
    .beat_credit  (station_credit[6]),
    .in_valid     (in_valid[6]),
    .in_data      (in_data[6]),
    .in_last      (in_last[6]),
    .in_error     (in_error[6]),
    .in_credit    (in_credit[6]),
    .rec_valid    (rec_valid[6]),
    .rec_data     (rec_data[6]),
    .rec_last     (rec_last[6]),
    .rec_credit   (rec_credit[6]),
    .record_valid (record_valid[6]),
    .record_data  (record_data[6]),
    .record_ready (record_ready[6])
  );

  rxe_station #(
    .ENGINE(7)
  ) u_station7 (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .beat_valid   (station_valid[7]),
    .beat_data    (east_data),
    .beat_last    (east_last),
    .beat_single  (east_single),
    .beat_error   (east_error),
    .beat_credit  (station_credit[7]),
    .in_valid     (in_valid[7]),
    .in_data      (in_data[7]),
    .in_last      (in_last[7]),
    .in_error     (in_error[7]),
    .in_credit    (in_credit[7]),
    .rec_valid    (rec_valid[7]),
    .rec_data     (rec_data[7]),
    .rec_last     (rec_last[7]),
    .rec_credit   (rec_credit[7]),
    .record_valid (record_valid[7]),
    .record_data  (record_data[7]),
    .record_ready (record_ready[7])
  );

  // Merge tree

  logic [1:0]  west_column_valid;
  logic [1:0][67:0] west_column_data;
  logic [1:0]  west_column_ready;
  logic [1:0]  east_column_valid;
  logic [1:0][67:0] east_column_data;
  logic [1:0]  east_column_ready;
  logic [1:0]  half_valid;
  logic [1:0][67:0] half_data;
  logic [1:0]  half_ready;
  logic        root_valid;
  logic [67:0] root_data;
  logic        root_ready;

  rxe_merge_node u_merge04 (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .in_valid  ({record_valid[4], record_valid[0]}),
    .in_data   ({record_data[4], record_data[0]}),
    .in_ready  ({record_ready[4], record_ready[0]}),
    .out_valid (west_column_valid[0]),
    .out_data  (west_column_data[0]),
    .out_ready (west_column_ready[0])
  );

  rxe_merge_node u_merge15 (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .in_valid  ({record_valid[5], record_valid[1]}),
    .in_data   ({record_data[5], record_data[1]}),
    .in_ready  ({record_ready[5], record_ready[1]}),
    .out_valid (west_column_valid[1]),
    .out_data  (west_column_data[1]),
    .out_ready (west_column_ready[1])
  );

  rxe_merge_node u_merge26 (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .in_valid  ({record_valid[6], record_valid[2]}),
    .in_data   ({record_data[6], record_data[2]}),
    .in_ready  ({record_ready[6], record_ready[2]}),
    .out_valid (east_column_valid[0]),
    .out_data  (east_column_data[0]),
    .out_ready (east_column_ready[0])
  );

  rxe_merge_node u_merge37 (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .in_valid  ({record_valid[7], record_valid[3]}),
    .in_data   ({record_data[7], record_data[3]}),
    .in_ready  ({record_ready[7], record_ready[3]}),
    .out_valid (east_column_valid[1]),
    .out_data  (east_column_data[1]),
    .out_ready (east_column_ready[1])
  );

  rxe_merge_node u_merge_west (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .in_valid  (west_column_valid),
    .in_data   (west_column_data),
    .in_ready  (west_column_ready),
    .out_valid (half_valid[0]),
    .out_data  (half_data[0]),
    .out_ready (half_ready[0])
  );

  rxe_merge_node u_merge_east (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .in_valid  (east_column_valid),
    .in_data   (east_column_data),
    .in_ready  (east_column_ready),
    .out_valid (half_valid[1]),
    .out_data  (half_data[1]),
    .out_ready (half_ready[1])
  );

  rxe_merge_node u_merge_root (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .in_valid  (half_valid),
    .in_data   (half_data),
    .in_ready  (half_ready),
    .out_valid (root_valid),
    .out_data  (root_data),
    .out_ready (root_ready)
  );

  // Output stage

  rxe_output_stage u_output (
    .clk           (core_clk),
    .rst           (core_rst),
    .port_enable   (core_port_enable),
    .scan_en       (scan_en),
    .in_valid      (root_valid),
    .in_data       (root_data),
    .in_ready      (root_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tdest  (m_axis_tdest),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // Ring node 0 and top registers

  logic [7:0]  node_ring;
  logic        node_ring_frame;
  logic        request;
  logic        request_write;
  logic [15:0] request_address;
  logic        acknowledge;
  logic [2:0]  acknowledge_status;
  logic [31:0] acknowledge_read_data;

  rxe_ring_node #(
    .ANSWERS_BROADCAST(1'b0)
  ) u_ring_node (
    .ring_clk              (ring_clk),
    .ring_rst              (ring_rst),
    .node_address          (4'd0),
    .ring_in               (ring_in),
    .ring_in_frame         (ring_in_frame),
    .ring_out              (node_ring),
    .ring_out_frame        (node_ring_frame),
    .core_clk              (core_clk),
    .core_rst              (core_rst),
    .request               (request),
    .request_write         (request_write),
    .request_address       (request_address),
    .request_write_data    (),
    .acknowledge           (acknowledge),
    .acknowledge_status    (acknowledge_status),
    .acknowledge_read_data (acknowledge_read_data)
  );

  rxe_top_regs u_top_regs (
    .core_clk              (core_clk),
    .rst                   (core_rst),
    .request               (request),
    .request_write         (request_write),
    .request_address       (request_address),
    .acknowledge           (acknowledge),
    .acknowledge_status    (acknowledge_status),
    .acknowledge_read_data (acknowledge_read_data),
    .header_accepted       (header_accepted),
    .header_error          (header_error),
    .framing_error         (framing_error)
  );

  // Engines

  logic [7:0] engine_ring [8];
  logic [7:0] engine_ring_frame;
  logic [4:0] engine_scan_out [8];

  rxe_engine u_engine0 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        ({scan_in[8], engine_scan_out[0][2:0], scan_in[0]}),
    .scan_out       (engine_scan_out[0]),
    .engine_id      (3'd0),
    .in_valid       (in_valid[0]),
    .in_data        (in_data[0]),
    .in_last        (in_last[0]),
    .in_error       (in_error[0]),
    .in_credit      (in_credit[0]),
    .rec_valid      (rec_valid[0]),
    .rec_data       (rec_data[0]),
    .rec_last       (rec_last[0]),
    .rec_credit     (rec_credit[0]),
    .ring_in        (node_ring),
    .ring_in_frame  (node_ring_frame),
    .ring_out       (engine_ring[0]),
    .ring_out_frame (engine_ring_frame[0])
  );

  rxe_engine u_engine1 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        ({engine_scan_out[0][4], engine_scan_out[1][2:0], scan_in[1]}),
    .scan_out       (engine_scan_out[1]),
    .engine_id      (3'd1),
    .in_valid       (in_valid[1]),
    .in_data        (in_data[1]),
    .in_last        (in_last[1]),
    .in_error       (in_error[1]),
    .in_credit      (in_credit[1]),
    .rec_valid      (rec_valid[1]),
    .rec_data       (rec_data[1]),
    .rec_last       (rec_last[1]),
    .rec_credit     (rec_credit[1]),
    .ring_in        (engine_ring[0]),
    .ring_in_frame  (engine_ring_frame[0]),
    .ring_out       (engine_ring[1]),
    .ring_out_frame (engine_ring_frame[1])
  );

  rxe_engine u_engine2 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        ({engine_scan_out[1][4], engine_scan_out[2][2:0], scan_in[2]}),
    .scan_out       (engine_scan_out[2]),
    .engine_id      (3'd2),
    .in_valid       (in_valid[2]),
    .in_data        (in_data[2]),
    .in_last        (in_last[2]),
    .in_error       (in_error[2]),
    .in_credit      (in_credit[2]),
    .rec_valid      (rec_valid[2]),
    .rec_data       (rec_data[2]),
    .rec_last       (rec_last[2]),
    .rec_credit     (rec_credit[2]),
    .ring_in        (engine_ring[1]),
    .ring_in_frame  (engine_ring_frame[1]),
    .ring_out       (engine_ring[2]),
    .ring_out_frame (engine_ring_frame[2])
  );

  rxe_engine u_engine3 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        ({engine_scan_out[2][4], engine_scan_out[3][2:0], scan_in[3]}),
    .scan_out       (engine_scan_out[3]),
    .engine_id      (3'd3),
    .in_valid       (in_valid[3]),
    .in_data        (in_data[3]),
    .in_last        (in_last[3]),
    .in_error       (in_error[3]),
    .in_credit      (in_credit[3]),
    .rec_valid      (rec_valid[3]),
    .rec_data       (rec_data[3]),
    .rec_last       (rec_last[3]),
    .rec_credit     (rec_credit[3]),
    .ring_in        (engine_ring[2]),
    .ring_in_frame  (engine_ring_frame[2]),
    .ring_out       (engine_ring[3]),
    .ring_out_frame (engine_ring_frame[3])
  );

  rxe_engine u_engine4 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        ({engine_scan_out[5][4], engine_scan_out[4][2:0], scan_in[4]}),
    .scan_out       (engine_scan_out[4]),
    .engine_id      (3'd4),
    .in_valid       (in_valid[4]),
    .in_data        (in_data[4]),
    .in_last        (in_last[4]),
    .in_error       (in_error[4]),
    .in_credit      (in_credit[4]),
    .rec_valid      (rec_valid[4]),
    .rec_data       (rec_data[4]),
    .rec_last       (rec_last[4]),
    .rec_credit     (rec_credit[4]),
    .ring_in        (engine_ring[5]),
    .ring_in_frame  (engine_ring_frame[5]),
    .ring_out       (engine_ring[4]),
    .ring_out_frame (engine_ring_frame[4])
  );

  rxe_engine u_engine5 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        ({engine_scan_out[6][4], engine_scan_out[5][2:0], scan_in[5]}),
    .scan_out       (engine_scan_out[5]),
    .engine_id      (3'd5),
    .in_valid       (in_valid[5]),
    .in_data        (in_data[5]),
    .in_last        (in_last[5]),
    .in_error       (in_error[5]),
    .in_credit      (in_credit[5]),
    .rec_valid      (rec_valid[5]),
    .rec_data       (rec_data[5]),
    .rec_last       (rec_last[5]),
    .rec_credit     (rec_credit[5]),
    .ring_in        (engine_ring[6]),
    .ring_in_frame  (engine_ring_frame[6]),
    .ring_out       (engine_ring[5]),
    .ring_out_frame (engine_ring_frame[5])
  );

  rxe_engine u_engine6 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        ({engine_scan_out[7][4], engine_scan_out[6][2:0], scan_in[6]}),
    .scan_out       (engine_scan_out[6]),
    .engine_id      (3'd6),
    .in_valid       (in_valid[6]),
    .in_data        (in_data[6]),
    .in_last        (in_last[6]),
    .in_error       (in_error[6]),
    .in_credit      (in_credit[6]),
    .rec_valid      (rec_valid[6]),
    .rec_data       (rec_data[6]),
    .rec_last       (rec_last[6]),
    .rec_credit     (rec_credit[6]),
    .ring_in        (engine_ring[7]),
    .ring_in_frame  (engine_ring_frame[7]),
    .ring_out       (engine_ring[6]),
    .ring_out_frame (engine_ring_frame[6])
  );

  rxe_engine u_engine7 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        ({engine_scan_out[3][4], engine_scan_out[7][2:0], scan_in[7]}),
    .scan_out       (engine_scan_out[7]),
    .engine_id      (3'd7),
    .in_valid       (in_valid[7]),
    .in_data        (in_data[7]),
    .in_last        (in_last[7]),
    .in_error       (in_error[7]),
    .in_credit      (in_credit[7]),
    .rec_valid      (rec_valid[7]),
    .rec_data       (rec_data[7]),
    .rec_last       (rec_last[7]),
    .rec_credit     (rec_credit[7]),
    .ring_in        (engine_ring[3]),
    .ring_in_frame  (engine_ring_frame[3]),
    .ring_out       (engine_ring[7]),
    .ring_out_frame (engine_ring_frame[7])
  );

  // Ring output register

  logic [7:0] ring_out_byte;
  logic       ring_out_mark;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_byte <= '0;
      ring_out_mark <= 1'b0;
    end else begin
      ring_out_byte <= engine_ring[4];
      ring_out_mark <= engine_ring_frame[4];
    end
  end

  assign ring_out = ring_out_byte & {8{ring_port_enable}};
  assign ring_out_frame = ring_out_mark & ring_port_enable;

  // Scan outputs from the engines' chain ends

  for (genvar e = 0; e < 8; e++) begin : g_scan
    assign scan_out[e] = engine_scan_out[e][3];
  end

  assign scan_out[8] = engine_scan_out[4][4];

endmodule
