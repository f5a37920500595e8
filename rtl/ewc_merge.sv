// Global top-four merge

module ewc_merge
  import ewc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  // slice results
  input  logic [7:0]       res_valid,
  input  logic [7:0][83:0] res_score,
  input  logic [7:0][11:0] res_expert,

  // tokens sent to the slices
  input  logic             token_valid,
  input  logic [2:0]       token_layer,

  // prediction
  output logic             pred_valid,
  output logic [2:0]       pred_layer,
  output logic [23:0]      pred_experts,
  // the layer of a prediction that lands in the next cycle
  output logic [2:0]       pred_layer_next
);

  localparam int FIFO_DEPTH = 4;

  logic [2:0]             layer_fifo_q [FIFO_DEPTH];
  logic [1:0]             write_pointer_q;
  logic [1:0]             read_pointer_q;

  logic [7:0][3:0][SCORE_W-1:0]  in_score;
  logic [7:0][3:0][5:0]   in_expert;
  logic                   in_valid_q;
  logic [2:0]             in_layer_q;
  logic                   in_layer_clk;

  logic [3:0][3:0][SCORE_W-1:0]  level1_score;
  logic [3:0][3:0][5:0]   level1_expert;
  logic [3:0][3:0][SCORE_W-1:0]  level1_score_q;
  logic [3:0][3:0][5:0]   level1_expert_q;
  logic                   level1_valid_q;
  logic [2:0]             level1_layer_q;
  logic                   level1_clk;

  logic [1:0][3:0][SCORE_W-1:0]  level2_score;
  logic [1:0][3:0][5:0]   level2_expert;
  logic [1:0][3:0][SCORE_W-1:0]  level2_score_q;
  logic [1:0][3:0][5:0]   level2_expert_q;
  logic                   level2_valid_q;
  logic [2:0]             level2_layer_q;
  logic                   level2_clk;

  // the final scores are not needed
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][SCORE_W-1:0]       level3_score;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][5:0]        level3_expert;
  logic [23:0]            pred_experts_q;
  logic                   pred_valid_q;
  logic [2:0]             pred_layer_q;
  logic                   pred_clk;

  // Keep the layer of each token in flight. The slices answer in token order after a fixed
  // latency, and at most three tokens are in flight at 32 lanes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
    end else begin
      if (token_valid) begin
        write_pointer_q <= write_pointer_q + 2'd1;
      end
      if (res_valid[0]) begin
        read_pointer_q <= read_pointer_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (token_valid) begin
      layer_fifo_q[write_pointer_q] <= token_layer;
    end
  end

  // result registers, each slice on its own strobe
  for (genvar k = 0; k < SLICES; k++) begin : g_input
    logic             input_clk;
    logic [3:0][SCORE_W-1:0] score_q;
    logic [3:0][5:0]  expert_q;

    ewc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (res_valid[k]),
      .test_enable (test_enable),
      .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
      score_q <= res_score[k];
      expert_q <= {3'(k), res_expert[k][11:9], 3'(k), res_expert[k][8:6], 3'(k), res_expert[k][5:3], 3'(k), res_expert[k][2:0]};
    end

    assign in_score[k] = score_q;
    assign in_expert[k] = expert_q;
  end

  ewc_clock_gate u_clock_gate_in_layer (
    .clk         (clk),
    .enable      (res_valid[0]),
    .test_enable (test_enable),
    .gated_clk   (in_layer_clk)
  );

  always_ff @(posedge in_layer_clk) begin
    in_layer_q <= layer_fifo_q[read_pointer_q];
  end

  // Merge the two slices of each column first (k below k + 4), then neighbouring columns,
  // so that each level's inputs lie close together on the die.
  for (genvar k = 0; k < 4; k++) begin : g_level1
    ewc_merge_pair u_merge_pair (
      .first_score   (in_score[k]),
      .first_expert  (in_expert[k]),
      .second_score  (in_score[k+4]),
      .second_expert (in_expert[k+4]),
      .merged_score  (level1_score[k]),
      .merged_expert (level1_expert[k])
    );
  end

  ewc_clock_gate u_clock_gate_level1 (
    .clk         (clk),
    .enable      (in_valid_q),
    .test_enable (test_enable),
    .gated_clk   (level1_clk)
  );

  always_ff @(posedge level1_clk) begin
    level1_score_q <= level1_score;
    level1_expert_q <= level1_expert;
    level1_layer_q <= in_layer_q;
  end

  for (genvar k = 0; k < 2; k++) begin : g_level2
    ewc_merge_pair u_merge_pair (
      .first_score   (level1_score_q[2*k]),
      .first_expert  (level1_expert_q[2*k]),
      .second_score  (level1_score_q[2*k+1]),
      .second_expert (level1_expert_q[2*k+1]),
      .merged_score  (level2_score[k]),
      .merged_expert (level2_expert[k])
    );
  end

  ewc_clock_gate u_clock_gate_level2 (
    .clk         (clk),
    .enable      (level1_valid_q),
    .test_enable (test_enable),
    .gated_clk   (level2_clk)
  );

  always_ff @(posedge level2_clk) begin
    level2_score_q <= level2_score;
    level2_expert_q <= level2_expert;
    level2_layer_q <= level1_layer_q;
  end

  ewc_merge_pair u_merge_pair_level3 (
    .first_score   (level2_score_q[0]),
    .first_expert  (level2_expert_q[0]),
    .second_score  (level2_score_q[1]),
    .second_expert (level2_expert_q[1]),
    .merged_score  (level3_score),
    .merged_expert (level3_expert)
  );

  // prediction register
  ewc_clock_gate u_clock_gate_pred (
    .clk         (clk),
    .enable      (level2_valid_q || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (pred_clk)
  );

  always_ff @(posedge pred_clk) begin
    if (!rst_n) begin
      pred_experts_q <= '0;
      pred_layer_q <= '0;
    end else begin
      pred_experts_q <= level3_expert;
      pred_layer_q <= level2_layer_q;
    end
  end

  // stage valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      level1_valid_q <= 1'b0;
      level2_valid_q <= 1'b0;
      pred_valid_q <= 1'b0;
    end else begin
      in_valid_q <= res_valid[0];
      level1_valid_q <= in_valid_q;
      level2_valid_q <= level1_valid_q;
      pred_valid_q <= level2_valid_q;
    end
  end

  assign pred_valid = pred_valid_q;
  assign pred_layer = pred_layer_q;
  assign pred_layer_next = level2_layer_q;
  assign pred_experts = pred_experts_q;

endmodule
