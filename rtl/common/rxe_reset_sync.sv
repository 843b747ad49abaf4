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

  // The port gate has a last stage of its own, so its net stays short and
  // apart from the reset tree. It loads what release_chain[1] loads, and the
  // attribute stops synthesis from joining the two.
  (* async_reg = "true" *) logic release_chain_port;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      release_chain <= 2'b00;
      release_chain_port <= 1'b0;
    end else begin
      release_chain <= {release_chain[0], 1'b1};
      release_chain_port <= release_chain[0];
    end
  end

  // bypass to the pin in test mode
  assign rst = test_mode ? !reset_n : !release_chain[1];
  assign port_enable = test_mode ? reset_n : release_chain_port;

endmodule
