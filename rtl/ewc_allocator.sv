// Slot allocator

module ewc_allocator
  import ewc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        cfg_fetch_enable,
  input  logic [39:10] cfg_weight_base,

  // demand from the waiting READ
  input  logic        demand_waiting,
  input  logic [12:0] demand_tag,
  input  logic        demand_tag_kept,
  input  logic        attach,

  // queued prefetches
  input  logic        select_valid,
  input  logic [2:0]  select_layer,
  input  logic [1:0]  select_rank,
  input  logic [5:0]  select_expert,
  input  logic        select_cancelled,
  input  logic        select_repeat,
  input  logic [31:0] entry_valid,
  output logic        skip_valid,
  output logic [2:0]  skip_layer,
  output logic [1:0]  skip_rank,

  // most recent prediction per layer
  input  logic        pred_valid,
  input  logic [2:0]  pred_layer,
  input  logic [23:0] pred_experts,

  // victim
  input  logic        held_valid,
  input  logic        held_ok,
  input  logic [5:0]  held_slot,
  input  logic [SLOTS-1:0] held_onehot,
  input  logic        held_excluded,
  input  logic        held_predicted,
  input  logic        spare_ok,
  input  logic [5:0]  spare_slot,
  input  logic [SLOTS-1:0] spare_onehot,
  output logic        held_used,
  output logic        spare_used,

  // fill engine: address register taken and last beats accepted, both registered on this side
  input  logic        issue_taken,
  input  logic        burst_end,
  input  logic [2:0]  burst_end_id,

  output logic        fire,
  output logic        fire_demand,
  output logic [5:0]  fire_slot,
  output logic [SLOTS-1:0] fire_onehot,
  output logic [12:0] fire_tag,
  output logic        fire_predicted,

  // issue register, read by the fill engine across the die
  output logic        issue_valid,
  output logic [2:0]  issue_id,
  output logic [5:0]  issue_slot,
  output logic [39:10] issue_address,
  output logic        drop,
  output logic [2:0]  drop_layer,
  output logic [1:0]  drop_rank,

  output logic        recent_valid,
  output logic [5:0]  recent_slot,
  output logic [12:0] recent_tag
);

  logic        candidate_valid;
  logic        candidate_demand;
  logic [2:0]  candidate_layer;
  logic [1:0]  candidate_rank;
  logic [12:0] candidate_tag;
  logic        candidate_pending;
  logic        candidate_repeat;
  logic        candidate_same;
  logic        candidate_predicted;
  logic [7:0][23:0] prediction;

  // prediction table, one clock gate a layer
  for (genvar l = 0; l < 8; l++) begin : g_layer
    logic load;
    logic gated_clk;
    logic [23:0] prediction_q;

    assign load = pred_valid && pred_layer == 3'(l);
    assign prediction[l] = prediction_q;

    ewc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      prediction_q <= pred_experts;
    end
  end

  // layers with no prediction since reset predict nothing
  logic [7:0] predicted_layers;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      predicted_layers <= '0;
    end else if (pred_valid) begin
      predicted_layers[pred_layer] <= 1'b1;
    end
  end

  // Burst IDs, 0 for the demand fetch and 1 to 4 for prefetches. An ID is taken at allocation
  // and freed once the fill engine reports its last beat accepted. That beat may still wait for
  // its slice, and the fill engine keeps what it needs.
  localparam int IDS = 5;

  logic [IDS-1:0] busy;
  logic [1:0]     issue_pending;
  logic           demand_id_free;
  logic           prefetch_id_free;
  logic [2:0]     prefetch_id;
  logic [2:0]     fire_id;
  logic           issue_room;

  always_comb begin
    demand_id_free = !busy[0];
    prefetch_id_free = 1'b0;
    prefetch_id = 3'd1;
    for (int i = IDS - 1; i >= 1; i--) begin
      if (!busy[i]) begin
        prefetch_id_free = 1'b1;
        prefetch_id = 3'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      if (burst_end) begin
        busy[burst_end_id] <= 1'b0;
      end
      if (fire) begin
        busy[fire_id] <= 1'b1;
      end
    end
  end

  // The fill engine holds two allocations ahead of its address register. Count them here,
  // released by its registered report, so the room never waits on a path across the die.
  assign issue_room = issue_pending != 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_pending <= '0;
    end else begin
      issue_pending <= issue_pending + 2'(fire) - 2'(issue_taken);
    end
  end

  // Decide from flags taken when the candidate was loaded, so that no tag compare and no read
  // of the queue stands in front of the allocation. A queue entry can change after the load only
  // through the allocation of the load cycle, which the repeat flag covers, or through the
  // candidate's own allocation or drop. The waited tag changes only with a new waiting READ.
  logic live;
  logic resources;
  logic held_fits;
  logic [23:0] layer_prediction;

  always_comb begin
    if (candidate_demand) begin
      live = candidate_valid && demand_waiting && !attach && candidate_same;
    end else begin
      live = candidate_valid && candidate_pending && !(recent_valid && candidate_repeat);
    end

    // prefetches wait while a demand fetch is waiting; nothing is allocated in the
    // cycle a prediction lands, so the prediction's own lookup stays exact
    resources = cfg_fetch_enable && !pred_valid && issue_room &&
                (candidate_demand ? demand_id_free : (prefetch_id_free && !demand_waiting));

    // take the held result if it serves, else the spare
    held_fits = held_ok && (candidate_demand || !held_predicted);
    fire = live && resources && (held_fits || spare_ok);
    drop = live && resources && !candidate_demand && !spare_ok &&
           ((held_valid && held_excluded) || (held_ok && held_predicted));
    held_used = fire && held_fits;
    spare_used = fire && !held_fits;
  end

  // A queued prefetch always belongs to its layer's latest prediction, so it is predicted. A
  // demand tile is looked up when it becomes the candidate; a prediction clears the candidate.
  logic demand_predicted;

  always_comb begin
    layer_prediction = prediction[demand_tag[12:10]];
    demand_predicted = demand_tag[3:0] == 4'd0 && predicted_layers[demand_tag[12:10]] &&
                       (layer_prediction[5:0] == demand_tag[9:4] || layer_prediction[11:6] == demand_tag[9:4] ||
                        layer_prediction[17:12] == demand_tag[9:4] || layer_prediction[23:18] == demand_tag[9:4]);
  end

  assign fire_predicted = candidate_predicted;

  assign fire_demand = candidate_demand;
  assign fire_slot = held_fits ? held_slot : spare_slot;
  assign fire_onehot = held_fits ? held_onehot : spare_onehot;
  assign fire_tag = candidate_tag;
  assign fire_id = candidate_demand ? 3'd0 : prefetch_id;

  // Issue register: ID, slot and the burst address, ready for the fill engine. Its gate opens
  // on any candidate and the register holds on its D side, so that the gate enable needs no fire.
  logic issue_clk;

  ewc_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (candidate_valid),
    .test_enable (test_enable),
    .gated_clk   (issue_clk)
  );

  // Add the tile offset to the base's low bits only and pick the upper bits from two
  // registered copies, so that no 30-bit carry sits behind the allocation.
  logic [39:10] base_q;
  logic [39:23] base_upper_next_q;
  logic [13:0]  offset_sum;

  always_ff @(posedge clk) begin
    base_q <= cfg_weight_base;
    base_upper_next_q <= cfg_weight_base[39:23] + 17'd1;
  end

  assign offset_sum = {1'b0, base_q[22:10]} + {1'b0, candidate_tag};

  always_ff @(posedge issue_clk) begin
    if (fire) begin
      issue_id <= fire_id;
      issue_slot <= fire_slot;
      issue_address <= {offset_sum[13] ? base_upper_next_q : base_q[39:23], offset_sum[12:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= fire;
    end
  end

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
    if (rst_n && reset_seen && fire) begin
      assert (!busy[fire_id]);
      assert (issue_pending != 2'd2);
    end
  end
`endif
  assign drop_layer = candidate_layer;
  assign drop_rank = candidate_rank;

  // the queue skips the entry that the candidate register already holds
  assign skip_valid = candidate_valid && !candidate_demand;
  assign skip_layer = candidate_layer;
  assign skip_rank = candidate_rank;

  // next candidate: the waiting demand first, else the queue's choice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_demand <= 1'b0;
      candidate_layer <= '0;
      candidate_rank <= '0;
      candidate_tag <= '0;
      candidate_pending <= 1'b0;
      candidate_repeat <= 1'b0;
      candidate_same <= 1'b0;
      candidate_predicted <= 1'b0;
    end else if (pred_valid) begin
      candidate_valid <= 1'b0;
    end else if (demand_waiting && !attach && !(fire && candidate_demand)) begin
      candidate_valid <= 1'b1;
      candidate_demand <= 1'b1;
      candidate_tag <= demand_tag;
      candidate_same <= demand_tag_kept;
      candidate_predicted <= demand_predicted;
    end else if (live && !candidate_demand && !fire && !drop) begin
      // a prefetch that waits for a victim or an ID keeps its place, best rank first
      candidate_valid <= 1'b1;
    end else begin
      candidate_valid <= select_valid;
      candidate_demand <= 1'b0;
      candidate_layer <= select_layer;
      candidate_rank <= select_rank;
      candidate_tag <= {select_layer, select_expert, 4'd0};
      candidate_pending <= !select_cancelled;
      candidate_repeat <= select_repeat;
      candidate_predicted <= 1'b1;
    end
  end

  // the flags follow the queue entry, the last allocation and the waited tag
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && candidate_valid && !candidate_demand) begin
      assert (candidate_pending == entry_valid[{candidate_layer, candidate_rank}]);
      assert (!recent_valid || candidate_repeat == (recent_tag == candidate_tag));
    end
    if (rst_n && reset_seen && candidate_valid && candidate_demand) begin
      assert (candidate_same == (demand_tag == candidate_tag));
    end
  end
`endif

  // last allocation, compared by the request pipeline and the waiting READ
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_valid <= 1'b0;
      recent_slot <= '0;
      recent_tag <= '0;
    end else begin
      recent_valid <= fire;
      if (fire) begin
        recent_slot <= fire_slot;
        recent_tag <= candidate_tag;
      end
    end
  end

endmodule
