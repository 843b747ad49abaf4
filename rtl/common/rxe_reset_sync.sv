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
  // chains. The port gate and rst share the last stage: a second copy fed
  // from the first stage could settle on the other value after a
  // metastable sample, and open a port one edge before its logic leaves
  // reset.
  (* async_reg = "true" *) logic [1:0] release_chain;

  always_ff @(posedge clk) begin
    release_chain <= {release_chain[0], reset_n};
  end

  // bypass to the pin in test mode
  assign rst = test_mode ? !reset_n : !release_chain[1];
  assign port_enable = test_mode ? reset_n : release_chain[1];

endmodule
