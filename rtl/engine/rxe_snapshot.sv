// Stream snapshots

module rxe_snapshot
  import rxe_pkg::*;
#(
  parameter int unsigned POSITIONS = 256,
  localparam int unsigned WIDTH = POSITIONS + COUNTERS * COUNT_BITS
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             clear_valid,

  // end of a unit that scanned its last byte
  input  logic             capture,
  input  logic [5:0]       capture_stream,
  input  logic             capture_save,
  input  logic [WIDTH-1:0] capture_value,

  // end of a unit that failed, of capture_stream or of any stream
  input  logic             clear_stream,
  input  logic             clear_all,

  // unit about to start, the queue head
  input  logic             start_present,
  input  logic [5:0]       start_stream,
  input  logic             start_open,
  output logic             start_valid,
  output logic             restore_ready,
  output logic             restore_live,
  output logic [WIDTH-1:0] restore_value,

  // the unit after it, fetched ahead once the head starts
  input  logic             next_present,
  input  logic [5:0]       next_stream,
  input  logic             next_open,
  input  logic             prefetch_next
);

  localparam int unsigned MEMORIES = (WIDTH + 255) / 256;

  logic [STREAMS-1:0] valid;

  logic saved_clk;
  logic [WIDTH-1:0] saved_value;
  logic [5:0] saved_stream;
  logic saved_valid;
  logic save_pending;

  logic held_clk;
  logic held_load;
  logic [WIDTH-1:0] held_value;
  logic [5:0] held_stream;
  logic held_valid;
  logic in_flight;

  logic [256*MEMORIES-1:0] read_data;
  logic [256*MEMORIES-1:0] write_data;
  logic memory_enable;
  logic [5:0] memory_address;

  logic [5:0] prefetch_stream;
  logic want_head;
  logic want_next;
  logic copy_head;
  logic copy_next;
  logic want;
  logic copy;
  logic read;
  logic save_hit;
  logic from_saved;
  logic from_held;
  logic from_memory;

  // valid flags
  always_ff @(posedge clk) begin
    if (rst || clear_valid || clear_all) begin
      valid <= '0;
    end else if (capture || clear_stream) begin
      valid[capture_stream] <= capture && capture_save;
    end
  end

  // The unit that starts in the cycle in which another ends sees that end.
  // The saved state and the held copy stay as they are after a clear, since
  // only the flag lets a restore use them, and the next save replaces them.
  assign start_valid = !clear_all
                    && ((capture || clear_stream) && capture_stream == start_stream ? capture && capture_save
                                                                                   : valid[start_stream]);

  // final state of the last unit, saved in the next cycle
  rxe_clock_gate u_saved_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (saved_clk)
  );

  always_ff @(posedge saved_clk) begin
    saved_value <= capture_value;
    saved_stream <= capture_stream;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      saved_valid <= 1'b0;
      save_pending <= 1'b0;
    end else begin
      if (capture) begin
        saved_valid <= capture_save;
      end
      save_pending <= capture && capture_save;
    end
  end

  // Fetch ahead into the held register, for the head or for the unit after
  // it. Both are weighed before the late choice between them.
  assign want_head = start_present && !start_open
                  && !(held_stream == start_stream && (held_valid || in_flight));
  assign copy_head = want_head && saved_valid && saved_stream == start_stream;
  assign want_next = next_present && !next_open
                  && !(held_stream == next_stream && (held_valid || in_flight));
  assign copy_next = want_next && saved_valid && saved_stream == next_stream;

  assign prefetch_stream = prefetch_next ? next_stream : start_stream;
  assign want = prefetch_next ? want_next : want_head;
  assign copy = prefetch_next ? copy_next : copy_head;
  assign read = want && !copy && !save_pending;
  assign save_hit = save_pending && saved_stream == held_stream;

  // A save to the stream in the held register replaces what was read before
  // it, because the memory gave the word as it stood before the save.
  assign held_load = copy || save_hit || (in_flight && !read);

  rxe_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_load),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_value <= (copy || save_hit) ? saved_value : read_data[WIDTH-1:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_stream <= '0;
      held_valid <= 1'b0;
      in_flight <= 1'b0;
    end else if (copy) begin
      held_stream <= prefetch_stream;
      held_valid <= 1'b1;
      in_flight <= 1'b0;
    end else if (read) begin
      held_stream <= prefetch_stream;
      held_valid <= 1'b0;
      in_flight <= 1'b1;
    end else if (save_hit || in_flight) begin
      held_valid <= 1'b1;
      in_flight <= 1'b0;
    end
  end

  // single port, save first
  assign memory_enable = save_pending || read;
  assign memory_address = save_pending ? saved_stream : prefetch_stream;
  assign write_data = (256*MEMORIES)'(saved_value);

  for (genvar m = 0; m < MEMORIES; m++) begin : g_memory
    rxe_sram_64x256 u_snapshot (
      .clk        (clk),
      .enable     (memory_enable),
      .write      (save_pending),
      .address    (memory_address),
      .write_data (write_data[256*m +: 256]),
      .read_data  (read_data[256*m +: 256])
    );
  end

  // restore source, newest first
  assign restore_live = capture && capture_save && capture_stream == start_stream;
  assign from_saved = saved_valid && saved_stream == start_stream;
  assign from_held = held_valid && held_stream == start_stream;
  assign from_memory = in_flight && held_stream == start_stream;
  assign restore_ready = restore_live || from_saved || from_held || from_memory;

  always_comb begin
    if (start_open) begin
      restore_value = '0;
    end else if (from_saved) begin
      restore_value = saved_value;
    end else if (from_held) begin
      restore_value = held_value;
    end else begin
      restore_value = read_data[WIDTH-1:0];
    end
  end

endmodule
