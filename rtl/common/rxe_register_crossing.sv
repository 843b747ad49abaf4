// Register access crossing

module rxe_register_crossing
  import rxe_pkg::*;
(
  // ring domain
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_start,
  input  logic        ring_hold,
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
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_write_data,
  input  logic        acknowledge,
  input  logic [2:0]  acknowledge_status,
  input  logic [31:0] acknowledge_read_data
);

  // ring side, draining while neither flag is set
  logic ring_request;
  logic ring_idle;
  logic ring_abandoned;

  // The core side steps {core_busy, core_answered} through 00, 10, 11, 10
  // and back to 00, one bit at a time, so the ring side never samples a mix.
  logic core_busy;
  logic core_answered;
  logic core_serving;

  logic request_seen;
  logic [1:0] core_state_seen;
  logic core_reset_flag;
  logic core_reset_echo;
  logic core_refusing;
  logic answer_refused;

  logic [2:0]  answer_status;
  logic [31:0] answer_read_data;

  // core reset into the ring domain
  // A core reset can be shorter than a ring cycle, so the core side holds
  // its flag until the ring side shows it back, and until the core side is
  // back at 00. The ring side thus sees every core reset, and reads status 2
  // for a request that the reset cut off.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_reset_flag <= 1'b1;
    end else if (core_reset_echo && !core_busy) begin
      core_reset_flag <= 1'b0;
    end
  end

  rxe_sync_2ff u_core_reset_seen (
    .clk(ring_clk),
    .data_in(core_reset_flag),
    .data_out(core_in_reset)
  );

  rxe_sync_2ff u_core_reset_echo (
    .clk(core_clk),
    .data_in(core_in_reset),
    .data_out(core_reset_echo)
  );

  rxe_sync_2ff #(
    .WIDTH(2)
  ) u_core_state_seen (
    .clk(ring_clk),
    .data_in({core_busy, core_answered}),
    .data_out(core_state_seen)
  );

  // ring side handshake
  // The request falls only once the core side has answered it, since only
  // an answer proves that the core side took the request. A 00 seen after
  // the fall is then final at any clock ratio, and a request can never meet
  // an answer to an older one. A ring reset, or a core reset reported with
  // status 2, leaves the request up until that answer, and the answer is
  // dropped. The wait for 00 also runs during a ring reset, so the first
  // frame after it is taken.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_request <= ring_request && !core_state_seen[0];
      ring_abandoned <= ring_request && !core_state_seen[0];
      ring_idle <= !ring_request && core_state_seen == 2'b00;
    end else if (ring_request) begin
      if (core_state_seen[0] && !ring_hold) begin
        ring_request <= 1'b0;
        ring_abandoned <= 1'b0;
      end else if (core_in_reset && !ring_hold) begin
        ring_abandoned <= 1'b1;
      end
    end else if (ring_idle) begin
      if (ring_start) begin
        ring_request <= 1'b1;
        ring_idle <= 1'b0;
      end
    end else if (core_state_seen == 2'b00) begin
      ring_idle <= 1'b1;
    end
  end

  assign ring_ready = ring_idle;

  // answer, held by the core side until the request falls
  // While ring_hold is up the answer waits, and the core side keeps it.
  assign ring_done = ring_request && !ring_abandoned && !ring_hold && (core_in_reset || core_state_seen[0]);
  assign ring_status = core_in_reset ? ACCESS_IN_RESET : answer_status;
  assign ring_read_data = core_in_reset ? 32'd0 : answer_read_data;

  // request into the core domain
  rxe_sync_2ff u_request_seen (
    .clk(core_clk),
    .data_in(ring_request),
    .data_out(request_seen)
  );

  // core side handshake
  // Reset leaves the core side at 10. A request still up there is answered
  // without being served. So is a request seen at 00 while the reset flag or
  // its echo is up, because until the echo falls the ring side can still
  // report status 2 for it. Such an answer carries status 2 itself.
  assign core_refusing = core_reset_flag || core_reset_echo;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_busy <= 1'b1;
      core_answered <= 1'b0;
      core_serving <= 1'b0;
      request <= 1'b0;
    end else begin
      request <= 1'b0;
      if (!core_busy) begin
        if (request_seen) begin
          core_busy <= 1'b1;
          core_serving <= !core_refusing;
          request <= !core_refusing;
        end
      end else if (core_serving) begin
        if (acknowledge) begin
          core_serving <= 1'b0;
          core_answered <= 1'b1;
        end
      end else if (core_answered) begin
        if (!request_seen) begin
          core_answered <= 1'b0;
        end
      end else if (!request_seen) begin
        core_busy <= 1'b0;
      end else begin
        core_answered <= 1'b1;
      end
    end
  end

  // request copies, held until the next request
  always_ff @(posedge core_clk) begin
    if (!core_busy && request_seen && !core_refusing) begin
      request_write <= ring_write;
      request_address <= ring_address;
      request_write_data <= ring_write_data;
    end
  end

  // answer copies, held until the next answer
  assign answer_refused = core_busy && !core_serving && !core_answered && request_seen;

  always_ff @(posedge core_clk) begin
    if (core_serving && acknowledge) begin
      answer_status <= acknowledge_status;
      answer_read_data <= acknowledge_read_data;
    end else if (answer_refused) begin
      answer_status <= ACCESS_IN_RESET;
      answer_read_data <= 32'd0;
    end
  end

endmodule
