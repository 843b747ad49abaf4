// Record merge node

module rxe_merge_node (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [1:0]  in_valid,
  input  logic [1:0][67:0] in_data,
  output logic [1:0]  in_ready,

  output logic        out_valid,
  output logic [67:0] out_data,
  input  logic        out_ready
);

  // Skid buffer per input

  logic [1:0]  head_valid;
  logic [67:0] head_data [2];
  logic [1:0]  pop;

  for (genvar i = 0; i < 2; i++) begin : g_input
    logic [1:0]  full;
    logic        write_pointer;
    logic        read_pointer;
    logic [1:0]  entry_clock;
    logic [67:0] entry_data [2];
    logic        ready;
    logic        push;
    logic [1:0]  full_next;

    assign in_ready[i] = ready;
    assign push = in_valid[i] & ready;

    for (genvar k = 0; k < 2; k++) begin : g_entry
      rxe_clock_gate u_gate (
        .clk         (clk),
        .enable      (push && (write_pointer == 1'(k))),
        .test_enable (scan_en),
        .gated_clk   (entry_clock[k])
      );

      logic [67:0] data;

      always_ff @(posedge entry_clock[k]) begin
        data <= in_data[i];
      end

      assign entry_data[k] = data;
    end

    always_comb begin
      full_next = full;
      if (pop[i]) begin
        full_next[read_pointer] = 1'b0;
      end
      if (push) begin
        full_next[write_pointer] = 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        full <= '0;
        write_pointer <= 1'b0;
        read_pointer <= 1'b0;
        ready <= 1'b1;
      end else begin
        full <= full_next;
        write_pointer <= write_pointer ^ push;
        read_pointer <= read_pointer ^ pop[i];
        ready <= ~(&full_next);
      end
    end

    assign head_valid[i] = full[read_pointer];
    assign head_data[i] = entry_data[read_pointer];
  end

  // Round-robin choice

  logic priority_second;
  logic grant_second;

  assign grant_second = head_valid[1] & (priority_second | ~head_valid[0]);
  assign out_valid = |head_valid;
  assign out_data = grant_second ? head_data[1] : head_data[0];
  assign pop[0] = out_ready & head_valid[0] & ~grant_second;
  assign pop[1] = out_ready & grant_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      priority_second <= 1'b0;
    end else if (out_ready & out_valid) begin
      priority_second <= ~grant_second;
    end
  end

endmodule
