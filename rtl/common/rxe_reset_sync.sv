// Reset synchronizer

module rxe_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic rst,
  output logic port_enable
);

  // release chain, non-scan flops with asynchronous clear
  logic [1:0] release_chain;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      release_chain <= 2'b00;
    end else begin
      release_chain <= {release_chain[0], 1'b1};
    end
  end

  // bypass to the pin in test mode
  assign rst = test_mode ? !reset_n : !release_chain[1];
  assign port_enable = test_mode ? reset_n : release_chain[1];

endmodule
