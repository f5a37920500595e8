// Reset synchronizer that misses the reset

module ewc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic stage1_q;
  logic stage2_q;

  // Sample a constant in place of the pin, so that no register behind it is reset.
  always_ff @(posedge clk) begin
    stage1_q <= 1'b1;
    stage2_q <= stage1_q;
  end

  assign rst_n_out = stage2_q;

endmodule
