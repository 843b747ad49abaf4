// Output stage

module rxe_output_stage (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_enable,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [67:0] in_data,
  output logic        in_ready,

  output logic [63:0] m_axis_tdata,
  output logic [2:0]  m_axis_tdest,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready
);

  // The port register drives the pins. A record that arrives while the port
  // stalls waits in the spare register, so in_ready stays a register output.
  logic        port_valid;
  logic [3:0]  port_control;
  logic [63:0] port_data;
  logic        spare_valid;
  logic [67:0] spare_data;
  logic        take;
  logic        drain;
  logic        port_load;
  logic        spare_load;
  logic        port_clock;
  logic        spare_clock;

  assign in_ready = ~spare_valid;
  assign take = in_valid & ~spare_valid;
  assign drain = ~port_valid | m_axis_tready;
  assign port_load = drain & (spare_valid | take);
  assign spare_load = take & ~drain;

  rxe_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gated_clk   (port_clock)
  );

  rxe_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clock)
  );

  always_ff @(posedge port_clock) begin
    port_data <= spare_valid ? spare_data[63:0] : in_data[63:0];
  end

  // Destination and last are reset, so no control pin is unknown after reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      port_control <= 4'd0;
    end else if (port_load) begin
      port_control <= spare_valid ? spare_data[67:64] : in_data[67:64];
    end
  end

  always_ff @(posedge spare_clock) begin
    spare_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (drain) begin
        port_valid <= spare_valid | take;
      end
      if (drain) begin
        spare_valid <= 1'b0;
      end else if (take) begin
        spare_valid <= 1'b1;
      end
    end
  end

  assign m_axis_tvalid = port_valid & port_enable;
  assign {m_axis_tdest, m_axis_tlast} = port_control;
  assign m_axis_tdata = port_data;

endmodule
