// Class mask lookup

module rxe_class_lookup #(
  parameter int unsigned POSITIONS = 256
) (
  input  logic                 clk,
  input  logic                 rst,

  // scanner read, one cycle ahead of the update
  input  logic                 scan_read,
  input  logic [7:0]           scan_byte,
  output logic [POSITIONS-1:0] mask,

  // register file access while stopped
  input  logic                 config_own,
  input  logic                 config_enable,
  input  logic                 config_write,
  input  logic [2:0]           config_memory,
  input  logic [7:0]           config_address,
  input  logic [63:0]          config_write_data,
  output logic [63:0]          config_read_data,
  output logic                 config_done
);

  localparam int unsigned MEMORIES = POSITIONS / 64;

  logic [2:0] read_memory;

  for (genvar m = 0; m < MEMORIES; m++) begin : g_memory
    logic enable;
    logic write;
    logic [7:0] address;

    assign enable = config_own ? (config_enable && config_memory == 3'(m)) : scan_read;
    assign write = config_own && config_write;
    assign address = config_own ? config_address : scan_byte;

    rxe_sram_256x64 u_mask (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (config_write_data),
      .read_data  (mask[64*m +: 64])
    );
  end

  // return the word of the memory last read
  always_ff @(posedge clk) begin
    if (config_enable) begin
      read_memory <= config_memory;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      config_done <= 1'b0;
    end else begin
      config_done <= config_own && config_enable;
    end
  end

  assign config_read_data = mask[64*read_memory +: 64];

endmodule
