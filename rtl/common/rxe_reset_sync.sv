// Reset synchronizer

module rxe_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic rst,
  output logic port_enable
);

  // Assertion and release both pass two plain flops, so rst and the port
  // gate change only after a clock edge. These flops stay outside the scan
  // chains.
  (* async_reg = "true" *) logic [1:0] release_chain;

  // The port gate has a last stage of its own, so its net stays short and
  // apart from the reset tree. It loads what release_chain[1] loads, and the
  // attribute stops synthesis from joining the two.
  (* async_reg = "true" *) logic release_chain_port;

  always_ff @(posedge clk) begin
    release_chain <= {release_chain[0], reset_n};
    release_chain_port <= release_chain[0];
  end

  // bypass to the pin in test mode
  assign rst = test_mode ? !reset_n : !release_chain[1];
  assign port_enable = test_mode ? reset_n : release_chain_port;

endmodule
