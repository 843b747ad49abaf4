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
  localparam int unsigned MEMORIES = POSITIONS / 64;

  logic config_clk;
  logic entry_forced;
  logic entry_selected;
  logic [MEMORIES-1:0] class_memory;
  logic [63:0] class_column;
  logic [63:0] class_word;
  logic [COUNT_BITS-1:0] window_mask;
  logic [SELECT_WIDTH-1:0] state_padded;
  logic entry;
  logic class_bit;
  logic [COUNT_BITS-1:0] vector;
  logic [COUNT_BITS-1:0] hold_or_load;

  // The class position is kept as one-hot memory and column selects, so the
  // mask reaches the counts through an AND-OR rather than a decoder.
  rxe_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_update),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    entry_forced <= count_enable && count_from_start;
    entry_selected <= count_enable && !count_from_start && count_source < 9'(POSITIONS);
    for (int m = 0; m < MEMORIES; m++) begin
      class_memory[m] <= count_enable && count_class[8:6] == 3'(m);
    end
    for (int i = 0; i < 64; i++) begin
      class_column[i] <= count_class[5:0] == 6'(i);
    end
    for (int i = 0; i < COUNT_BITS; i++) begin
      window_mask[i] <= count_enable && 6'(i) >= count_minimum && 6'(i) <= count_maximum;
    end
  end

  // entry and class of the repeated item
  assign state_padded = SELECT_WIDTH'(state);
  assign entry = entry_forced | (entry_selected & state_padded[count_source[SELECT_BITS-1:0]]);

  always_comb begin
    class_word = '0;
    for (int m = 0; m < MEMORIES; m++) begin
      class_word = class_word | (mask[64*m +: 64] & {64{class_memory[m]}});
    end
  end

  assign class_bit = |(class_word & class_column);

  // Counts above the maximum are kept rather than cut off, because they only
  // move further up and never reach the window.
  assign next_vector = ({vector[COUNT_BITS-2:0], 1'b0} | COUNT_BITS'(entry)) & {COUNT_BITS{class_bit}};

  assign window_open = |(vector & window_mask);

  assign hold_or_load = load ? load_value : vector;

  always_ff @(posedge clk) begin
    vector <= (scan && !load) ? next_vector : hold_or_load;
  end

endmodule
