// Dispatch bus along the spine

module rxe_dispatch_bus (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [7:0]   beat_valid,
  input  logic [127:0] beat_data,
  input  logic         beat_last,
  input  logic         beat_single,
  input  logic [1:0]   beat_error,
  output logic [7:0]   beat_credit,

  output logic [7:0]   station_valid,
  output logic [127:0] west_data,
  output logic         west_last,
  output logic         west_single,
  output logic [1:0]   west_error,
  output logic [127:0] east_data,
  output logic         east_last,
  output logic         east_single,
  output logic [1:0]   east_error,
  input  logic [7:0]   station_credit
);

  localparam int unsigned STAGES = 3;
  localparam int unsigned WIDTH = 132;

  // Engines 0, 1, 4 and 5 lie west of the centre, the others east.
  logic [3:0] west_beat_valid;
  logic [3:0] east_beat_valid;
  logic [3:0] west_station_credit;
  logic [3:0] east_station_credit;
  logic [3:0] west_valid;
  logic [3:0] east_valid;
  logic [3:0] west_credit;
  logic [3:0] east_credit;

  assign west_beat_valid = {beat_valid[5], beat_valid[4], beat_valid[1], beat_valid[0]};
  assign east_beat_valid = {beat_valid[7], beat_valid[6], beat_valid[3], beat_valid[2]};
  assign west_station_credit = {station_credit[5], station_credit[4], station_credit[1], station_credit[0]};
  assign east_station_credit = {station_credit[7], station_credit[6], station_credit[3], station_credit[2]};

  // Forward stages

  // Each side's data moves only with a beat for that side, so an idle side
  // takes no clock.
  logic [WIDTH-1:0] west_stage [STAGES];
  logic [WIDTH-1:0] east_stage [STAGES];
  logic [3:0]       west_stage_valid [STAGES];
  logic [3:0]       east_stage_valid [STAGES];
  logic [3:0]       west_stage_input [STAGES];
  logic [3:0]       east_stage_input [STAGES];

  assign west_stage_input[0] = west_beat_valid;
  assign east_stage_input[0] = east_beat_valid;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic             west_clock;
    logic             east_clock;
    logic [WIDTH-1:0] west_word;
    logic [WIDTH-1:0] east_word;

    if (s == 0) begin : g_head
      assign west_word = {beat_error, beat_single, beat_last, beat_data};
      assign east_word = {beat_error, beat_single, beat_last, beat_data};
    end else begin : g_next
      assign west_word = west_stage[s-1];
      assign east_word = east_stage[s-1];
      assign west_stage_input[s] = west_stage_valid[s-1];
      assign east_stage_input[s] = east_stage_valid[s-1];
    end

    rxe_clock_gate u_west_gate (
      .clk         (clk),
      .enable      (|west_stage_input[s]),
      .test_enable (scan_en),
      .gated_clk   (west_clock)
    );

    rxe_clock_gate u_east_gate (
      .clk         (clk),
      .enable      (|east_stage_input[s]),
      .test_enable (scan_en),
      .gated_clk   (east_clock)
    );

    logic [WIDTH-1:0] west_held;
    logic [WIDTH-1:0] east_held;

    always_ff @(posedge west_clock) begin
      west_held <= west_word;
    end

    always_ff @(posedge east_clock) begin
      east_held <= east_word;
    end

    assign west_stage[s] = west_held;
    assign east_stage[s] = east_held;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < STAGES; s++) begin
        west_stage_valid[s] <= '0;
        east_stage_valid[s] <= '0;
      end
    end else begin
      west_stage_valid[0] <= west_beat_valid;
      east_stage_valid[0] <= east_beat_valid;
      for (int s = 1; s < STAGES; s++) begin
        west_stage_valid[s] <= west_stage_valid[s-1];
        east_stage_valid[s] <= east_stage_valid[s-1];
      end
    end
  end

  assign {west_error, west_single, west_last, west_data} = west_stage[STAGES-1];
  assign {east_error, east_single, east_last, east_data} = east_stage[STAGES-1];
  assign west_valid = west_stage_valid[STAGES-1];
  assign east_valid = east_stage_valid[STAGES-1];

  assign station_valid = {east_valid[3:2], west_valid[3:2], east_valid[1:0], west_valid[1:0]};

  // Credit return stages

  logic [3:0] west_credit_stage [STAGES];
  logic [3:0] east_credit_stage [STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < STAGES; s++) begin
        west_credit_stage[s] <= '0;
        east_credit_stage[s] <= '0;
      end
    end else begin
      west_credit_stage[0] <= west_station_credit;
      east_credit_stage[0] <= east_station_credit;
      for (int s = 1; s < STAGES; s++) begin
        west_credit_stage[s] <= west_credit_stage[s-1];
        east_credit_stage[s] <= east_credit_stage[s-1];
      end
    end
  end

  assign west_credit = west_credit_stage[STAGES-1];
  assign east_credit = east_credit_stage[STAGES-1];

  assign beat_credit = {east_credit[3:2], west_credit[3:2], east_credit[1:0], west_credit[1:0]};

endmodule
