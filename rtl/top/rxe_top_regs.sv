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

  localparam int unsigned EVENTS = 3;

  logic [EVENTS-1:0] event_seen;
  logic [31:0]       event_count [EVENTS];
  logic [31:0]       units_in_count;
  logic [31:0]       header_errors_count;
  logic [31:0]       framing_errors_count;

  logic        in_map;
  logic [31:0] read_value;

  // register the input stage events
  always_ff @(posedge core_clk) begin
    if (rst) begin
      event_seen <= '0;
    end else begin
      event_seen <= {framing_error, header_error, header_accepted};
    end
  end

  // event counters in two halves
  // low_full flags a low half of all ones one event ahead, so the high half
  // steps at the edge where the low half wraps and no 32-bit carry is needed.
  for (genvar index = 0; index < EVENTS; index++) begin : g_counter
    logic [15:0] low;
    logic [15:0] high;
    logic        low_full;

    always_ff @(posedge core_clk) begin
      if (rst) begin
        low <= 16'd0;
        high <= 16'd0;
        low_full <= 1'b0;
      end else if (event_seen[index]) begin
        low <= low + 16'd1;
        low_full <= low == 16'hfffe;
        if (low_full) begin
          high <= high + 16'd1;
        end
      end
    end

    assign event_count[index] = {high, low};
  end

  assign units_in_count = event_count[0];
  assign header_errors_count = event_count[1];
  assign framing_errors_count = event_count[2];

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
