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

  localparam int unsigned GROUPS = POSITIONS / 16;
  localparam int unsigned MEMORIES = POSITIONS / 64;

  logic config_clk;
  logic entry_forced;
  logic [15:0] source_low;
  logic [GROUPS-1:0] source_high;
  logic [MEMORIES-1:0] class_memory;
  logic [63:0] class_column;
  logic [63:0] class_word;
  logic [COUNT_BITS-1:0] window_mask;
  logic [COUNT_BITS-1:0] limit_mask;
  logic [GROUPS-1:0] group_active;
  logic entry;
  logic class_bit;
  logic [COUNT_BITS-1:0] vector;
  logic [COUNT_BITS-1:0] hold_or_load;

  // The source and the class position are kept as one-hot selects, so the
  // state and the mask reach the counts through AND-OR trees.
  rxe_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_update),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    entry_forced <= count_enable && count_from_start;
    for (int l = 0; l < 16; l++) begin
      source_low[l] <= count_source[3:0] == 4'(l);
    end
    for (int h = 0; h < GROUPS; h++) begin
      source_high[h] <= count_enable && !count_from_start && count_source[8:4] == 5'(h);
    end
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
  always_comb begin
    for (int h = 0; h < GROUPS; h++) begin
      group_active[h] = |(state[16*h +: 16] & source_low);
    end
  end

  assign entry = entry_forced | |(group_active & source_high);

  always_comb begin
    class_word = '0;
    for (int m = 0; m < MEMORIES; m++) begin
      class_word = class_word | (mask[64*m +: 64] & {64{class_memory[m]}});
    end
  end

  assign class_bit = |(class_word & class_column);

  // Counts above the maximum are cut off, since the limits can be raised
  // while a unit is stopped and its counts continue. The maximum comes
  // straight from its register, which changes only while stopped.
  always_comb begin
    for (int i = 0; i < COUNT_BITS; i++) begin
      limit_mask[i] = 6'(i) <= count_maximum;
    end
  end

  assign next_vector = ({vector[COUNT_BITS-2:0], 1'b0} | COUNT_BITS'(entry)) & {COUNT_BITS{class_bit}} & limit_mask;

  assign window_open = |(vector & window_mask);

  assign hold_or_load = load ? load_value : vector;

  always_ff @(posedge clk) begin
    vector <= (scan && !load) ? next_vector : hold_or_load;
  end

endmodule
