// Prefetch queue

module ewc_prefetch_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        pred_valid,
  input  logic [2:0]  pred_layer,
  input  logic [23:0] pred_experts,
  input  logic [3:0]  pred_present,

  input  logic        cancel_valid,
  input  logic [12:0] allocation_tag,
  input  logic        remove_valid,
  input  logic [2:0]  remove_layer,
  input  logic [1:0]  remove_rank,

  input  logic        skip_valid,
  input  logic [2:0]  skip_layer,
  input  logic [1:0]  skip_rank,

  output logic        select_valid,
  output logic [2:0]  select_layer,
  output logic [1:0]  select_rank,
  output logic [5:0]  select_expert,
  output logic        select_cancelled,
  output logic        select_repeat,
  output logic [31:0] entry_valid,

  output logic [2:0]  replaced
);

  logic [7:0][23:0] experts;
  logic [7:0][3:0]  pending;
  logic [2:0]       latest_layer;
  logic [7:0][3:0]  eligible;
  logic [7:0][3:0]  allocation_hit;
  logic [7:0][3:0]  allocation_hit_q;
  logic [7:0][3:0]  cancel_hit;

  // expert banks, one clock gate a layer
  for (genvar l = 0; l < 8; l++) begin : g_layer
    logic load;
    logic gated_clk;
    logic [23:0] experts_q;

    assign load = pred_valid && pred_layer == 3'(l);
    assign experts[l] = experts_q;

    ewc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      experts_q <= pred_experts;
    end
  end

  // Match the allocator's candidate against every entry a cycle before it can cancel one. The
  // experts cannot change in between, because nothing is allocated while a prediction lands.
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      for (int k = 0; k < 4; k++) begin
        allocation_hit[l][k] = allocation_tag[3:0] == 4'd0 && allocation_tag[12:10] == 3'(l) &&
                               experts[l][6*k +: 6] == allocation_tag[9:4];
      end
    end
  end

  always_ff @(posedge clk) begin
    allocation_hit_q <= allocation_hit;
  end

  // entries that the last allocation fetches already
  assign cancel_hit = {32{cancel_valid}} & allocation_hit_q;

  // The entry that the allocation of the cycle before takes is still pending here, since its
  // cancel clears it only at this edge. Leave it out of the replaced count, because its address
  // is issued and counts as a prefetch.
  logic [3:0] replaced_entries;

  assign replaced_entries = pending[pred_layer] & ~cancel_hit[pred_layer];

  // pending flags: replaced by a prediction, cleared by allocation, cancel or drop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      latest_layer <= '0;
      replaced <= '0;
    end else begin
      replaced <= '0;
      for (int l = 0; l < 8; l++) begin
        for (int k = 0; k < 4; k++) begin
          if (cancel_hit[l][k]) begin
            pending[l][k] <= 1'b0;
          end
          if (remove_valid && remove_layer == 3'(l) && remove_rank == 2'(k)) begin
            pending[l][k] <= 1'b0;
          end
        end
      end
      if (pred_valid) begin
        pending[pred_layer] <= ~pred_present;
        latest_layer <= pred_layer;
        replaced <= 3'(replaced_entries[0]) + 3'(replaced_entries[1]) + 3'(replaced_entries[2]) + 3'(replaced_entries[3]);
      end
    end
  end

  // selection: newest prediction first, then the lowest layer, best rank first
  always_comb begin
    eligible = pending;
    if (skip_valid) begin
      eligible[skip_layer][skip_rank] = 1'b0;
    end
    select_valid = 1'b0;
    select_layer = '0;
    select_rank = '0;
    for (int l = 7; l >= 0; l--) begin
      for (int k = 3; k >= 0; k--) begin
        if (eligible[l][k]) begin
          select_valid = 1'b1;
          select_layer = 3'(l);
          select_rank = 2'(k);
        end
      end
    end
    for (int k = 3; k >= 0; k--) begin
      if (eligible[latest_layer][k]) begin
        select_valid = 1'b1;
        select_layer = latest_layer;
        select_rank = 2'(k);
      end
    end
    select_expert = experts[select_layer][6*select_rank +: 6];
    select_cancelled = cancel_hit[select_layer][select_rank];
    select_repeat = allocation_hit[select_layer][select_rank];
  end

  assign entry_valid = pending;

endmodule
