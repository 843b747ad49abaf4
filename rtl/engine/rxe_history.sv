// Decoder history memory

module rxe_history (
  input  logic        clk,

  // whole-word write, always taken
  input  logic        write,
  input  logic [9:0]  write_address,
  input  logic [63:0] write_data,

  // read, refused when the write uses the same bank
  input  logic        read,
  input  logic [9:0]  read_address,
  output logic        read_granted,
  output logic [63:0] read_data
);

  logic [3:0] bank_write;
  logic [3:0] bank_read;
  logic [3:0] bank_enable;
  logic [7:0] bank_address [4];
  logic [63:0] bank_read_data [4];
  logic [1:0] read_bank;

  // bank is word address bits 1:0
  assign read_granted = read && !(write && write_address[1:0] == read_address[1:0]);

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_write[bank] = write && write_address[1:0] == 2'(bank);
      bank_read[bank] = read_granted && read_address[1:0] == 2'(bank);
      bank_enable[bank] = bank_write[bank] || bank_read[bank];
      bank_address[bank] = bank_write[bank] ? write_address[9:2] : read_address[9:2];
    end
  end

  rxe_sram_256x64 u_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (write_data),
    .read_data  (bank_read_data[0])
  );

  rxe_sram_256x64 u_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (write_data),
    .read_data  (bank_read_data[1])
  );

  rxe_sram_256x64 u_bank2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (write_data),
    .read_data  (bank_read_data[2])
  );

  rxe_sram_256x64 u_bank3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (write_data),
    .read_data  (bank_read_data[3])
  );

  // read data is valid in the cycle after the grant
  always_ff @(posedge clk) begin
    read_bank <= read_address[1:0];
  end

  assign read_data = bank_read_data[read_bank];

endmodule
