// Top-four sorter

module ewc_topk_sorter
  import ewc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 score_valid,
  input  logic [2:0]           score_expert,
  input  logic [SCORE_W:0]     score_sum,
  input  logic [SCORE_W:0]     score_carry,
  output logic                 res_valid,
  output logic [4*SCORE_W-1:0] res_score,
  output logic [11:0]          res_expert
);

  localparam int ENTRIES = 4;

  // Sign of (score - entry - 1), clear when the score ranks ahead of the
  // entry. Sum, carry and the inverted entry are compressed to two rows first,
  // so each compare has one carry chain. Sharing the sum + carry adder with
  // new_score would put two chains in series.
  function automatic logic not_ahead(logic [SCORE_W:0] sum, logic [SCORE_W:0] carry, logic [SCORE_W-1:0] entry);
    logic [SCORE_W:0] inverted;
    logic [SCORE_W:0] half_sum;
    logic [SCORE_W:0] half_carry;
    logic [SCORE_W:0] margin;
    inverted = ~{entry[SCORE_W-1], entry};
    half_sum = sum ^ carry ^ inverted;
    half_carry = ((sum & carry) | (sum & inverted) | (carry & inverted)) << 1;
    margin = half_sum + half_carry;
    return margin[SCORE_W];
  endfunction

  logic [SCORE_W-1:0]                  new_score;
  logic [ENTRIES-1:0]                  ahead;
  logic [ENTRIES-1:0][SCORE_W-1:0]     entry_score;
  logic [ENTRIES-1:0][2:0]             entry_expert;
  logic [ENTRIES-1:0][SCORE_W-1:0]     next_score;
  logic [ENTRIES-1:0][2:0]             next_expert;
  logic                                list_clk;
  logic                                result_load;
  logic                                result_clk;

  assign new_score = SCORE_W'(score_sum + score_carry);

  // Compare against every entry. Entries at or past the expert number are
  // still empty, and an equal score stays behind the earlier, lower expert.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_compare
    assign ahead[entry] = (score_expert <= 3'(entry))
                        | !not_ahead(score_sum, score_carry, entry_score[entry]);
  end

  // insert and shift the entries below down
  assign next_score[0] = ahead[0] ? new_score : entry_score[0];
  assign next_expert[0] = ahead[0] ? score_expert : entry_expert[0];

  for (genvar entry = 1; entry < ENTRIES; entry++) begin : g_insert
    logic take_new;
    assign take_new = ahead[entry] & !ahead[entry - 1];
    assign next_score[entry] = !ahead[entry] ? entry_score[entry]
                             : take_new      ? new_score
                             :                 entry_score[entry - 1];
    assign next_expert[entry] = !ahead[entry] ? entry_expert[entry]
                              : take_new      ? score_expert
                              :                 entry_expert[entry - 1];
  end

  // sorted list
  ewc_clock_gate u_list_gate (
    .clk        (clk),
    .enable     (score_valid),
    .test_enable(test_enable),
    .gated_clk  (list_clk)
  );

  always_ff @(posedge list_clk) begin
    entry_score <= next_score;
    entry_expert <= next_expert;
  end

  // Take the result from the insertion of expert 7 to save a cycle
  assign result_load = score_valid && (score_expert == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= result_load;
    end
  end

  ewc_clock_gate u_result_gate (
    .clk        (clk),
    .enable     (result_load),
    .test_enable(test_enable),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_score <= next_score;
    res_expert <= next_expert;
  end

endmodule
