// Top four of two sorted lists

module ewc_merge_pair
  import ewc_pkg::*;
(
  input  logic [3:0][SCORE_W-1:0] first_score,
  input  logic [3:0][5:0]  first_expert,
  input  logic [3:0][SCORE_W-1:0] second_score,
  input  logic [3:0][5:0]  second_expert,
  output logic [3:0][SCORE_W-1:0] merged_score,
  output logic [3:0][5:0]  merged_expert
);

  // Order entries by score, then by the lower expert number, as the slices sort their own.
  // No expert is in both lists, so the order is strict. Only pairs with i + j < 4 can decide
  // a place in the top four.
  logic [3:0][3:0] ahead;
  logic [3:0][3:0] first_at;
  logic [3:0][3:0] second_at;

  // The key is the score with its sign bit inverted, then the inverted expert number, so that an
  // unsigned comparison of keys orders by signed score and then by the lower expert number.
  localparam int KEY_W = SCORE_W + 6;
  localparam int TREE_W = 1 << $clog2(KEY_W);

  // Unsigned a > b by a prefix tree over bit groups, log2(TREE_W) levels deep. Synthesis gives a
  // wide comparison a carry chain, which put 27 levels of logic on the merge's critical path.
  function automatic logic key_greater(input logic [KEY_W-1:0] a, input logic [KEY_W-1:0] b);
    logic [TREE_W-1:0] greater;
    logic [TREE_W-1:0] equal;
    greater = '0;
    equal = '1;
    for (int index = 0; index < KEY_W; index++) begin
      greater[index] = a[index] && !b[index];
      equal[index] = a[index] == b[index];
    end
    // at each level, the group at low takes in the next higher group of the same span
    for (int span = 1; span < TREE_W; span = span * 2) begin
      for (int low = 0; low < TREE_W; low = low + 2 * span) begin
        greater[low] = greater[low + span] || (equal[low + span] && greater[low]);
        equal[low] = equal[low + span] && equal[low];
      end
    end
    return greater[0];
  endfunction

  logic [3:0][KEY_W-1:0] first_key;
  logic [3:0][KEY_W-1:0] second_key;

  for (genvar i = 0; i < 4; i++) begin : g_key
    assign first_key[i] = {!first_score[i][SCORE_W-1], first_score[i][SCORE_W-2:0], ~first_expert[i]};
    assign second_key[i] = {!second_score[i][SCORE_W-1], second_score[i][SCORE_W-2:0], ~second_expert[i]};
  end

  // compare heads
  for (genvar i = 0; i < 4; i++) begin : g_compare_first
    for (genvar j = 0; j < 4; j++) begin : g_compare_second
      if (i + j < 4) begin : g_used
        assign ahead[i][j] = key_greater(first_key[i], second_key[j]);
      end else begin : g_unused
        assign ahead[i][j] = 1'b0;
      end
    end
  end

  // First entry i lands at place k when exactly k - i second entries are ahead of it,
  // and second entry j at place k when exactly k - j first entries are.
  for (genvar k = 0; k < 4; k++) begin : g_place
    for (genvar i = 0; i < 4; i++) begin : g_entry
      if (i == k) begin : g_head
        assign first_at[i][k] = ahead[i][0];
        assign second_at[i][k] = !ahead[0][i];
      end else if (i < k) begin : g_behind
        assign first_at[i][k] = ahead[i][k-i] && !ahead[i][k-i-1];
        assign second_at[i][k] = !ahead[k-i][i] && ahead[k-i-1][i];
      end else begin : g_none
        assign first_at[i][k] = 1'b0;
        assign second_at[i][k] = 1'b0;
      end
    end
  end

  // select by place
  for (genvar k = 0; k < 4; k++) begin : g_select
    logic [3:0][SCORE_W-1:0] score_term;

    for (genvar i = 0; i < 4; i++) begin : g_term
      assign score_term[i] = ({SCORE_W{first_at[i][k]}} & first_score[i]) | ({SCORE_W{second_at[i][k]}} & second_score[i]);
    end

    assign merged_score[k] = score_term[0] | score_term[1] | score_term[2] | score_term[3];

    // Pick the expert by a priority chain that ends in second entry k, the only entry left when
    // no other is at place k. Through an AND-OR select the slice number, which every entry of
    // a column shares, would come out as an OR of the selects and stay in registers.
    always_comb begin
      merged_expert[k] = second_expert[k];
      for (int i = 0; i < k; i++) begin
        if (second_at[i][k]) begin
          merged_expert[k] = second_expert[i];
        end
      end
      for (int i = 0; i <= k; i++) begin
        if (first_at[i][k]) begin
          merged_expert[k] = first_expert[i];
        end
      end
    end
  end

endmodule
