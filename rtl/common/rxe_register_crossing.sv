// Register access crossing

module rxe_register_crossing
  import rxe_pkg::*;
(
  // ring domain
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_start,
  input  logic        ring_write,
  input  logic [15:0] ring_address,
  input  logic [31:0] ring_write_data,
  output logic        ring_ready,
  output logic        ring_done,
  output logic [2:0]  ring_status,
  output logic [31:0] ring_read_data,
  output logic        core_in_reset,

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
