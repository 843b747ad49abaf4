// Engine station

module rxe_station
  import rxe_pkg::*;
#(
  parameter int unsigned ENGINE = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic         beat_last,
  input  logic         beat_single,
  input  logic [1:0]   beat_error,
  output logic         beat_credit,

  output logic         in_valid,
  output logic [63:0]  in_data,
  output logic         in_last,
  output logic [1:0]   in_error,
  input  logic         in_credit,

  input  logic         rec_valid,
  input  logic [63:0]  rec_data,
  input  logic         rec_last,
  output logic         rec_credit,

  output logic         record_valid,
  output logic [67:0]  record_data,
  input  logic         record_ready
);

  localparam int unsigned BEATS = STATION_BEATS;
  localparam int unsigned RECORDS = STATION_RECORDS;
  localparam int unsigned WORD_CREDIT_BITS = $clog2(INPUT_QUEUE_WORDS + 1);
  localparam logic [2:0] ENGINE_NUMBER = 3'(ENGINE);

  // Beat entries

  logic [BEATS-1:0] beat_write_pointer;
  logic [BEATS-1:0] beat_read_pointer;
  logic [BEATS-1:0] beat_full;
  logic [BEATS-1:0] beat_clock;
  logic [127:0]     entry_data [BEATS];
  logic [BEATS-1:0] entry_last;
  logic [BEATS-1:0] entry_single;
  logic [1:0]       entry_error [BEATS];

  for (genvar i = 0; i < BEATS; i++) begin : g_beat
    rxe_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_valid & beat_write_pointer[i]),
      .test_enable (scan_en),
      .gated_clk   (beat_clock[i])
    );

    logic [127:0] data;
    logic         last;
    logic         single;
    logic [1:0]   error;

    always_ff @(posedge beat_clock[i]) begin
      data <= beat_data;
      last <= beat_last;
      single <= beat_single;
      error <= beat_error;
    end

    assign entry_data[i] = data;
    assign entry_last[i] = last;
    assign entry_single[i] = single;
    assign entry_error[i] = error;
  end

  // Word selection

  logic        upper_half;
  logic [63:0] word_data;
  logic        word_beat_last;
  logic        word_single;
  logic [1:0]  word_error;
  logic        head_full;

  always_comb begin
    word_data = '0;
    word_beat_last = 1'b0;
    word_single = 1'b0;
    word_error = '0;
    for (int i = 0; i < BEATS; i++) begin
      if (beat_read_pointer[i]) begin
        word_data = word_data | (upper_half ? entry_data[i][127:64] : entry_data[i][63:0]);
        word_beat_last = word_beat_last | entry_last[i];
        word_single = word_single | entry_single[i];
        word_error = word_error | entry_error[i];
      end
    end
  end

  assign head_full = |(beat_full & beat_read_pointer);

  // Engine word credits

  logic [WORD_CREDIT_BITS-1:0] word_credit;
  logic                        word_credit_available;
  logic                        in_credit_registered;
  logic                        send;
  logic                        beat_done;
  logic                        word_last;

  assign send = head_full & word_credit_available;
  assign word_last = word_beat_last & (upper_half | word_single);
  assign beat_done = send & (upper_half | word_single);

  always_ff @(posedge clk) begin
    if (rst) begin
      word_credit <= '0;
      word_credit_available <= 1'b0;
      in_credit_registered <= 1'b0;
    end else begin
      in_credit_registered <= in_credit;
      if (in_credit_registered & ~send) begin
        word_credit <= word_credit + 1'b1;
        word_credit_available <= 1'b1;
      end else if (send & ~in_credit_registered) begin
        word_credit <= word_credit - 1'b1;
        word_credit_available <= word_credit != WORD_CREDIT_BITS'(1);
      end
    end
  end

  // Beat pointers

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_write_pointer <= BEATS'(1);
      beat_read_pointer <= BEATS'(1);
      beat_full <= '0;
      upper_half <= 1'b0;
      beat_credit <= 1'b0;
    end else begin
      if (beat_valid) begin
        beat_write_pointer <= {beat_write_pointer[BEATS-2:0], beat_write_pointer[BEATS-1]};
      end
      if (beat_done) begin
        beat_read_pointer <= {beat_read_pointer[BEATS-2:0], beat_read_pointer[BEATS-1]};
      end
      beat_full <= (beat_full & ~({BEATS{beat_done}} & beat_read_pointer))
                 | ({BEATS{beat_valid}} & beat_write_pointer);
      if (send) begin
        upper_half <= ~beat_done;
      end
      beat_credit <= beat_done;
    end
  end

  // Word register toward the engine

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= send;
    end
  end

  // header errors mark every word, framing errors only the last
  always_ff @(posedge clk) begin
    in_data <= word_data;
    in_last <= word_last;
    if (word_error == WORD_FRAMING_ERROR && !word_last) begin
      in_error <= WORD_OK;
    end else begin
      in_error <= word_error;
    end
  end

  // Record input register

  logic        record_in_valid;
  logic [63:0] record_in_data;
  logic        record_in_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_in_valid <= 1'b0;
    end else begin
      record_in_valid <= rec_valid;
    end
  end

  always_ff @(posedge clk) begin
    record_in_data <= rec_data;
    record_in_last <= rec_last;
  end

  // Record entries

  logic [RECORDS-1:0] record_write_pointer;
  logic [RECORDS-1:0] record_read_pointer;
  logic [RECORDS-1:0] record_full;
  logic [RECORDS-1:0] record_clock;
  logic [63:0]        record_entry_data [RECORDS];
  logic [RECORDS-1:0] record_entry_last;
  logic               record_pop;

  for (genvar i = 0; i < RECORDS; i++) begin : g_record
    rxe_clock_gate u_gate (
      .clk         (clk),
      .enable      (record_in_valid & record_write_pointer[i]),
      .test_enable (scan_en),
      .gated_clk   (record_clock[i])
    );

    logic [63:0] data;
    logic        last;

    always_ff @(posedge record_clock[i]) begin
      data <= record_in_data;
      last <= record_in_last;
    end

    assign record_entry_data[i] = data;
    assign record_entry_last[i] = last;
  end

  always_comb begin
    record_data = {ENGINE_NUMBER, 65'd0};
    for (int i = 0; i < RECORDS; i++) begin
      if (record_read_pointer[i]) begin
        record_data[64:0] = record_data[64:0] | {record_entry_last[i], record_entry_data[i]};
      end
    end
  end

  assign record_valid = |(record_full & record_read_pointer);
  assign record_pop = record_valid & record_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_write_pointer <= RECORDS'(1);
      record_read_pointer <= RECORDS'(1);
      record_full <= '0;
    end else begin
      if (record_in_valid) begin
        record_write_pointer <= {record_write_pointer[RECORDS-2:0], record_write_pointer[RECORDS-1]};
      end
      if (record_pop) begin
        record_read_pointer <= {record_read_pointer[RECORDS-2:0], record_read_pointer[RECORDS-1]};
      end
      record_full <= (record_full & ~({RECORDS{record_pop}} & record_read_pointer))
                   | ({RECORDS{record_in_valid}} & record_write_pointer);
    end
  end

  // Record credits

  // The first credits leave two cycles after reset, so that an engine whose
  // reset synchronizer releases a cycle later still counts every one.
  localparam int unsigned PENDING_BITS = $clog2(RECORDS + 1);

  logic [PENDING_BITS-1:0] credit_pending;
  logic [1:0]              credit_start;
  logic                    credit_send;

  assign credit_send = credit_start[1] & (credit_pending != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_pending <= PENDING_BITS'(RECORDS);
      credit_start <= '0;
      rec_credit <= 1'b0;
    end else begin
      credit_start <= {credit_start[0], 1'b1};
      if (record_pop & ~credit_send) begin
        credit_pending <= credit_pending + 1'b1;
      end else if (credit_send & ~record_pop) begin
        credit_pending <= credit_pending - 1'b1;
      end
      rec_credit <= credit_send;
    end
  end

endmodule
