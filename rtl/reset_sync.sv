// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // Assert and release on the second edge
  // The stages have no reset, so that a reset reaches the logic only at a clock edge. Asserted at once, it could
  // clear a flop or port inside the sampling window of logic that the reset does not clear.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // Pass the port reset straight through in test mode, so that the tester controls every flop's reset
  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
