// Simulation model of fakeram_256x64

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  // An unknown control or address on a possible write spoils every word,
  // because the write could have gone anywhere.
  always_ff @(posedge clk) begin
    if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      if ($isunknown({ce_in, we_in, addr_in})) begin
        for (int word = 0; word < 256; word++) begin
          memory[word] <= 'x;
        end
      end else begin
        memory[addr_in] <= wd_in;
      end
    end
  end

  // read data only after a clean read
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
