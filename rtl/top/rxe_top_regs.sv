// Top register file

module rxe_top_regs
  import rxe_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst,

  // register requests
  input  logic        request,
  input  logic        request_write,
  input  logic [15:0] request_address,
  output logic        acknowledge,
  output logic [2:0]  acknowledge_status,
  output logic [31:0] acknowledge_read_data,

  // input stage events
  input  logic        header_accepted,
  input  logic        header_error,
  input  logic        framing_error
);

endmodule
