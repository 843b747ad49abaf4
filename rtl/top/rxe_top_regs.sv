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

  logic        header_accepted_seen;
  logic        header_error_seen;
  logic        framing_error_seen;
  logic [31:0] units_in_count;
  logic [31:0] header_errors_count;
  logic [31:0] framing_errors_count;

  logic        in_map;
  logic [31:0] read_value;

  // event counters
  always_ff @(posedge core_clk) begin
    if (rst) begin
      header_accepted_seen <= 1'b0;
      header_error_seen <= 1'b0;
      framing_error_seen <= 1'b0;
      units_in_count <= 32'd0;
      header_errors_count <= 32'd0;
      framing_errors_count <= 32'd0;
    end else begin
      header_accepted_seen <= header_accepted;
      header_error_seen <= header_error;
      framing_error_seen <= framing_error;
      if (header_accepted_seen) begin
        units_in_count <= units_in_count + 32'd1;
      end
      if (header_error_seen) begin
        header_errors_count <= header_errors_count + 32'd1;
      end
      if (framing_error_seen) begin
        framing_errors_count <= framing_errors_count + 32'd1;
      end
    end
  end

  // read-only map
  assign in_map = request_address[15:2] == 14'd0;

  always_comb begin
    case (request_address[1:0])
      REG_ID[1:0]:             read_value = BLOCK_ID;
      REG_HEADER_ERRORS[1:0]:  read_value = header_errors_count;
      REG_FRAMING_ERRORS[1:0]: read_value = framing_errors_count;
      default:                 read_value = units_in_count;
    endcase
  end

  // acknowledge one cycle after the request
  always_ff @(posedge core_clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request;
    end
  end

  always_ff @(posedge core_clk) begin
    if (request) begin
      if (in_map && !request_write) begin
        acknowledge_status <= ACCESS_OK;
        acknowledge_read_data <= read_value;
      end else begin
        acknowledge_status <= ACCESS_NO_REGISTER;
        acknowledge_read_data <= 32'd0;
      end
    end
  end

endmodule
