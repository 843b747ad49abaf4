// Automaton state and update

module rxe_automaton
  import rxe_pkg::*;
#(
  parameter int unsigned POSITIONS = 256
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  // configuration, changed only while stopped
  input  logic                         config_update,
  input  logic                         config_change,
  output logic                         config_ready,
  input  logic [POSITIONS-1:0]         position_shift,
  input  logic [POSITIONS-1:0]         position_self,
  input  logic [POSITIONS-1:0]         position_start,
  input  logic [COUNTERS*POSITIONS-1:0] position_window,
  input  logic [LINKS*9-1:0]           link_source,
  input  logic [LINKS*9-1:0]           link_destination,
  input  logic [LINKS-1:0]             link_enable,

  // per byte
  input  logic [POSITIONS-1:0]         mask,
  input  logic [COUNTERS-1:0]          window_open,
  input  logic                         scan,
  input  logic                         load,
  input  logic [POSITIONS-1:0]         load_value,
  output logic [POSITIONS-1:0]         state,
  output logic [POSITIONS-1:0]         next_state
);

  localparam int unsigned GROUPS = POSITIONS / 16;

  logic [3:0] sweep_link;
  logic [4:0] settle_count;
  logic [8:0] sweep_source;
  logic [8:0] sweep_destination;
  logic [POSITIONS-1:0] sweep_row;
  logic [15:0] sweep_low;
  logic [GROUPS-1:0] sweep_high;
  logic [POSITIONS-1:0] destination [LINKS];
  logic [15:0] source_low [LINKS];
  logic [GROUPS-1:0] source_high [LINKS];
  logic [GROUPS-1:0] group_active [LINKS];
  logic [LINKS-1:0] link_active;
  logic [POSITIONS-1:0] enable;
  logic [POSITIONS-1:0] hold_or_load;

  // The one-hot destination rows and the source selects, one-hot in two
  // parts, are rebuilt one link a cycle while the engine is stopped, so one
  // decoder serves all sixteen links. A source that names no position gets
  // no select, so the selectors in the loop need no range check.
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_link <= '0;
    end else if (config_update) begin
      sweep_link <= sweep_link + 4'd1;
    end
  end

  assign sweep_source = link_source[9*sweep_link +: 9];
  assign sweep_destination = link_destination[9*sweep_link +: 9];

  always_comb begin
    for (int p = 0; p < POSITIONS; p++) begin
      sweep_row[p] = link_enable[sweep_link] && sweep_destination == 9'(p);
    end
    for (int l = 0; l < 16; l++) begin
      sweep_low[l] = sweep_source[3:0] == 4'(l);
    end
    for (int h = 0; h < GROUPS; h++) begin
      sweep_high[h] = sweep_source[8:4] == 5'(h);
    end
  end

  for (genvar k = 0; k < LINKS; k++) begin : g_row
    logic row_clk;
    logic [POSITIONS-1:0] row;
    logic [15:0] low;
    logic [GROUPS-1:0] high;

    rxe_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (config_update && sweep_link == 4'(k)),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row <= sweep_row;
      low <= sweep_low;
      high <= sweep_high;
    end

    assign destination[k] = row;
    assign source_low[k] = low;
    assign source_high[k] = high;
  end

  // A change restarts the count, and the scan waits for a whole sweep after it.
  always_ff @(posedge clk) begin
    if (rst || config_change) begin
      settle_count <= 5'(LINKS);
    end else if (config_update && settle_count != 5'd0) begin
      settle_count <= settle_count - 5'd1;
    end
  end

  assign config_ready = settle_count == 5'd0;

  // select link sources, a group of 16 and then the position in it
  always_comb begin
    for (int k = 0; k < LINKS; k++) begin
      for (int h = 0; h < GROUPS; h++) begin
        group_active[k][h] = |(state[16*h +: 16] & source_low[k]);
      end
      link_active[k] = |(group_active[k] & source_high[k]);
    end
  end

  // enabling sources of each position
  always_comb begin
    enable = position_start | (position_self & state) | (position_shift & {state[POSITIONS-2:0], 1'b0});
    for (int k = 0; k < LINKS; k++) begin
      enable = enable | (destination[k] & {POSITIONS{link_active[k]}});
    end
    for (int c = 0; c < COUNTERS; c++) begin
      enable = enable | (position_window[c*POSITIONS +: POSITIONS] & {POSITIONS{window_open[c]}});
    end
  end

  assign next_state = enable & mask;

  // Hold, restore and clear are settled from registers before the mask
  // arrives, so the loop meets only the last 2:1 in front of the flops.
  assign hold_or_load = load ? load_value : state;

  always_ff @(posedge clk) begin
    state <= (scan && !load) ? next_state : hold_or_load;
  end

endmodule
