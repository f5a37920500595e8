// Reset synchronizer

module ewc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic stage1_q;
  logic stage2_q;

  // Sample the raw pin as data, because the kit's scan flops have no asynchronous reset.
  // Assertion and release both take two edges of the receiving clock.
  always_ff @(posedge clk) begin
    stage1_q <= rst_n_in;
    stage2_q <= stage1_q;
  end

  assign rst_n_out = stage2_q;

endmodule
