// Register ring node

module rxe_ring_node
  import rxe_pkg::*;
#(
  parameter bit ANSWERS_BROADCAST = 1'b1
) (
  // ring domain
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic [3:0]  node_address,
  input  logic [7:0]  ring_in,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out,
  output logic        ring_out_frame,

  // core domain
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        test_mode,
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_write_data,
  input  logic        acknowledge,
  input  logic [2:0]  acknowledge_status,
  input  logic [31:0] acknowledge_read_data
);

endmodule
