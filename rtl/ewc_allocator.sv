// Slot allocator

module ewc_allocator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // demand from the waiting READ
  input  logic        demand_waiting,
  input  logic [12:0] demand_tag,
  input  logic        attach,

  // queued prefetches
  input  logic        select_valid,
  input  logic [2:0]  select_layer,
  input  logic [1:0]  select_rank,
  input  logic [5:0]  select_expert,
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
  input  logic        held_excluded,
  input  logic        held_predicted,

  // fetch resources
  input  logic        demand_id_free,
  input  logic        prefetch_id_free,
  input  logic [2:0]  prefetch_id,
  input  logic        issue_room,

  output logic        fire,
  output logic        fire_demand,
  output logic [5:0]  fire_slot,
  output logic [12:0] fire_tag,
  output logic [2:0]  fire_id,
  output logic        fire_predicted,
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

  // candidate still wanted
  logic live;
  logic resources;
  logic [23:0] layer_prediction;

  always_comb begin
    if (candidate_demand) begin
      live = candidate_valid && demand_waiting && !attach && demand_tag == candidate_tag;
    end else begin
      live = candidate_valid && entry_valid[{candidate_layer, candidate_rank}];
    end

    // prefetches wait while a demand fetch is waiting; nothing is allocated in the
    // cycle a prediction lands, so the prediction's own lookup stays exact
    resources = !pred_valid && issue_room &&
                (candidate_demand ? demand_id_free : (prefetch_id_free && !demand_waiting));

    fire = live && resources && held_ok && (candidate_demand || !held_predicted);
    drop = live && resources && !candidate_demand &&
           ((held_valid && held_excluded) || (held_ok && held_predicted));

    layer_prediction = prediction[candidate_tag[12:10]];
    fire_predicted = candidate_tag[3:0] == 4'd0 && predicted_layers[candidate_tag[12:10]] &&
                     (layer_prediction[5:0] == candidate_tag[9:4] || layer_prediction[11:6] == candidate_tag[9:4] ||
                      layer_prediction[17:12] == candidate_tag[9:4] || layer_prediction[23:18] == candidate_tag[9:4]);
  end

  assign fire_demand = candidate_demand;
  assign fire_slot = held_slot;
  assign fire_tag = candidate_tag;
  assign fire_id = candidate_demand ? 3'd0 : prefetch_id;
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
    end else if (pred_valid) begin
      candidate_valid <= 1'b0;
    end else if (demand_waiting && !attach && !(fire && candidate_demand)) begin
      candidate_valid <= 1'b1;
      candidate_demand <= 1'b1;
      candidate_tag <= demand_tag;
    end else if (live && !candidate_demand && !fire && !drop) begin
      // a prefetch that waits for a victim or an ID keeps its place, best rank first
      candidate_valid <= 1'b1;
    end else begin
      candidate_valid <= select_valid;
      candidate_demand <= 1'b0;
      candidate_layer <= select_layer;
      candidate_rank <= select_rank;
      candidate_tag <= {select_layer, select_expert, 4'd0};
    end
  end

  // last allocation, compared by the request pipeline and the waiting READ
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_valid <= 1'b0;
      recent_slot <= '0;
      recent_tag <= '0;
    end else begin
      recent_valid <= fire;
      if (fire) begin
        recent_slot <= held_slot;
        recent_tag <= candidate_tag;
      end
    end
  end

endmodule
