// Decoder element checks

module rxe_command_check
  import rxe_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // element commands
  input  logic        command_valid,
  output logic        command_ready,
  input  logic        command_start,
  input  logic        command_literal,
  input  logic        command_copy,
  input  logic        command_end,
  input  logic [63:0] command_data,
  input  logic [3:0]  command_count,
  input  logic        command_first,
  input  logic [14:0] command_length,
  input  logic [16:0] command_offset,
  input  logic [13:0] command_available,
  input  logic        command_stream_end,
  input  logic        command_header_in_last,
  input  logic        command_end_in_last,
  input  logic        command_framing_error,
  input  logic [3:0]  command_status,

  // output operations
  output logic        operation_push,
  input  logic        operation_room,
  output logic        operation_copy,
  output logic        operation_end,
  output logic        operation_unit_start,
  output logic        operation_last,
  output logic [63:0] operation_data,
  output logic [3:0]  operation_count,
  output logic [12:0] operation_offset,
  output logic [13:0] operation_length,
  output logic [13:0] operation_source,
  output logic [3:0]  operation_status
);

  logic [13:0] decoded;
  logic [13:0] left;
  logic failed;
  logic finished;
  logic [3:0] error_status;
  logic unit_start_pending;

  logic take;
  logic over_left;
  logic literal_bad;
  logic copy_bad;
  logic exact;
  logic good_end;
  logic bad_end;
  logic element_bad;
  logic element_pass;
  logic element_in_last;
  logic [13:0] element_length;

  assign command_ready = operation_room;
  assign take = command_valid && operation_room;

  // element checks
  assign over_left = command_length > {1'b0, left};
  assign literal_bad = command_first
                       && (over_left || command_length > {1'b0, command_available});
  assign copy_bad = command_offset == 17'd0 || command_offset > {3'd0, decoded} || over_left;
  assign exact = command_copy || command_first ? command_length == {1'b0, left} : left == 14'd0;
  assign good_end = command_stream_end && exact && !command_framing_error;
  assign bad_end = command_stream_end && !exact;
  assign element_bad = command_literal ? literal_bad : copy_bad;
  assign element_pass = (command_literal || command_copy) && !failed && !finished && !element_bad;
  assign element_length = command_copy || command_first ? command_length[13:0] : 14'd0;

  // An element that fails produces no byte. Its status is a framing error
  // only when the byte that shows the failure came in the unit's last word
  // and that word carried the framing verdict.
  assign element_in_last = element_bad ? command_header_in_last : command_end_in_last;

  assign operation_push = take && (element_pass || (command_end && !finished));
  assign operation_copy = command_copy;
  assign operation_end = command_end;
  assign operation_unit_start = unit_start_pending;
  assign operation_last = good_end;
  assign operation_data = command_data;
  assign operation_count = command_count;
  assign operation_offset = command_offset[12:0];
  assign operation_length = command_length[13:0];
  assign operation_source = decoded - command_offset[13:0];
  assign operation_status = failed ? error_status : command_status;

  always_ff @(posedge clk) begin
    if (rst) begin
      failed <= 1'b0;
      finished <= 1'b0;
      unit_start_pending <= 1'b0;
    end else if (take && command_start) begin
      failed <= 1'b0;
      finished <= 1'b0;
      unit_start_pending <= 1'b1;
    end else if (take) begin
      if ((command_literal || command_copy) && !failed && !finished) begin
        if (element_bad || bad_end) begin
          failed <= 1'b1;
        end
        if (!element_bad && good_end) begin
          finished <= 1'b1;
        end
      end
      if (operation_push) begin
        unit_start_pending <= 1'b0;
      end
    end
  end

  // The counts also step on an element that fails, which keeps the checks
  // off their enable. The unit has failed then, so they are not read again
  // before the next start.
  always_ff @(posedge clk) begin
    if (take && command_start) begin
      decoded <= 14'd0;
      left <= command_length[13:0];
    end else if (take && (command_literal || command_copy) && !failed && !finished) begin
      decoded <= decoded + element_length;
      left <= left - element_length;
    end
    if (take && !failed && !finished && (element_bad || bad_end)) begin
      error_status <= element_in_last && command_framing_error ? STATUS_FRAMING_ERROR : STATUS_DECODE_ERROR;
    end
  end

endmodule
