// Engine register file

module rxe_engine_regs
  import rxe_pkg::*;
#(
  parameter int unsigned POSITIONS = 256
) (
  input  logic                   core_clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // register requests
  input  logic                   request,
  input  logic                   request_write,
  input  logic [15:0]            request_address,
  input  logic [31:0]            request_write_data,
  output logic                   acknowledge,
  output logic [2:0]             acknowledge_status,
  output logic [31:0]            acknowledge_read_data,

  // configuration
  output logic                   run,
  output logic                   clear_valid,
  output logic [POSITIONS*8-1:0] position_config,
  output logic [LINKS*9-1:0]     link_source,
  output logic [LINKS*9-1:0]     link_destination,
  output logic [LINKS-1:0]       link_enable,
  output logic [COUNTERS*9-1:0]  count_source,
  output logic [COUNTERS-1:0]    count_from_start,
  output logic [COUNTERS*9-1:0]  count_class,
  output logic [COUNTERS-1:0]    count_enable,
  output logic [COUNTERS*6-1:0]  count_min_index,
  output logic [COUNTERS*6-1:0]  count_max_index,

  // scanner state and events
  input  logic                   stopped,
  input  logic                   idle,
  input  logic                   unit_done,
  input  logic                   unit_error,
  input  logic                   match,

  // mask memory port
  output logic                   mask_request,
  output logic                   mask_write,
  output logic [2:0]             mask_memory,
  output logic [7:0]             mask_address,
  output logic [63:0]            mask_write_data,
  input  logic [63:0]            mask_read_data,
  input  logic                   mask_done
);

endmodule
