// Tile control

module ewc_tile_control
  import ewc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         cfg_ready,
  input  logic         cfg_fetch_enable,
  input  logic [39:10] cfg_weight_base,
  input  logic [15:0]  cfg_decay_tokens,
  input  logic         token_accepted,

  input  logic         pred_valid,
  input  logic [2:0]   pred_layer,
  input  logic [23:0]  pred_experts,
  input  logic [2:0]   pred_layer_next,

  input  logic         req_valid,
  input  logic [1:0]   req_op,
  input  logic [2:0]   req_layer,
  input  logic [23:0]  req_data,
  output logic         req_stall,

  output logic [7:0]   slice_rd_valid,
  output logic [7:0]   slice_rd_row,
  output logic         beat_valid,
  output logic         beat_last,

  output logic [7:0]   slice_fill_valid,
  output logic [7:0]   slice_fill_row,
  output logic [255:0] slice_fill_data,

  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [3:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [3:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  output logic         ev_read,
  output logic         ev_hit,
  output logic         ev_demand_fetch,
  output logic         ev_prefetch,
  output logic         ev_prefetch_drop,
  output logic [2:0]   ev_prefetch_replaced,
  output logic         ev_axi_error,
  output logic         ev_orphan_beat,
  output logic         ev_reserved_op
);

  // directory view
  logic [SLOTS-1:0]       valid_slots;
  logic [SLOTS-1:0]       filling_slots;
  logic [SLOTS-1:0]       predicted_slots;
  logic [SLOTS-1:0]       predicted_next;
  logic [SLOTS-1:0]       in_use_slots;
  logic [SLOTS-1:0][12:0] slot_tag;
  logic [SLOTS-1:0][7:0]  slot_count;
  logic                   request_read;
  logic [12:0]            request_tag;
  logic [SLOTS-1:0]       hit_pending;
  logic [SLOTS-1:0]       use_start;
  logic [SLOTS-1:0]       in_use_add;
  logic [SLOTS-1:0]       in_use_remove;
  logic [3:0]             pred_present;
  logic [SLOTS-1:0]       released_slots;

  // allocation
  logic        fire;
  logic        fire_demand;
  logic [5:0]  fire_slot;
  logic [SLOTS-1:0] fire_onehot;
  logic [12:0] fire_tag;
  logic        fire_predicted;
  logic        drop;
  logic [2:0]  drop_layer;
  logic [1:0]  drop_rank;
  logic        recent_valid;
  logic [5:0]  recent_slot;
  logic [12:0] recent_tag;
  logic        demand_waiting;
  logic [12:0] demand_tag;
  logic        demand_tag_kept;
  logic        attach;

  // victim
  logic       held_valid;
  logic       held_ok;
  logic [5:0] held_slot;
  logic [SLOTS-1:0] held_onehot;
  logic       held_excluded;
  logic       held_predicted;
  logic       held_used;
  logic       spare_ok;
  logic [5:0] spare_slot;
  logic [SLOTS-1:0] spare_onehot;
  logic       spare_used;

  // queue
  logic        select_valid;
  logic [2:0]  select_layer;
  logic [1:0]  select_rank;
  logic [5:0]  select_expert;
  logic        select_cancelled;
  logic        select_repeat;
  logic [31:0] entry_valid;
  logic        skip_valid;
  logic [2:0]  skip_layer;
  logic [1:0]  skip_rank;

  // fill side
  logic        issue_valid;
  logic [2:0]  issue_id;
  logic [5:0]  issue_slot;
  logic [39:10] issue_address;
  logic        issue_taken;
  logic        complete_valid;
  logic [5:0]  complete_slot;
  logic        complete_error;
  logic        end_valid;
  logic [2:0]  end_id;
  logic        taken_valid;
  logic        done_valid;
  logic [5:0]  done_slot;
  logic        done_error;
  logic        ended_valid;
  logic [2:0]  ended_id;

  // Give each part its own copy of the synchronized reset, one stage after the synchronizer
  // like every other copy. The copies are kept, because synthesis merges equal registers.
  logic reset_copy_control_q;
  logic reset_copy_request_q;
  logic reset_copy_directory_q;
  logic reset_copy_victim_q;
  logic reset_copy_queue_q;
  logic reset_copy_allocator_q;
  logic reset_copy_fill_q;

  (* keep *) always_ff @(posedge clk) begin
    reset_copy_control_q <= rst_n;
  end

  (* keep *) always_ff @(posedge clk) begin
    reset_copy_request_q <= rst_n;
  end

  (* keep *) always_ff @(posedge clk) begin
    reset_copy_directory_q <= rst_n;
  end

  (* keep *) always_ff @(posedge clk) begin
    reset_copy_victim_q <= rst_n;
  end

  (* keep *) always_ff @(posedge clk) begin
    reset_copy_queue_q <= rst_n;
  end

  (* keep *) always_ff @(posedge clk) begin
    reset_copy_allocator_q <= rst_n;
  end

  (* keep *) always_ff @(posedge clk) begin
    reset_copy_fill_q <= rst_n;
  end

  // decay: counts halve every DECAY.TOKENS accepted sketches
  logic [15:0] token_count;
  logic        decay;

  always_ff @(posedge clk) begin
    if (!reset_copy_control_q) begin
      token_count <= '0;
      decay <= 1'b0;
    end else begin
      decay <= 1'b0;
      if (token_accepted && cfg_decay_tokens != 16'd0) begin
        if (token_count + 16'd1 >= cfg_decay_tokens) begin
          token_count <= '0;
          decay <= 1'b1;
        end else begin
          token_count <= token_count + 16'd1;
        end
      end
    end
  end

  ewc_request_pipe u_request_pipe (
    .clk             (clk),
    .rst_n           (reset_copy_request_q),
    .test_enable     (test_enable),
    .cfg_ready       (cfg_ready),
    .req_valid       (req_valid),
    .req_op          (req_op),
    .req_layer       (req_layer),
    .req_data        (req_data),
    .req_stall       (req_stall),
    .valid_slots     (valid_slots),
    .filling_slots   (filling_slots),
    .slot_tag        (slot_tag),
    .request_read    (request_read),
    .request_tag     (request_tag),
    .hit_pending     (hit_pending),
    .use_start       (use_start),
    .in_use_add      (in_use_add),
    .in_use_remove   (in_use_remove),
    .recent_valid    (recent_valid),
    .recent_slot     (recent_slot),
    .recent_tag      (recent_tag),
    .fire_tag        (fire_tag),
    .demand_fire     (fire && fire_demand),
    .fire_slot       (fire_slot),
    .fire_onehot     (fire_onehot),
    .demand_waiting  (demand_waiting),
    .demand_tag      (demand_tag),
    .demand_tag_kept (demand_tag_kept),
    .attach          (attach),
    .slice_rd_valid  (slice_rd_valid),
    .slice_rd_row    (slice_rd_row),
    .beat_valid      (beat_valid),
    .beat_last       (beat_last),
    .ev_read         (ev_read),
    .ev_hit          (ev_hit),
    .ev_reserved_op  (ev_reserved_op)
  );

  ewc_directory u_directory (
    .clk             (clk),
    .rst_n           (reset_copy_directory_q),
    .test_enable     (test_enable),
    .alloc_valid     (fire),
    .alloc_onehot    (fire_onehot),
    .alloc_candidates (held_onehot | spare_onehot),
    .alloc_tag       (fire_tag),
    .alloc_predicted (fire_predicted),
    .alloc_demand    (fire_demand),
    .complete_valid  (done_valid),
    .complete_slot   (done_slot),
    .complete_error  (done_error),
    .use_start       (use_start),
    .in_use_add      (in_use_add),
    .in_use_remove   (in_use_remove),
    .decay           (decay),
    .pred_valid      (pred_valid),
    .pred_layer      (pred_layer),
    .pred_experts    (pred_experts),
    .pred_layer_next (pred_layer_next),
    .pred_present    (pred_present),
    .released_slots  (released_slots),
    .valid_slots     (valid_slots),
    .filling_slots   (filling_slots),
    .predicted_slots (predicted_slots),
    .predicted_next  (predicted_next),
    .in_use_slots    (in_use_slots),
    .slot_tag        (slot_tag),
    .slot_count      (slot_count)
  );

  ewc_victim_search u_victim_search (
    .clk             (clk),
    .rst_n           (reset_copy_victim_q),
    .valid_slots     (valid_slots),
    .filling_slots   (filling_slots),
    .predicted_slots (predicted_slots),
    .predicted_next  (predicted_next),
    .in_use_slots    (in_use_slots),
    .slot_tag        (slot_tag),
    .slot_count      (slot_count),
    .decay           (decay),
    .request_read    (request_read),
    .request_tag     (request_tag),
    .hit_pending     (hit_pending),
    .landing         (pred_valid),
    .released_slots  (released_slots),
    .spare_used      (spare_used),
    .consume         (held_used),
    .recent_valid    (recent_valid),
    .recent_slot     (recent_slot),
    .held_valid      (held_valid),
    .held_ok         (held_ok),
    .held_slot       (held_slot),
    .held_onehot     (held_onehot),
    .held_excluded   (held_excluded),
    .held_predicted  (held_predicted),
    .spare_ok        (spare_ok),
    .spare_slot      (spare_slot),
    .spare_onehot    (spare_onehot)
  );

  ewc_prefetch_queue u_prefetch_queue (
    .clk           (clk),
    .rst_n         (reset_copy_queue_q),
    .test_enable   (test_enable),
    .pred_valid    (pred_valid),
    .pred_layer    (pred_layer),
    .pred_experts  (pred_experts),
    .pred_present  (pred_present),
    .cancel_valid  (recent_valid),
    .allocation_tag (fire_tag),
    .remove_valid  (drop),
    .remove_layer  (drop_layer),
    .remove_rank   (drop_rank),
    .skip_valid    (skip_valid),
    .skip_layer    (skip_layer),
    .skip_rank     (skip_rank),
    .select_valid  (select_valid),
    .select_layer  (select_layer),
    .select_rank   (select_rank),
    .select_expert (select_expert),
    .select_cancelled (select_cancelled),
    .select_repeat (select_repeat),
    .entry_valid   (entry_valid),
    .replaced      (ev_prefetch_replaced)
  );

  ewc_allocator u_allocator (
    .clk              (clk),
    .rst_n            (reset_copy_allocator_q),
    .test_enable      (test_enable),
    .cfg_fetch_enable (cfg_fetch_enable),
    .cfg_weight_base  (cfg_weight_base),
    .demand_waiting   (demand_waiting),
    .demand_tag       (demand_tag),
    .demand_tag_kept  (demand_tag_kept),
    .attach           (attach),
    .select_valid     (select_valid),
    .select_layer     (select_layer),
    .select_rank      (select_rank),
    .select_expert    (select_expert),
    .select_cancelled (select_cancelled),
    .select_repeat    (select_repeat),
    .entry_valid      (entry_valid),
    .skip_valid       (skip_valid),
    .skip_layer       (skip_layer),
    .skip_rank        (skip_rank),
    .pred_valid       (pred_valid),
    .pred_layer       (pred_layer),
    .pred_experts     (pred_experts),
    .held_valid       (held_valid),
    .held_ok          (held_ok),
    .held_slot        (held_slot),
    .held_onehot      (held_onehot),
    .held_excluded    (held_excluded),
    .held_predicted   (held_predicted),
    .spare_ok         (spare_ok),
    .spare_slot       (spare_slot),
    .spare_onehot     (spare_onehot),
    .held_used        (held_used),
    .spare_used       (spare_used),
    .issue_taken      (taken_valid),
    .burst_end        (ended_valid),
    .burst_end_id     (ended_id),
    .fire             (fire),
    .fire_demand      (fire_demand),
    .fire_slot        (fire_slot),
    .fire_onehot      (fire_onehot),
    .fire_tag         (fire_tag),
    .fire_predicted   (fire_predicted),
    .issue_valid      (issue_valid),
    .issue_id         (issue_id),
    .issue_slot       (issue_slot),
    .issue_address    (issue_address),
    .drop             (drop),
    .drop_layer       (drop_layer),
    .drop_rank        (drop_rank),
    .recent_valid     (recent_valid),
    .recent_slot      (recent_slot),
    .recent_tag       (recent_tag)
  );

  ewc_fill_engine u_fill_engine (
    .clk              (clk),
    .rst_n            (reset_copy_fill_q),
    .test_enable      (test_enable),
    .issue_valid      (issue_valid),
    .issue_id         (issue_id),
    .issue_slot       (issue_slot),
    .issue_address    (issue_address),
    .issue_taken      (issue_taken),
    .slice_rd_valid   (slice_rd_valid),
    .complete_valid   (complete_valid),
    .complete_slot    (complete_slot),
    .complete_error   (complete_error),
    .end_valid        (end_valid),
    .end_id           (end_id),
    .slice_fill_valid (slice_fill_valid),
    .slice_fill_row   (slice_fill_row),
    .slice_fill_data  (slice_fill_data),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_arid         (axi_arid),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rid          (axi_rid),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .ev_demand_fetch  (ev_demand_fetch),
    .ev_prefetch      (ev_prefetch),
    .ev_axi_error     (ev_axi_error),
    .ev_orphan_beat   (ev_orphan_beat)
  );

  // Take the fill engine's reports into registers on this side of the die, so that no path
  // runs from its logic across the die into the directory or the allocator.
  always_ff @(posedge clk) begin
    if (!reset_copy_control_q) begin
      taken_valid <= 1'b0;
      done_valid <= 1'b0;
      ended_valid <= 1'b0;
    end else begin
      taken_valid <= issue_taken;
      done_valid <= complete_valid;
      ended_valid <= end_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (complete_valid) begin
      done_slot <= complete_slot;
      done_error <= complete_error;
    end
  end

  always_ff @(posedge clk) begin
    if (end_valid) begin
      ended_id <= end_id;
    end
  end

  // prefetch drops, registered like every other event
  always_ff @(posedge clk) begin
    if (!reset_copy_control_q) begin
      ev_prefetch_drop <= 1'b0;
    end else begin
      ev_prefetch_drop <= drop;
    end
  end

endmodule
