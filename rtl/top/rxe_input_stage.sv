// Input stage

module rxe_input_stage
  import rxe_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         port_enable,
  input  logic         scan_en,

  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic [2:0]   s_axis_tdest,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  output logic [7:0]   s_axis_room,

  output logic [7:0]   beat_valid,
  output logic [127:0] beat_data,
  output logic         beat_last,
  output logic         beat_single,
  output logic [1:0]   beat_error,
  input  logic [7:0]   beat_credit,

  output logic         header_accepted,
  output logic         header_error,
  output logic         framing_error
);

  localparam int unsigned ENGINES = 8;
  localparam int unsigned ROOM_LEVELS = STATION_BEATS + 2;

  // Skid buffer

  logic [1:0]         skid_valid;
  logic               skid_write_pointer;
  logic               skid_read_pointer;
  logic               ready;
  logic [1:0]         skid_clock;
  logic [127:0]       skid_data [2];
  logic [15:0]        skid_keep [2];
  logic [7:0]         skid_dest [2];
  logic [1:0]         skid_last;
  logic [7:0]         port_dest;
  logic               accept;
  logic               pop;
  logic [1:0]         skid_valid_next;

  assign s_axis_tready = ready & port_enable;
  assign accept = s_axis_tvalid & s_axis_tready;

  // decode the destination at the port
  always_comb begin
    port_dest = '0;
    port_dest[s_axis_tdest] = 1'b1;
  end

  // Capture into the free entry whenever ready. Only registered state gates
  // the clock, because the port's inputs arrive late in the cycle.
  for (genvar i = 0; i < 2; i++) begin : g_skid
    rxe_clock_gate u_gate (
      .clk         (clk),
      .enable      (ready && (skid_write_pointer == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (skid_clock[i])
    );

    logic [127:0] data;
    logic [15:0]  keep;
    logic [7:0]   dest;
    logic         last;

    always_ff @(posedge skid_clock[i]) begin
      data <= s_axis_tdata;
      keep <= s_axis_tkeep;
      dest <= port_dest;
      last <= s_axis_tlast;
    end

    assign skid_data[i] = data;
    assign skid_keep[i] = keep;
    assign skid_dest[i] = dest;
    assign skid_last[i] = last;
  end

  // head of the skid buffer
  logic [127:0] head_data;
  logic [15:0]  head_keep;
  logic [7:0]   head_dest;
  logic         head_last;
  logic         head_valid;
  logic [STATION_BEATS-1:0] dispatch_credit [ENGINES];
  logic [7:0]   credit_available;

  assign head_data = skid_data[skid_read_pointer];
  assign head_keep = skid_keep[skid_read_pointer];
  assign head_dest = skid_dest[skid_read_pointer];
  assign head_last = skid_last[skid_read_pointer];
  assign head_valid = skid_valid[skid_read_pointer];

  for (genvar e = 0; e < ENGINES; e++) begin : g_available
    assign credit_available[e] = dispatch_credit[e][0];
  end

  assign pop = head_valid & (|(head_dest & credit_available));

  // update the skid pointers
  always_comb begin
    skid_valid_next = skid_valid;
    if (pop) begin
      skid_valid_next[skid_read_pointer] = 1'b0;
    end
    if (accept) begin
      skid_valid_next[skid_write_pointer] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= '0;
      skid_write_pointer <= 1'b0;
      skid_read_pointer <= 1'b0;
      ready <= 1'b1;
    end else begin
      skid_valid <= skid_valid_next;
      skid_write_pointer <= skid_write_pointer ^ accept;
      skid_read_pointer <= skid_read_pointer ^ pop;
      ready <= ~(&skid_valid_next);
    end
  end

  // Beat checks ahead of the bus head

  logic [15:0] check_word;
  logic        fields_ok;
  logic        keep_full;
  logic        keep_upper_clear;
  logic        last_keep_ok;
  logic [4:0]  last_count;
  logic [15:0] compressed_length;
  logic [15:0] uncompressed_length;

  assign compressed_length = head_data[47:32];
  assign uncompressed_length = head_data[63:48];

  // fold the eight header words, zero when the check code agrees
  always_comb begin
    check_word = '0;
    for (int w = 0; w < 8; w++) begin
      check_word = check_word ^ head_data[16*w +: 16];
    end
  end

  assign fields_ok = (head_data[7:0] == HEADER_MARKER_0)
                   & (head_data[15:8] == HEADER_MARKER_1)
                   & (head_data[23:19] == 5'd0)
                   & (head_data[31:30] == 2'd0)
                   & (compressed_length != 16'd0)
                   & (compressed_length <= 16'(MAX_COMPRESSED_LENGTH))
                   & (uncompressed_length != 16'd0)
                   & (uncompressed_length <= 16'(MAX_UNIT_LENGTH))
                   & (head_data[111:80] == 32'd0)
                   & (&head_keep);

  assign keep_full = &head_keep;
  assign keep_upper_clear = ~(|head_keep[15:8]);

  // a last beat keeps bytes 0 to n-1, n from 1 to 16
  assign last_keep_ok = head_keep[0] & ~(|(head_keep[15:1] & ~head_keep[14:0]));

  always_comb begin
    last_count = '0;
    for (int b = 0; b < 16; b++) begin
      if (head_keep[b]) begin
        last_count = 5'(b + 1);
      end
    end
  end

  // Bus head

  logic         bus_clock;
  logic         bus_valid;
  logic [127:0] bus_data;
  logic [7:0]   bus_dest;
  logic         bus_last;
  logic [15:0]  bus_check_word;
  logic         bus_fields_ok;
  logic         bus_keep_full;
  logic         bus_keep_upper_clear;
  logic         bus_last_keep_ok;
  logic [4:0]   bus_last_count;

  rxe_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (bus_clock)
  );

  always_ff @(posedge bus_clock) begin
    bus_data <= head_data;
    bus_dest <= head_dest;
    bus_last <= head_last;
    bus_check_word <= check_word;
    bus_fields_ok <= fields_ok;
    bus_keep_full <= keep_full;
    bus_keep_upper_clear <= keep_upper_clear;
    bus_last_keep_ok <= last_keep_ok;
    bus_last_count <= last_count;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= pop;
    end
  end

  // Unit framing per engine

  logic        header_ok;
  logic [13:0] bus_compressed_length;
  logic [7:0]  expect_header;
  logic [7:0]  header_bad;
  logic [7:0]  framing_bad;
  logic [13:0] remaining [ENGINES];
  logic [7:0]  more_expected;
  logic [7:0]  length_match;
  logic [7:0]  selected;
  logic        is_header;
  logic        unit_header_bad;
  logic        unit_framing_bad;

  assign header_ok = bus_fields_ok & ~(|bus_check_word);
  assign bus_compressed_length = bus_data[45:32];
  assign selected = {8{bus_valid}} & bus_dest;

  for (genvar e = 0; e < ENGINES; e++) begin : g_framing
    // A full payload beat with 16 or fewer bytes left makes the unit too long,
    // either at once or at its last beat, so flagging below 16 keeps the
    // decrement from wrapping unnoticed.
    assign more_expected[e] = |remaining[e][13:4];
    assign length_match[e] = remaining[e] == {9'd0, bus_last_count};

    always_ff @(posedge clk) begin
      if (rst) begin
        expect_header[e] <= 1'b1;
        header_bad[e] <= 1'b0;
        framing_bad[e] <= 1'b0;
      end else if (selected[e]) begin
        if (expect_header[e]) begin
          expect_header[e] <= bus_last;
          header_bad[e] <= ~header_ok;
          framing_bad[e] <= 1'b0;
        end else begin
          expect_header[e] <= bus_last;
          framing_bad[e] <= framing_bad[e] | ~bus_keep_full | ~more_expected[e];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (selected[e]) begin
        if (expect_header[e]) begin
          remaining[e] <= bus_compressed_length;
        end else begin
          remaining[e] <= remaining[e] - 14'd16;
        end
      end
    end
  end

  assign is_header = |(bus_dest & expect_header);
  assign unit_header_bad = is_header ? ~header_ok : |(bus_dest & header_bad);
  assign unit_framing_bad = is_header | (|(bus_dest & (framing_bad | ~length_match))) | ~bus_last_keep_ok;

  // Beat toward the dispatch bus

  // The verdict and the word count are formed here from the bus head and the
  // unit state, and the dispatch bus registers them in its first stage.
  assign beat_valid = selected;
  assign beat_data = bus_data;
  assign beat_last = bus_last;
  assign beat_single = bus_last & bus_keep_upper_clear;

  always_comb begin
    if (unit_header_bad) begin
      beat_error = WORD_HEADER_ERROR;
    end else if (bus_last & unit_framing_bad) begin
      beat_error = WORD_FRAMING_ERROR;
    end else begin
      beat_error = WORD_OK;
    end
  end

  // Counter pulses

  always_ff @(posedge clk) begin
    if (rst) begin
      header_accepted <= 1'b0;
      header_error <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      header_accepted <= bus_valid & is_header;
      header_error <= bus_valid & is_header & ~header_ok;
      framing_error <= bus_valid & (beat_error == WORD_FRAMING_ERROR);
    end
  end

  // Station credits and room

  // Both counts are thermometer codes. The dispatch credit counts free station
  // entries. The room count is offset by two, because beats that a host sends
  // against the room rule can wait in the skid buffer with no entry yet.
  logic [ROOM_LEVELS-1:0] room_count [ENGINES];

  for (genvar e = 0; e < ENGINES; e++) begin : g_credit
    logic take;
    logic send;

    assign take = pop & head_dest[e];
    assign send = accept & port_dest[e];

    always_ff @(posedge clk) begin
      if (rst) begin
        dispatch_credit[e] <= '1;
      end else if (beat_credit[e] & ~take) begin
        dispatch_credit[e] <= {dispatch_credit[e][STATION_BEATS-2:0], 1'b1};
      end else if (take & ~beat_credit[e]) begin
        dispatch_credit[e] <= {1'b0, dispatch_credit[e][STATION_BEATS-1:1]};
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        room_count[e] <= '1;
      end else if (beat_credit[e] & ~send) begin
        room_count[e] <= {room_count[e][ROOM_LEVELS-2:0], 1'b1};
      end else if (send & ~beat_credit[e]) begin
        room_count[e] <= {1'b0, room_count[e][ROOM_LEVELS-1:1]};
      end
    end

    // room while at least ROOM_BEATS entries are unclaimed
    assign s_axis_room[e] = room_count[e][ROOM_BEATS + 1] & port_enable;
  end

endmodule
