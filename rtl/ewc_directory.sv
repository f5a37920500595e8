// Slot directory

module ewc_directory
  import ewc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  input  logic                    alloc_valid,
  input  logic [SLOTS-1:0]        alloc_onehot,
  input  logic [SLOTS-1:0]        alloc_candidates,
  input  logic [12:0]             alloc_tag,
  input  logic                    alloc_predicted,
  input  logic                    alloc_demand,

  input  logic                    complete_valid,
  input  logic [5:0]              complete_slot,
  input  logic                    complete_error,

  input  logic [SLOTS-1:0]        use_start,
  input  logic [SLOTS-1:0]        in_use_add,
  input  logic [SLOTS-1:0]        in_use_remove,
  input  logic                    decay,

  input  logic                    pred_valid,
  input  logic [2:0]              pred_layer,
  input  logic [23:0]             pred_experts,
  input  logic [2:0]              pred_layer_next,
  output logic [3:0]              pred_present,
  output logic [SLOTS-1:0]        released_slots,

  output logic [SLOTS-1:0]        valid_slots,
  output logic [SLOTS-1:0]        filling_slots,
  output logic [SLOTS-1:0]        predicted_slots,
  output logic [SLOTS-1:0]        predicted_next,
  output logic [SLOTS-1:0]        in_use_slots,
  output logic [SLOTS-1:0][12:0]  slot_tag,
  output logic [SLOTS-1:0][7:0]   slot_count
);

  logic [SLOTS-1:0][3:0] expert_equal;
  logic [SLOTS-1:0][3:0] expert_match;
  logic [SLOTS-1:0]      layer_match;
  logic [SLOTS-1:0]      layer_next_match;
  logic [SLOTS-1:0]      layer_next_q;

  // prediction lookup of the four experts at tile 0
  always_comb begin
    pred_present = '0;
    for (int s = 0; s < SLOTS; s++) begin
      layer_match[s] = (valid_slots[s] || filling_slots[s]) && slot_tag[s][12:10] == pred_layer && slot_tag[s][3:0] == 4'd0;
      for (int k = 0; k < 4; k++) begin
        expert_equal[s][k] = slot_tag[s][9:4] == pred_experts[6*k +: 6];
        expert_match[s][k] = layer_match[s] && expert_equal[s][k];
      end
      pred_present = pred_present | expert_match[s];
    end
  end

  // The layer match of the prediction that lands in the next cycle, registered for the victim
  // search's keys. It differs from the landing cycle's own match only in slots written or
  // emptied at the edge between, which are filling or invalid then and so never ranked on
  // their predicted flag.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      layer_next_match[s] = (valid_slots[s] || filling_slots[s]) && slot_tag[s][12:10] == pred_layer_next && slot_tag[s][3:0] == 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    layer_next_q <= layer_next_match;
  end

  // slots whose predicted flag the landing prediction clears
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      released_slots[s] = pred_valid && layer_match[s] && predicted_slots[s] && expert_match[s] == 4'd0;
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic written;
    logic completed;
    logic predicted_update;
    logic enable;
    logic gated_clk;
    logic [7:0] halved;
    logic [1:0] in_use_next;
    logic       valid_q;
    logic       filling_q;
    logic       predicted_q;
    logic [7:0] count_q;
    logic [1:0] in_use_q;
    logic [12:0] tag_q;

    assign written = alloc_valid && alloc_onehot[s];
    assign completed = complete_valid && complete_slot == 6'(s);
    assign predicted_update = pred_valid && layer_match[s];

    // Open the gate for every slot that the allocation may take, and let the registers hold
    // on their D side. The allocation decides too late in the cycle for a gate enable.
    assign enable = !rst_n || alloc_candidates[s] || completed || predicted_update || use_start[s] || in_use_add[s] || in_use_remove[s] || decay;

    ewc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    // Halve and count in one step. Both the halved and the whole count are counted up first and
    // the decay chooses last, because it reaches all 512 count bits and arrives late. A halved
    // count is at most 127, so only the whole count saturates.
    logic [7:0] whole_next;
    logic [7:0] half_next;

    always_comb begin
      whole_next = count_q;
      if (use_start[s] && count_q != 8'hff) begin
        whole_next = count_q + 8'd1;
      end
      half_next = {1'b0, count_q[7:1]} + 8'(use_start[s]);
      halved = decay ? half_next : whole_next;
      in_use_next = in_use_q + {1'b0, in_use_add[s]} - {1'b0, in_use_remove[s]};
    end

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        filling_q <= 1'b0;
        predicted_q <= 1'b0;
        count_q <= '0;
        in_use_q <= '0;
      end else if (written) begin
        valid_q <= 1'b0;
        filling_q <= 1'b1;
        predicted_q <= alloc_predicted;
        count_q <= '0;
        in_use_q <= {1'b0, alloc_demand};
      end else begin
        in_use_q <= in_use_next;
        count_q <= halved;
        if (predicted_update) begin
          predicted_q <= |expert_match[s];
        end

        // an error leaves the in-use count to the READ that waited on the tile
        if (completed && complete_error) begin
          valid_q <= 1'b0;
          filling_q <= 1'b0;
          predicted_q <= 1'b0;
          count_q <= '0;
        end else if (completed) begin
          valid_q <= 1'b1;
          filling_q <= 1'b0;
        end
      end
    end

    // Tags need no reset, every compare is qualified by the state. Their gate keeps the late
    // enable, because a D-side hold would put a multiplexer on each of the 832 tag bits.
    logic tag_clk;

    ewc_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (written),
      .test_enable (test_enable),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag_q <= alloc_tag;
    end

    assign valid_slots[s] = valid_q;
    assign filling_slots[s] = filling_q;
    assign predicted_slots[s] = predicted_q;
    // the flag as a prediction landing in this cycle leaves it, for the victim search's keys
    assign predicted_next[s] = (pred_valid && layer_next_q[s]) ? |expert_equal[s] : predicted_q;
    assign slot_count[s] = count_q;
    assign slot_tag[s] = tag_q;
    assign in_use_slots[s] = in_use_q != 2'd0;
  end

  // one copy of a tile at most, and every allocation inside the open gates
`ifndef SYNTHESIS
  // Check only after a reset has been seen, because gate-level runs start
  // every register at random and some checks would fire before the first reset.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && alloc_valid) begin
      assert ((alloc_onehot & ~alloc_candidates) == '0);
    end
  end

  // the registered match of the landing layer agrees with the landing cycle's own on valid slots
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && pred_valid) begin
      assert (((layer_next_q ^ layer_match) & valid_slots) == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      for (int a = 0; a < SLOTS; a++) begin
        for (int b = a + 1; b < SLOTS; b++) begin
          assert (!((valid_slots[a] || filling_slots[a]) && (valid_slots[b] || filling_slots[b]) && slot_tag[a] == slot_tag[b]));
        end
      end
    end
  end
`endif

endmodule
