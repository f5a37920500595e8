Route commit, final revision: the top's RTL. make final-rtl applies this to a copy of rtl/ in build/final.

--- a/rtl/ewc_ahb_regs.sv
+++ b/rtl/ewc_ahb_regs.sv
@@ -100,7 +100,7 @@
   // address decode
   assign transfer = ahb_hsel && ahb_htrans[1] && ahb_hready;
   assign in_fabric = ahb_haddr[11:6] == 6'h00;
-  assign in_core = ahb_haddr[11:6] == 6'h04 && ahb_haddr[5:2] < 4'd12;
+  assign in_core = ahb_haddr[11:6] == 6'h04 && ahb_haddr[5:2] < 4'd13;
 
   // A write takes effect at the edge that ends its data phase without wait.
   assign write_now = data_write_q && hreadyout_q;
--- a/rtl/ewc_allocator.sv
+++ b/rtl/ewc_allocator.sv
@@ -45,10 +45,30 @@
   output logic        held_used,
   output logic        spare_used,
 
-  // fill engine: address register taken and last beats accepted, both registered on this side
+  // fill engine: address register taken, last beats accepted and bursts written, all registered on
+  // this side
   input  logic        issue_taken,
   input  logic        burst_end,
   input  logic [2:0]  burst_end_id,
+  input  logic        burst_done,
+  input  logic [2:0]  burst_done_id,
+  output logic        burst_done_kept,
+
+  // COMMIT: the compares of its cycle 2, the notices of cycle 3 and the freed list from edge 4
+  input  logic        commit_valid,
+  input  logic [2:0]  commit_layer,
+  input  logic [23:0] commit_list,
+  input  logic        select_dropped,
+  input  logic [4:1]  notice,
+  input  logic [4:1]  ending_notice,
+  input  logic [SLOTS-1:0] valid_slots,
+  input  logic [SLOTS-1:0] filling_slots,
+  output logic [4:1]  drop_mask,
+  output logic [4:1]  ending_mask,
+  output logic [SLOTS-1:0] free_slots,
+  output logic [SLOTS-1:0] freed_candidates,
+  output logic [7:0]  requeue_valid,
+  output logic [7:0][5:0] requeue_expert,
 
   output logic        fire,
   output logic        fire_demand,
@@ -164,6 +184,201 @@
     end
   end
 
+  // Prefetch table: every prefetch from its allocation until its last beat is accepted, for the
+  // COMMIT's compare. The entry then moves to the ending table and its ID can be given out again.
+  logic [4:1]      dropped;
+  logic [4:1][5:0] table_slot;
+  logic [4:1][2:0] table_layer;
+  logic [4:1][5:0] table_expert;
+  logic            table_clk;
+
+  function automatic logic on_list(logic [23:0] list, logic [5:0] expert);
+    return list[5:0] == expert || list[11:6] == expert || list[17:12] == expert || list[23:18] == expert;
+  endfunction
+
+  // The gate opens on any candidate and the fields hold on their D side, as the issue register does.
+  ewc_clock_gate u_table_gate (
+    .clk         (clk),
+    .enable      (candidate_valid),
+    .test_enable (test_enable),
+    .gated_clk   (table_clk)
+  );
+
+  always_ff @(posedge table_clk) begin
+    for (int i = 1; i < IDS; i++) begin
+      if (fire && fire_id == 3'(i)) begin
+        table_slot[i] <= fire_slot;
+        table_layer[i] <= candidate_tag[12:10];
+        table_expert[i] <= candidate_tag[9:4];
+      end
+    end
+  end
+
+  // Ending table: a prefetch whose last beat is accepted and whose completion report has not come.
+  // READs of its slice can hold that beat back for as long as they last, and its tile stays
+  // droppable until the report, so the COMMIT compares it too. The ID's next burst cannot end
+  // before the report, because its beats follow the held one through the fill register.
+  logic [4:1]      ending_valid;
+  logic [4:1]      ending_dropped;
+  logic [4:1][5:0] ending_slot;
+  logic [4:1][2:0] ending_layer;
+  logic [4:1][5:0] ending_expert;
+  logic            ending_clk;
+
+  ewc_clock_gate u_ending_gate (
+    .clk         (clk),
+    .enable      (burst_end),
+    .test_enable (test_enable),
+    .gated_clk   (ending_clk)
+  );
+
+  always_ff @(posedge ending_clk) begin
+    for (int i = 1; i < IDS; i++) begin
+      if (burst_end_id == 3'(i)) begin
+        ending_slot[i] <= table_slot[i];
+        ending_layer[i] <= table_layer[i];
+        ending_expert[i] <= table_expert[i];
+      end
+    end
+  end
+
+  // cycle 2: entries of the layer off the list and not yet dropped, and the allocation that fires
+  // now; an ending entry whose report arrives now is valid at edge 3 and is kept
+  logic fire_dropped;
+  logic candidate_dropped;
+
+  always_comb begin
+    fire_dropped = commit_valid && fire && !candidate_demand && candidate_tag[12:10] == commit_layer &&
+                   !on_list(commit_list, candidate_tag[9:4]);
+    candidate_dropped = commit_valid && candidate_valid && !candidate_demand && candidate_tag[12:10] == commit_layer &&
+                        !on_list(commit_list, candidate_tag[9:4]);
+    for (int i = 1; i < IDS; i++) begin
+      drop_mask[i] = commit_valid && busy[i] && !dropped[i] && table_layer[i] == commit_layer &&
+                     !on_list(commit_list, table_expert[i]);
+      if (fire_dropped && fire_id == 3'(i)) begin
+        drop_mask[i] = 1'b1;
+      end
+      ending_mask[i] = commit_valid && ending_valid[i] && !ending_dropped[i] && ending_layer[i] == commit_layer &&
+                       !on_list(commit_list, ending_expert[i]) && !(burst_done && burst_done_id == 3'(i));
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      dropped <= '0;
+      ending_valid <= '0;
+      ending_dropped <= '0;
+    end else begin
+      for (int i = 1; i < IDS; i++) begin
+        if (fire && fire_id == 3'(i)) begin
+          dropped[i] <= fire_dropped;
+        end else if (drop_mask[i]) begin
+          dropped[i] <= 1'b1;
+        end
+
+        // an entry that ends in the compare cycle takes that cycle's drop with it
+        if (burst_end && burst_end_id == 3'(i)) begin
+          ending_valid[i] <= 1'b1;
+          ending_dropped[i] <= dropped[i] || drop_mask[i];
+        end else if (burst_done && burst_done_id == 3'(i)) begin
+          ending_valid[i] <= 1'b0;
+        end else if (ending_mask[i]) begin
+          ending_dropped[i] <= 1'b1;
+        end
+      end
+    end
+  end
+
+  // the report of a dropped burst changes no slot
+  always_comb begin
+    burst_done_kept = 1'b1;
+    for (int i = 1; i < IDS; i++) begin
+      if (burst_done_id == 3'(i) && ending_dropped[i]) begin
+        burst_done_kept = 1'b0;
+      end
+    end
+  end
+
+  // cycle 3: decode the slots named by the notices for the free at edge 4
+  always_comb begin
+    free_slots = '0;
+    for (int i = 1; i < IDS; i++) begin
+      if (notice[i]) begin
+        free_slots = free_slots | (SLOTS'(1) << table_slot[i]);
+      end
+      if (ending_notice[i]) begin
+        free_slots = free_slots | (SLOTS'(1) << ending_slot[i]);
+      end
+    end
+  end
+
+  // Freed list, an entry for each prefetch ID's prefetch table entry (0 to 3) and for its ending
+  // entry (4 to 7). The search ranks states up to four cycles old and sees the freed slots from
+  // cycle 8, so until then every allocation takes the lowest entry's freed slot that is still invalid.
+  logic [7:0]      freed_valid;
+  logic [7:0][5:0] freed_slot;
+  logic [7:0][5:0] freed_expert;
+  logic [1:0]      freed_age;
+  logic [7:0]      freed_usable;
+  logic [7:0]      freed_pick;
+  logic            freed_ok;
+  logic [5:0]      freed_slot_first;
+  logic [SLOTS-1:0] freed_onehot_first;
+  logic            freed_load;
+
+  assign freed_load = notice != '0 || ending_notice != '0;
+
+  always_comb begin
+    freed_candidates = '0;
+    freed_pick = '0;
+    freed_ok = 1'b0;
+    freed_slot_first = freed_slot[0];
+    for (int e = 0; e < 8; e++) begin
+      freed_usable[e] = freed_valid[e] && !valid_slots[freed_slot[e]] && !filling_slots[freed_slot[e]];
+      if (freed_valid[e]) begin
+        freed_candidates = freed_candidates | (SLOTS'(1) << freed_slot[e]);
+      end
+    end
+    for (int e = 7; e >= 0; e--) begin
+      if (freed_usable[e]) begin
+        freed_pick = 8'(1) << e;
+        freed_slot_first = freed_slot[e];
+      end
+    end
+    freed_ok = freed_usable != '0;
+    freed_onehot_first = SLOTS'(1) << freed_slot_first;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      freed_valid <= '0;
+      freed_age <= '0;
+    end else if (freed_load) begin
+      freed_valid <= {ending_notice, notice};
+      freed_age <= '0;
+    end else if (freed_age == 2'd3) begin
+      freed_valid <= '0;
+    end else begin
+      freed_age <= freed_age + 2'd1;
+      if (fire && freed_ok) begin
+        freed_valid <= freed_valid & ~freed_pick;
+      end
+    end
+  end
+
+  // The experts are taken with the slots, because an ID that ends at edge 3 can be allocated again
+  // in cycle 3 and change its table entry at edge 4.
+  always_ff @(posedge clk) begin
+    if (freed_load) begin
+      freed_slot <= {ending_slot, table_slot};
+      freed_expert <= {ending_expert, table_expert};
+    end
+  end
+
+  // cycle 4: the freed experts, queued again if a prediction of the layer landed at edge 3 or 4
+  assign requeue_valid = freed_age == 2'd0 ? freed_valid : '0;
+  assign requeue_expert = freed_expert;
+
   // Decide from flags taken when the candidate was loaded, so that no tag compare and no read
   // of the queue stands in front of the allocation. A queue entry can change after the load only
   // through the allocation of the load cycle, which the repeat flag covers, or through the
@@ -185,13 +400,13 @@
     resources = cfg_fetch_enable && !pred_valid && issue_room &&
                 (candidate_demand ? demand_id_free : (prefetch_id_free && !demand_waiting));
 
-    // take the held result if it serves, else the spare
+    // take a freed slot first, then the held result if it serves, else the spare
     held_fits = held_ok && (candidate_demand || !held_predicted);
-    fire = live && resources && (held_fits || spare_ok);
-    drop = live && resources && !candidate_demand && !spare_ok &&
+    fire = live && resources && (freed_ok || held_fits || spare_ok);
+    drop = live && resources && !candidate_demand && !freed_ok && !spare_ok &&
            ((held_valid && held_excluded) || (held_ok && held_predicted));
-    held_used = fire && held_fits;
-    spare_used = fire && !held_fits;
+    held_used = fire && !freed_ok && held_fits;
+    spare_used = fire && !freed_ok && !held_fits;
   end
 
   // A queued prefetch always belongs to its layer's latest prediction, so it is predicted. A
@@ -208,8 +423,8 @@
   assign fire_predicted = candidate_predicted;
 
   assign fire_demand = candidate_demand;
-  assign fire_slot = held_fits ? held_slot : spare_slot;
-  assign fire_onehot = held_fits ? held_onehot : spare_onehot;
+  assign fire_slot = freed_ok ? freed_slot_first : held_fits ? held_slot : spare_slot;
+  assign fire_onehot = freed_ok ? freed_onehot_first : held_fits ? held_onehot : spare_onehot;
   assign fire_tag = candidate_tag;
   assign fire_id = candidate_demand ? 3'd0 : prefetch_id;
 
@@ -270,6 +485,16 @@
       assert (issue_pending != 2'd2);
     end
   end
+
+  // every prefetch report finds its ending entry, and an ID ends again only after its report
+  always_ff @(posedge clk) begin
+    if (rst_n && reset_seen && burst_done && burst_done_id != 3'd0) begin
+      assert (ending_valid[burst_done_id]);
+    end
+    if (rst_n && reset_seen && burst_end && burst_end_id != 3'd0) begin
+      assert (!ending_valid[burst_end_id]);
+    end
+  end
 `endif
   assign drop_layer = candidate_layer;
   assign drop_rank = candidate_rank;
@@ -299,7 +524,7 @@
       candidate_tag <= demand_tag;
       candidate_same <= demand_tag_kept;
       candidate_predicted <= demand_predicted;
-    end else if (live && !candidate_demand && !fire && !drop) begin
+    end else if (live && !candidate_demand && !fire && !drop && !candidate_dropped) begin
       // a prefetch that waits for a victim or an ID keeps its place, best rank first
       candidate_valid <= 1'b1;
     end else begin
@@ -308,7 +533,7 @@
       candidate_layer <= select_layer;
       candidate_rank <= select_rank;
       candidate_tag <= {select_layer, select_expert, 4'd0};
-      candidate_pending <= !select_cancelled;
+      candidate_pending <= !select_cancelled && !select_dropped;
       candidate_repeat <= select_repeat;
       candidate_predicted <= 1'b1;
     end
--- a/rtl/ewc_counters.sv
+++ b/rtl/ewc_counters.sv
@@ -17,6 +17,7 @@
   input  logic        ev_axi_error,
   input  logic        ev_orphan_beat,
   input  logic        ev_reserved_op,
+  input  logic [2:0]  ev_mispredictions,
 
   // prediction
   input  logic        pred_valid,
@@ -29,7 +30,7 @@
   output logic [31:0] read_data
 );
 
-  localparam int COUNTERS = 10;
+  localparam int COUNTERS = 11;
 
   logic [2:0]  increment [COUNTERS];
   logic [31:0] count [COUNTERS];
@@ -52,6 +53,7 @@
   assign increment[7] = {2'b00, ev_axi_error};
   assign increment[8] = {2'b00, ev_orphan_beat};
   assign increment[9] = {2'b00, ev_reserved_op};
+  assign increment[10] = ev_mispredictions;
 
   // 32-bit wrapping counters, in two halves
   for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
@@ -119,6 +121,18 @@
         assert (high_next_q == high_q + 16'd1);
       end
     end
+
+    // every add lands whole, across the wrap too
+    logic [31:0] expected_count;
+    bit          expected_known = 1'b0;
+
+    always_ff @(posedge clk) begin
+      expected_known <= rst_n && reset_seen;
+      expected_count <= count[k] + 32'(increment[k]);
+      if (rst_n && reset_seen && expected_known) begin
+        assert (count[k] == expected_count);
+      end
+    end
 `endif
   end
 
@@ -164,6 +178,7 @@
       4'd9:    read_value = count[8];
       4'd10:   read_value = count[9];
       4'd11:   read_value = {5'd0, prediction_q};
+      4'd12:   read_value = count[10];
       default: read_value = '0;
     endcase
   end
--- a/rtl/ewc_directory.sv
+++ b/rtl/ewc_directory.sv
@@ -18,6 +18,9 @@
   input  logic [5:0]              complete_slot,
   input  logic                    complete_error,
 
+  // slots of prefetches that a COMMIT dropped, freed at its edge 4
+  input  logic [SLOTS-1:0]        free_slots,
+
   input  logic [SLOTS-1:0]        use_start,
   input  logic [SLOTS-1:0]        in_use_add,
   input  logic [SLOTS-1:0]        in_use_remove,
@@ -100,7 +103,8 @@
 
     // Open the gate for every slot that the allocation may take, and let the registers hold
     // on their D side. The allocation decides too late in the cycle for a gate enable.
-    assign enable = !rst_n || alloc_candidates[s] || completed || predicted_update || use_start[s] || in_use_add[s] || in_use_remove[s] || decay;
+    assign enable = !rst_n || alloc_candidates[s] || completed || predicted_update || use_start[s] || in_use_add[s] || in_use_remove[s] || decay ||
+                    free_slots[s];
 
     ewc_clock_gate u_clock_gate (
       .clk         (clk),
@@ -155,6 +159,15 @@
           valid_q <= 1'b1;
           filling_q <= 1'b0;
         end
+
+        // The free wins over a prediction's flag write, because a predicted invalid slot would
+        // rank behind every valid slot and never be given to a prefetch.
+        if (free_slots[s]) begin
+          valid_q <= 1'b0;
+          filling_q <= 1'b0;
+          predicted_q <= 1'b0;
+          count_q <= '0;
+        end
       end
     end
 
@@ -208,6 +221,14 @@
     end
   end
 
+  // a freed slot is filling, and no invalid slot is predicted
+  always_ff @(posedge clk) begin
+    if (rst_n && reset_seen) begin
+      assert ((free_slots & ~filling_slots) == '0);
+      assert ((predicted_slots & ~valid_slots & ~filling_slots) == '0);
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst_n && reset_seen) begin
       for (int a = 0; a < SLOTS; a++) begin
--- a/rtl/ewc_fill_engine.sv
+++ b/rtl/ewc_fill_engine.sv
@@ -12,10 +12,16 @@
   input  logic [39:10] issue_address,
   output logic         issue_taken,
 
+  // drop notices of a COMMIT, from their registers on the far side of the die: bursts still
+  // outstanding, and bursts whose last beat has been accepted
+  input  logic [4:1]   notice,
+  input  logic [4:1]   ending_notice,
+
   // slice reads in this cycle, which win over a fill beat
   input  logic [7:0]   slice_rd_valid,
   output logic         complete_valid,
   output logic [5:0]   complete_slot,
+  output logic [2:0]   complete_id,
   output logic         complete_error,
 
   // a burst's last beat accepted, which frees its ID
@@ -168,6 +174,7 @@
   // and error from the burst table, as it enters, so nothing that it needs later changes when its ID
   // goes to a new burst while the beat still waits.
   logic [1:0]         entry_orphan;
+  logic [1:0][2:0]    entry_id;
   logic [1:0][5:0]    entry_slot;
   logic [1:0][4:0]    entry_beat;
   logic [1:0]         entry_error;
@@ -182,6 +189,8 @@
   logic [5:0]         accept_slot;
   logic [4:0]         accept_beat;
   logic               accept_error;
+  logic               accept_dropped;
+  logic [4:1]         dropped;
 
   always_comb begin
     accept = axi_rvalid && axi_rready;
@@ -190,6 +199,7 @@
     accept_slot = '0;
     accept_beat = '0;
     accept_error = axi_rresp != 2'b00;
+    accept_dropped = 1'b0;
     for (int i = 0; i < IDS; i++) begin
       if (axi_rid == 4'(i)) begin
         accept_slot = burst_slot[i];
@@ -197,6 +207,11 @@
         accept_error = accept_error || failed[i];
       end
     end
+    for (int i = 1; i < IDS; i++) begin
+      if (axi_rid == 4'(i)) begin
+        accept_dropped = dropped[i] || notice[i];
+      end
+    end
   end
 
   // An entry loads in every cycle in which it is the free one behind axi_rready, with or without
@@ -206,6 +221,7 @@
     logic load;
     logic gated_clk;
     logic orphan_q;
+    logic [2:0] id_q;
     logic [5:0] slot_q;
     logic [4:0] beat_q;
     logic error_q;
@@ -214,6 +230,7 @@
 
     assign load = axi_rready && write_pointer == 1'(e);
     assign entry_orphan[e] = orphan_q;
+    assign entry_id[e] = id_q;
     assign entry_slot[e] = slot_q;
     assign entry_beat[e] = beat_q;
     assign entry_error[e] = error_q;
@@ -229,6 +246,7 @@
 
     always_ff @(posedge gated_clk) begin
       orphan_q <= accept_orphan;
+      id_q <= axi_rid[2:0];
       slot_q <= accept_slot;
       beat_q <= accept_beat;
       error_q <= accept_error;
@@ -237,14 +255,83 @@
     end
   end
 
+  // Dropped flags. A notice and an issue for one ID at the same edge mean that the issue is the
+  // dropped allocation, so the notice wins.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      dropped <= '0;
+    end else begin
+      for (int i = 1; i < IDS; i++) begin
+        if (notice[i]) begin
+          dropped[i] <= 1'b1;
+        end else if (issue_valid && issue_id == 3'(i)) begin
+          dropped[i] <= 1'b0;
+        end
+      end
+    end
+  end
+
+  // IDs whose last beat has been accepted, until their next issue
+  logic [4:1] ended;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      ended <= '0;
+    end else begin
+      for (int i = 1; i < IDS; i++) begin
+        if (accept_burst && axi_rlast && axi_rid == 4'(i)) begin
+          ended[i] <= 1'b1;
+        end else if (issue_valid && issue_id == 3'(i)) begin
+          ended[i] <= 1'b0;
+        end
+      end
+    end
+  end
+
+  // Each entry keeps the dropped flag of its own burst, because an issue can give its ID to a new
+  // burst while the beat waits. An entry is current until such an issue. A notice comes before any
+  // issue made after the drop, so it is for the current burst of its ID, and for the issue itself
+  // when both come at one edge. An ending notice is for the burst that ended under its ID, which
+  // holds the entries that are no longer current, or all of them while no issue has followed.
+  logic [1:0] entry_dropped;
+  logic [1:0] entry_current;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      entry_dropped <= '0;
+      entry_current <= '0;
+    end else begin
+      for (int e = 0; e < 2; e++) begin
+        if (axi_rready && write_pointer == 1'(e)) begin
+          entry_dropped[e] <= accept_dropped;
+          entry_current[e] <= 1'b1;
+        end else begin
+          if (issue_valid && issue_id == entry_id[e]) begin
+            entry_current[e] <= 1'b0;
+          end
+          for (int i = 1; i < IDS; i++) begin
+            if (entry_id[e] == 3'(i) && notice[i] && entry_current[e] && !(issue_valid && issue_id == 3'(i))) begin
+              entry_dropped[e] <= 1'b1;
+            end
+            if (entry_id[e] == 3'(i) && ending_notice[i] && (!entry_current[e] || ended[i])) begin
+              entry_dropped[e] <= 1'b1;
+            end
+          end
+        end
+      end
+    end
+  end
+
   // Fill register. Its beat goes to the slice in any cycle in which that slice has no read,
   // and the head beat moves in behind it in the same cycle.
   logic [7:0] fill_pending;
   logic       fill_last;
   logic       fill_error;
   logic [5:0] fill_slot;
+  logic [2:0] fill_id;
   logic       fill_written;
   logic       fill_free;
+  logic       fill_discard;
 
   always_comb begin
     slice_fill_valid = fill_pending & ~slice_rd_valid;
@@ -255,14 +342,18 @@
   // head beat into the fill register
   logic       head_valid;
   logic       head_orphan;
+  logic [2:0] head_id;
   logic [5:0] head_slot;
   logic       head_write;
+  logic       head_dropped;
   logic       pop;
 
   always_comb begin
     head_valid = entry_count != 2'd0;
     head_orphan = entry_orphan[read_pointer];
+    head_id = entry_id[read_pointer];
     head_slot = entry_slot[read_pointer];
+    head_dropped = entry_dropped[read_pointer];
     head_write = head_valid && !head_orphan && fill_free;
     pop = head_write || (head_valid && head_orphan);
   end
@@ -357,15 +448,22 @@
     fill_last <= entry_last[read_pointer];
     fill_error <= entry_error[read_pointer];
     fill_slot <= head_slot;
+    fill_id <= head_id;
   end
 
+  // A beat of a dropped burst passes the fill register for one cycle without a slice write, so it
+  // never waits for a READ. Its last beat still sends the completion report.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       fill_pending <= '0;
-    end else if (head_write) begin
-      fill_pending <= 8'd1 << head_slot[5:3];
-    end else if (fill_written) begin
-      fill_pending <= '0;
+      fill_discard <= 1'b0;
+    end else begin
+      fill_discard <= head_write && head_dropped;
+      if (head_write) begin
+        fill_pending <= head_dropped ? 8'd0 : 8'd1 << head_slot[5:3];
+      end else if (fill_written) begin
+        fill_pending <= '0;
+      end
     end
   end
 
@@ -391,15 +489,16 @@
       complete_valid <= 1'b0;
       ev_axi_error <= 1'b0;
     end else begin
-      complete_valid <= fill_written && fill_last;
+      complete_valid <= (fill_written || fill_discard) && fill_last;
       ev_axi_error <= fill_written && fill_last && fill_error;
     end
   end
 
   always_ff @(posedge clk) begin
-    if (fill_written && fill_last) begin
+    if ((fill_written || fill_discard) && fill_last) begin
       complete_slot <= fill_slot;
-      complete_error <= fill_error;
+      complete_id <= fill_id;
+      complete_error <= fill_error && !fill_discard;
     end
   end
 
--- a/rtl/ewc_prefetch_queue.sv
+++ b/rtl/ewc_prefetch_queue.sv
@@ -20,6 +20,15 @@
   input  logic [2:0]  skip_layer,
   input  logic [1:0]  skip_rank,
 
+  // COMMIT in cycle 2, and the freed experts of its cycle 4
+  input  logic        commit_valid,
+  input  logic [2:0]  commit_layer,
+  input  logic [23:0] commit_list,
+  input  logic [7:0]  requeue_valid,
+  input  logic [7:0][5:0] requeue_expert,
+  output logic [2:0]  commit_misses,
+  output logic        select_dropped,
+
   output logic        select_valid,
   output logic [2:0]  select_layer,
   output logic [1:0]  select_rank,
@@ -60,6 +69,47 @@
     end
   end
 
+  // layers whose bank holds a prediction
+  logic [7:0] predicted_layers;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      predicted_layers <= '0;
+    end else if (pred_valid) begin
+      predicted_layers[pred_layer] <= 1'b1;
+    end
+  end
+
+  // compare the COMMIT's list with the bank of its layer
+  logic [23:0] commit_bank;
+  logic [3:0]  bank_listed;
+  logic [3:0]  list_predicted;
+  logic [3:0]  requeue_rank;
+
+  always_comb begin
+    commit_bank = experts[commit_layer];
+    bank_listed = '0;
+    list_predicted = '0;
+    requeue_rank = '0;
+    for (int k = 0; k < 4; k++) begin
+      for (int j = 0; j < 4; j++) begin
+        if (commit_bank[6*k +: 6] == commit_list[6*j +: 6]) begin
+          bank_listed[k] = 1'b1;
+          list_predicted[j] = 1'b1;
+        end
+      end
+      for (int j = 0; j < 8; j++) begin
+        if (requeue_valid[j] && commit_bank[6*k +: 6] == requeue_expert[j]) begin
+          requeue_rank[k] = 1'b1;
+        end
+      end
+    end
+    if (!predicted_layers[commit_layer]) begin
+      list_predicted = '0;
+    end
+    commit_misses = 3'(!list_predicted[0]) + 3'(!list_predicted[1]) + 3'(!list_predicted[2]) + 3'(!list_predicted[3]);
+  end
+
   // Match the allocator's candidate against every entry a cycle before it can cancel one. The
   // experts cannot change in between, because nothing is allocated while a prediction lands.
   always_comb begin
@@ -93,6 +143,17 @@
       replaced <= '0;
     end else begin
       replaced <= '0;
+
+      // entries of the committed layer off the list go at edge 3, and freed experts come back at edge 5
+      for (int k = 0; k < 4; k++) begin
+        if (commit_valid && !bank_listed[k]) begin
+          pending[commit_layer][k] <= 1'b0;
+        end
+        if (requeue_rank[k]) begin
+          pending[commit_layer][k] <= 1'b1;
+        end
+      end
+
       for (int l = 0; l < 8; l++) begin
         for (int k = 0; k < 4; k++) begin
           if (cancel_hit[l][k]) begin
@@ -139,6 +200,7 @@
     select_expert = experts[select_layer][6*select_rank +: 6];
     select_cancelled = cancel_hit[select_layer][select_rank];
     select_repeat = allocation_hit[select_layer][select_rank];
+    select_dropped = commit_valid && select_layer == commit_layer && !bank_listed[select_rank];
   end
 
   assign entry_valid = pending;
--- a/rtl/ewc_request_pipe.sv
+++ b/rtl/ewc_request_pipe.sv
@@ -11,11 +11,16 @@
   input  logic                   req_valid,
   input  logic [1:0]             req_op,
   input  logic [2:0]             req_layer,
-  // verilator lint_off UNUSEDSIGNAL
   input  logic [23:0]            req_data,
-  // verilator lint_on UNUSEDSIGNAL
   output logic                   req_stall,
 
+  // COMMIT in cycle 1, and the lists that decide a READ's use count
+  output logic                   commit_valid,
+  output logic [2:0]             commit_layer,
+  output logic [23:0]            commit_list,
+  input  logic [7:0]             commit_seen,
+  input  logic [7:0][23:0]       commit_lists,
+
   input  logic [SLOTS-1:0]       valid_slots,
   input  logic [SLOTS-1:0]       filling_slots,
   input  logic [SLOTS-1:0][12:0] slot_tag,
@@ -69,6 +74,48 @@
     tag_q <= {req_layer, req_data[9:0]};
   end
 
+  // COMMIT input registers. The COMMIT compare reads the layer and all 24 data bits, so it takes
+  // its own copy of the pins and the stall, and adds no load to the tag registers above.
+  logic        commit_request_q;
+  logic [1:0]  commit_op_q;
+  logic [2:0]  commit_layer_q;
+  logic [23:0] commit_data_q;
+  logic        commit_stall_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      commit_request_q <= 1'b0;
+    end else begin
+      commit_request_q <= req_valid;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    commit_op_q <= req_op;
+    commit_layer_q <= req_layer;
+    commit_data_q <= req_data;
+    commit_stall_q <= req_stall;
+  end
+
+  assign commit_valid = commit_request_q && !commit_stall_q && commit_op_q == 2'd1;
+  assign commit_layer = commit_layer_q;
+  assign commit_list = commit_data_q;
+
+  // count flag of a READ: its expert is on the layer's list, or the layer has no COMMIT yet
+  logic [23:0] count_list;
+  logic        count1;
+  logic        count2;
+
+  always_comb begin
+    count_list = commit_lists[commit_layer_q];
+    count1 = !commit_seen[commit_layer_q];
+    for (int k = 0; k < 4; k++) begin
+      if (count_list[6*k +: 6] == commit_data_q[9:4]) begin
+        count1 = 1'b1;
+      end
+    end
+  end
+
   // cycle 1: 64-entry compare
   logic             read1;
   logic             reserved1;
@@ -76,7 +123,7 @@
 
   always_comb begin
     read1 = request_q && !stall_seen_q && op_q == 2'd0;
-    reserved1 = request_q && !stall_seen_q && op_q != 2'd0;
+    reserved1 = request_q && !stall_seen_q && op_q[1];
     for (int s = 0; s < SLOTS; s++) begin
       match1[s] = (valid_slots[s] || filling_slots[s]) && slot_tag[s] == tag_q;
     end
@@ -98,6 +145,7 @@
   always_ff @(posedge hit_clk) begin
     hit2 <= match1;
     tag2 <= tag_q;
+    count2 <= count1;
   end
 
   always_ff @(posedge clk) begin
@@ -177,6 +225,7 @@
   logic [5:0] wait_slot_q;
   logic [SLOTS-1:0] wait_onehot_q;
   logic [12:0] wait_tag_q;
+  logic       wait_count_q;
   logic       release_valid;
   logic       release_zero;
   logic       ready_valid_q;
@@ -248,9 +297,9 @@
     end
 
     if (hit_valid) begin
-      use_start = hit_onehot;
+      use_start = {SLOTS{count2}} & hit_onehot;
     end else begin
-      use_start = {SLOTS{release_valid}} & wait_onehot_q;
+      use_start = {SLOTS{release_valid && wait_count_q}} & wait_onehot_q;
     end
 
     // In use ends when the last read command goes out. A stream never starts on the cycle
@@ -324,6 +373,7 @@
       wait_slot_q <= slot2;
       wait_onehot_q <= bypass ? recent_onehot : hit2;
       wait_tag_q <= tag2;
+      wait_count_q <= count2;
     end else if (attach) begin
       wait_slot_q <= recent_slot;
       wait_onehot_q <= recent_onehot;
--- a/rtl/ewc_tile_control.sv
+++ b/rtl/ewc_tile_control.sv
@@ -55,7 +55,8 @@
   output logic [2:0]   ev_prefetch_replaced,
   output logic         ev_axi_error,
   output logic         ev_orphan_beat,
-  output logic         ev_reserved_op
+  output logic         ev_reserved_op,
+  output logic [2:0]   ev_mispredictions
 );
 
   // directory view
@@ -126,16 +127,41 @@
   logic        issue_taken;
   logic        complete_valid;
   logic [5:0]  complete_slot;
+  logic [2:0]  complete_id;
   logic        complete_error;
   logic        end_valid;
   logic [2:0]  end_id;
   logic        taken_valid;
   logic        done_valid;
   logic [5:0]  done_slot;
+  logic [2:0]  done_id;
   logic        done_error;
+  logic        done_kept;
   logic        ended_valid;
   logic [2:0]  ended_id;
 
+  // route commit
+  logic        commit1;
+  logic [2:0]  commit1_layer;
+  logic [23:0] commit1_list;
+  logic        commit2_q;
+  logic [2:0]  commit_layer_q;
+  logic [23:0] commit_list_q;
+  logic [7:0]  commit_seen;
+  logic [7:0][23:0] commit_lists;
+  logic        select_dropped;
+  logic [2:0]  commit_misses;
+  logic [4:1]  drop_mask;
+  logic [4:1]  ending_mask;
+  logic [4:1]  notice_q;
+  logic [4:1]  ending_notice_q;
+  logic [2:0]  misses_q;
+  logic        landing_q;
+  logic [SLOTS-1:0] free_slots;
+  logic [SLOTS-1:0] freed_candidates;
+  logic [7:0]  requeue_valid;
+  logic [7:0][5:0] requeue_expert;
+
   // Give each part its own copy of the synchronized reset, one stage after the synchronizer
   // like every other copy. The copies are kept, because synthesis merges equal registers.
   logic reset_copy_control_q;
@@ -205,6 +231,11 @@
     .req_layer       (req_layer),
     .req_data        (req_data),
     .req_stall       (req_stall),
+    .commit_valid    (commit1),
+    .commit_layer    (commit1_layer),
+    .commit_list     (commit1_list),
+    .commit_seen     (commit_seen),
+    .commit_lists    (commit_lists),
     .valid_slots     (valid_slots),
     .filling_slots   (filling_slots),
     .slot_tag        (slot_tag),
@@ -240,13 +271,14 @@
     .test_enable     (test_enable),
     .alloc_valid     (fire),
     .alloc_onehot    (fire_onehot),
-    .alloc_candidates (held_onehot | spare_onehot),
+    .alloc_candidates (held_onehot | spare_onehot | freed_candidates),
     .alloc_tag       (fire_tag),
     .alloc_predicted (fire_predicted),
     .alloc_demand    (fire_demand),
-    .complete_valid  (done_valid),
+    .complete_valid  (done_valid && done_kept),
     .complete_slot   (done_slot),
     .complete_error  (done_error),
+    .free_slots      (free_slots),
     .use_start       (use_start),
     .in_use_add      (in_use_add),
     .in_use_remove   (in_use_remove),
@@ -313,6 +345,13 @@
     .skip_valid    (skip_valid),
     .skip_layer    (skip_layer),
     .skip_rank     (skip_rank),
+    .commit_valid  (commit2_q),
+    .commit_layer  (commit_layer_q),
+    .commit_list   (commit_list_q),
+    .requeue_valid (landing_q ? requeue_valid : 8'd0),
+    .requeue_expert (requeue_expert),
+    .commit_misses (commit_misses),
+    .select_dropped (select_dropped),
     .select_valid  (select_valid),
     .select_layer  (select_layer),
     .select_rank   (select_rank),
@@ -360,6 +399,23 @@
     .issue_taken      (taken_valid),
     .burst_end        (ended_valid),
     .burst_end_id     (ended_id),
+    .burst_done       (done_valid),
+    .burst_done_id    (done_id),
+    .burst_done_kept  (done_kept),
+    .commit_valid     (commit2_q),
+    .commit_layer     (commit_layer_q),
+    .commit_list      (commit_list_q),
+    .select_dropped   (select_dropped),
+    .notice           (notice_q),
+    .ending_notice    (ending_notice_q),
+    .valid_slots      (valid_slots),
+    .filling_slots    (filling_slots),
+    .drop_mask        (drop_mask),
+    .ending_mask      (ending_mask),
+    .free_slots       (free_slots),
+    .freed_candidates (freed_candidates),
+    .requeue_valid    (requeue_valid),
+    .requeue_expert   (requeue_expert),
     .fire             (fire),
     .fire_demand      (fire_demand),
     .fire_slot        (fire_slot),
@@ -387,9 +443,12 @@
     .issue_slot       (issue_slot),
     .issue_address    (issue_address),
     .issue_taken      (issue_taken),
+    .notice           (notice_q),
+    .ending_notice    (ending_notice_q),
     .slice_rd_valid   (slice_rd_valid),
     .complete_valid   (complete_valid),
     .complete_slot    (complete_slot),
+    .complete_id      (complete_id),
     .complete_error   (complete_error),
     .end_valid        (end_valid),
     .end_id           (end_id),
@@ -432,6 +491,7 @@
   always_ff @(posedge clk) begin
     if (complete_valid) begin
       done_slot <= complete_slot;
+      done_id <= complete_id;
       done_error <= complete_error;
     end
   end
@@ -442,6 +502,67 @@
     end
   end
 
+  // COMMIT at edge 2: its layer and list, and the layer's list for the use counts of later READs
+  always_ff @(posedge clk) begin
+    if (!reset_copy_control_q) begin
+      commit2_q <= 1'b0;
+      commit_seen <= '0;
+    end else begin
+      commit2_q <= commit1;
+      if (commit1) begin
+        commit_seen[commit1_layer] <= 1'b1;
+      end
+    end
+  end
+
+  logic commit_clk;
+
+  ewc_clock_gate u_commit_gate (
+    .clk         (clk),
+    .enable      (commit1),
+    .test_enable (test_enable),
+    .gated_clk   (commit_clk)
+  );
+
+  always_ff @(posedge commit_clk) begin
+    commit_layer_q <= commit1_layer;
+    commit_list_q <= commit1_list;
+    commit_lists[commit1_layer] <= commit1_list;
+  end
+
+  // edge 3: the drop notices for the south band and the fill engine, and the misprediction count
+  always_ff @(posedge clk) begin
+    if (!reset_copy_control_q) begin
+      notice_q <= '0;
+      ending_notice_q <= '0;
+      misses_q <= '0;
+    end else begin
+      notice_q <= commit2_q ? drop_mask : 4'd0;
+      ending_notice_q <= commit2_q ? ending_mask : 4'd0;
+      misses_q <= commit2_q ? commit_misses : 3'd0;
+    end
+  end
+
+  assign ev_mispredictions = misses_q;
+
+  // A prediction of the layer that lands at edge 3 or 4 looked its experts up while the dropped
+  // slots were still filling, so the freed experts that it names are queued again at edge 5.
+  logic landing_now;
+
+  assign landing_now = pred_valid && pred_layer == commit_layer_q;
+
+  always_ff @(posedge clk) begin
+    if (!reset_copy_control_q) begin
+      landing_q <= 1'b0;
+    end else if (commit2_q) begin
+      landing_q <= landing_now;
+    end else if (notice_q != '0 || ending_notice_q != '0) begin
+      landing_q <= landing_q || landing_now;
+    end else begin
+      landing_q <= 1'b0;
+    end
+  end
+
   // prefetch drops, registered like every other event
   always_ff @(posedge clk) begin
     if (!reset_copy_control_q) begin
--- a/rtl/ewc_top.sv
+++ b/rtl/ewc_top.sv
@@ -140,6 +140,7 @@
   logic         ev_axi_error;
   logic         ev_orphan_beat;
   logic         ev_reserved_op;
+  logic [2:0]   ev_mispredictions;
 
   // Synchronize each reset pin into both domains, so each side knows when the other is in reset.
   ewc_reset_sync u_sync_core_reset (
@@ -279,6 +280,7 @@
     .ev_axi_error         (ev_axi_error),
     .ev_orphan_beat       (ev_orphan_beat),
     .ev_reserved_op       (ev_reserved_op),
+    .ev_mispredictions    (ev_mispredictions),
     .pred_valid           (pred_valid),
     .pred_layer           (pred_layer),
     .pred_experts         (pred_experts),
@@ -559,7 +561,8 @@
     .ev_prefetch_replaced (ev_prefetch_replaced),
     .ev_axi_error         (ev_axi_error),
     .ev_orphan_beat       (ev_orphan_beat),
-    .ev_reserved_op       (ev_reserved_op)
+    .ev_reserved_op       (ev_reserved_op),
+    .ev_mispredictions    (ev_mispredictions)
   );
 
   // read return
