// Unit descriptor queue

module rxe_unit_queue (
  input  logic        clk,
  input  logic        rst,

  // decoder side
  input  logic        push,
  input  logic [5:0]  push_stream,
  input  logic [15:0] push_tag,
  input  logic        push_open,
  input  logic        push_close,
  input  logic [13:0] push_length,
  output logic [2:0]  free_count,

  // scanner side
  output logic        head_valid,
  output logic [5:0]  head_stream,
  output logic [15:0] head_tag,
  output logic        head_open,
  output logic        head_close,
  output logic [13:0] head_length,
  output logic        next_valid,
  output logic [5:0]  next_stream,
  output logic        next_open,
  input  logic        pop
);

  localparam int unsigned DEPTH = 4;

  logic [37:0] entries [DEPTH];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [1:0] next_pointer;
  logic [37:0] head;
  logic [37:0] next;

  // write one descriptor
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= {push_stream, push_tag, push_open, push_close, push_length};
    end
  end

  // pointers and free count
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      free_count <= 3'(DEPTH);
    end else begin
      write_pointer <= write_pointer + 2'(push);
      read_pointer <= read_pointer + 2'(pop);
      free_count <= free_count - 3'(push) + 3'(pop);
    end
  end

  assign next_pointer = read_pointer + 2'd1;
  assign head = entries[read_pointer];
  assign next = entries[next_pointer];

  assign head_valid = free_count != 3'(DEPTH);
  assign head_stream = head[37:32];
  assign head_tag = head[31:16];
  assign head_open = head[15];
  assign head_close = head[14];
  assign head_length = head[13:0];

  assign next_valid = free_count < 3'(DEPTH - 1);
  assign next_stream = next[37:32];
  assign next_open = next[15];

  // decoder and scanner keep to the counts
  assert property (@(posedge clk) disable iff (rst) push |-> free_count != 3'd0);
  assert property (@(posedge clk) disable iff (rst) pop |-> head_valid);

endmodule
