// Counting unit

module rxe_counting_unit
  import rxe_pkg::*;
#(
  parameter int unsigned POSITIONS = 256
) (
  input  logic                  clk,
  input  logic                  scan_en,

  // configuration, changed only while stopped
  input  logic                  config_update,
  input  logic                  count_enable,
  input  logic [8:0]            count_source,
  input  logic                  count_from_start,
  input  logic [8:0]            count_class,
  input  logic [5:0]            count_minimum,
  input  logic [5:0]            count_maximum,

  // per byte
  input  logic [POSITIONS-1:0]  state,
  input  logic [POSITIONS-1:0]  mask,
  input  logic                  scan,
  input  logic                  load,
  input  logic [COUNT_BITS-1:0] load_value,
  output logic [COUNT_BITS-1:0] next_vector,
  output logic                  window_open
);

  localparam int unsigned SELECT_BITS = $clog2(POSITIONS);
  localparam int unsigned SELECT_WIDTH = 2 ** SELECT_BITS;

  logic config_clk;
  logic entry_forced;
  logic entry_selected;
  logic class_valid;
  logic [COUNT_BITS-1:0] window_mask;
  logic [SELECT_WIDTH-1:0] state_padded;
  logic [SELECT_WIDTH-1:0] mask_padded;
  logic entry;
  logic class_bit;
  logic [COUNT_BITS-1:0] vector;
  logic [COUNT_BITS-1:0] hold_or_load;

  // register the decoded configuration
  rxe_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_update),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    entry_forced <= count_enable && count_from_start;
    entry_selected <= count_enable && !count_from_start && count_source < 9'(POSITIONS);
    class_valid <= count_enable && count_class < 9'(POSITIONS);
    for (int i = 0; i < COUNT_BITS; i++) begin
      window_mask[i] <= count_enable && 6'(i) >= count_minimum && 6'(i) <= count_maximum;
    end
  end

  // entry and class of the repeated item
  assign state_padded = SELECT_WIDTH'(state);
  assign mask_padded = SELECT_WIDTH'(mask);
  assign entry = entry_forced | (entry_selected & state_padded[count_source[SELECT_BITS-1:0]]);
  assign class_bit = class_valid & mask_padded[count_class[SELECT_BITS-1:0]];

  // Counts above the maximum are kept rather than cut off, because they only
  // move further up and never reach the window.
  assign next_vector = ({vector[COUNT_BITS-2:0], 1'b0} | COUNT_BITS'(entry)) & {COUNT_BITS{class_bit}};

  assign window_open = |(vector & window_mask);

  assign hold_or_load = load ? load_value : vector;

  always_ff @(posedge clk) begin
    vector <= (scan && !load) ? next_vector : hold_or_load;
  end

endmodule
