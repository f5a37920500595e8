Route commit, final revision: the testbench's COMMIT cases. make final-rtl applies this to a copy of tb/ in build/final.

--- a/tb/ewc_tb.sv
+++ b/tb/ewc_tb.sv
@@ -26,6 +26,7 @@
   localparam logic [11:0] REG_ORPHAN_BEATS = 12'h124;
   localparam logic [11:0] REG_RESERVED_OPS = 12'h128;
   localparam logic [11:0] REG_PREDICTION = 12'h12C;
+  localparam logic [11:0] REG_MISPREDICTIONS = 12'h130;
 
   localparam logic [31:0] ID_VALUE = 32'h4557_4331;
   localparam logic [31:0] CTRL_ENABLE = 32'h1;
@@ -36,6 +37,7 @@
   localparam int STATUS_ORPHAN_BEAT = 3;
 
   localparam int OP_READ = 0;
+  localparam int OP_COMMIT = 1;
 
   localparam int AHB_OKAY = 0;
   localparam int AHB_ERROR = 1;
@@ -54,6 +56,8 @@
   // and cannot be ready before its scoring and merge
   localparam int PREDICTION_EARLIEST = TOKEN_CYCLES + 6;
   localparam real RESET_MIN_NS = 20.0;
+  // a prediction lands this many cycles after its sketch is accepted (20 at 32 lanes)
+  localparam int PREDICTION_LANDS = TOKEN_CYCLES + 12;
 
   // pins
 
@@ -349,7 +353,7 @@
     if (address < 12'h100 && !(ahb_data_command.write && address == REG_GATE_ROW) && ahb_data_waits != 0) begin
       fail($sformatf("access to fabric-side address %h waited %0d cycles", address, ahb_data_waits));
     end
-    if (address >= REG_STATUS && address <= REG_PREDICTION && !ahb_data_command.write && (ahb_data_waits < 3 || ahb_data_waits > 7)) begin
+    if (address >= REG_STATUS && address <= REG_MISPREDICTIONS && !ahb_data_command.write && (ahb_data_waits < 3 || ahb_data_waits > 7)) begin
       fail($sformatf("read of core-side address %h waited %0d cycles, not 3 to 7", address, ahb_data_waits));
     end
   endfunction
@@ -660,6 +664,7 @@
     bit deliberate;
     bit race;
     longint not_before;
+    int sketch_mark;
   } request_t;
 
   typedef struct {
@@ -691,6 +696,7 @@
   longint rule_fall_cycle = -100000;
   bit request_deliberate = 0;
   bit request_race_flag = 0;
+  int request_sketch_mark = -1;
   bit request_burst = 0;
   bit previous_burst = 0;
   int reserved_burst = 0;
@@ -723,6 +729,48 @@
     request.deliberate = 0;
     request.race = race;
     request.not_before = not_before;
+    request.sketch_mark = -1;
+    request_queue.push_back(request);
+  endfunction
+
+  // route commit bookkeeping
+  ewc_directory_model commit_view;
+  int layer_sketches [LAYERS];
+  bit commit_order_free = 0;
+  int commits_taken = 0;
+  int unsigned expected_mispredictions = 0;
+  longint last_commit_cycle = -100000;
+  bit dropped_keys [int];
+  int expected_replaced = 0;
+
+  // A COMMIT for the newest token of its layer; the cluster sends it before the next sketch of that layer.
+  function automatic void push_commit(int layer, logic [23:0] list, longint not_before);
+    request_t request;
+    request.op = OP_COMMIT;
+    request.layer = layer;
+    request.expert = 0;
+    request.tile = 0;
+    request.raw = list;
+    request.deliberate = 0;
+    request.race = 0;
+    request.not_before = not_before;
+    request.sketch_mark = layer_sketches[layer];
+    foreach (sketch_queue[index]) request.sketch_mark += int'(sketch_queue[index].layer == layer);
+    request_queue.push_back(request);
+  endfunction
+
+  // A COMMIT in a cycle in which req_stall is high; the block must ignore it.
+  function automatic void push_stalled_commit(int layer, logic [23:0] list, longint not_before);
+    request_t request;
+    request.op = OP_COMMIT;
+    request.layer = layer;
+    request.expert = 0;
+    request.tile = 0;
+    request.raw = list;
+    request.deliberate = 1;
+    request.race = 0;
+    request.not_before = not_before;
+    request.sketch_mark = -1;
     request_queue.push_back(request);
   endfunction
 
@@ -818,6 +866,7 @@
     int beats;
     int error_beat;
     logic [1:0] error_response;
+    bit dropped;
   } burst_t;
 
   burst_t bursts [$];
@@ -859,6 +908,11 @@
   longint last_activity = 0;
   longint prefetch_done_cycle [$];
   int expected_prefetches [$];
+  longint last_beat_cycle [int];
+  int dropped_bursts = 0;
+  int axi_hold_key = -1;
+  longint axi_hold_until = 0;
+  longint axi_arready_from = 0;
 
   // prefetch latency
   int worst_prefetch = -1;
@@ -882,7 +936,7 @@
 
   function automatic bit tile_in_flight(int key);
     foreach (bursts[index]) begin
-      if (bursts[index].key == key) return 1;
+      if (bursts[index].key == key && !bursts[index].dropped) return 1;
     end
     if (fill_cycle.exists(key) && cycle - fill_cycle[key] <= 12) return 1;
     return 0;
@@ -958,9 +1012,9 @@
       if (reads[index].key == key && reads[index].demand_wait) reads[index].demand_wait = 0;
     end
 
-    // Demand fetches go ahead of queued prefetches.
+    // Demand fetches go ahead of queued prefetches, but an allocation that a COMMIT dropped is still presented in its turn.
     foreach (reads[index]) begin
-      if (reads[index].demand_wait && cycle - reads[index].stall_cycle > 8) begin
+      if (reads[index].demand_wait && cycle - reads[index].stall_cycle > 8 && !dropped_keys.exists(key)) begin
         fail($sformatf("prefetch of %s presented while the demand fetch of %s waited", key_name(key), key_name(reads[index].key)));
       end
     end
@@ -977,7 +1031,7 @@
     if (axi_arid > 4) fail($sformatf("AR ID %0d is outside 0 to 4", axi_arid));
     foreach (bursts[index]) begin
       if (bursts[index].id == axi_arid) fail($sformatf("AR ID %0d reused while its burst is outstanding", axi_arid));
-      if (key >= 0 && bursts[index].key == key) fail($sformatf("%s fetched twice while its fill is in flight", key_name(key)));
+      if (key >= 0 && bursts[index].key == key && !bursts[index].dropped) fail($sformatf("%s fetched twice while its fill is in flight", key_name(key)));
     end
     if (key >= 0 && fill_cycle.exists(key) && cycle - fill_cycle[key] <= 2) begin
       fail($sformatf("%s fetched again right after its fill ended", key_name(key)));
@@ -1033,6 +1087,11 @@
     burst.beats = 0;
     burst.error_beat = -1;
     burst.error_response = 2'b00;
+    burst.dropped = 0;
+    if (key >= 0 && axi_arid != 0 && dropped_keys.exists(key)) begin
+      burst.dropped = 1;
+      dropped_keys.delete(key);
+    end
     if (key >= 0 && key == axi_error_key) begin
       burst.error_beat = axi_error_beat;
       burst.error_response = axi_error_response;
@@ -1067,6 +1126,11 @@
     end
     bursts.delete(found);
     if (burst.id != 0) prefetch_done_cycle.push_back(cycle);
+    last_beat_cycle[burst.key] = cycle;
+    if (burst.dropped) begin
+      dropped_bursts++;
+      return;
+    end
     if (burst.error_beat >= 0) begin
       error_bursts++;
       expect_error_status = 1;
@@ -1101,7 +1165,8 @@
     end
     if (axi_gap_percent > 0 && stimulus_range(0, 99) < axi_gap_percent) return;
     foreach (bursts[index]) begin
-      if (bursts[index].ready <= cycle && (!axi_in_order || index == 0)) candidates.push_back(index);
+      if (bursts[index].ready <= cycle && (!axi_in_order || index == 0) &&
+          !(bursts[index].key == axi_hold_key && bursts[index].beats == 31 && cycle + 1 < axi_hold_until)) candidates.push_back(index);
     end
     if (candidates.size() == 0) return;
     pick = candidates[stimulus_range(0, candidates.size() - 1)];
@@ -1161,6 +1226,71 @@
     choose_beat();
   endfunction
 
+  // predictions of each layer by the cycle of their sketch, for the COMMIT's judgement
+  longint layer_accepted [LAYERS][$];
+  logic [23:0] layer_experts [LAYERS][$];
+  bit layer_known [LAYERS][$];
+  bit mispredictions_known = 1;
+
+  function automatic bit listed(logic [23:0] list, int expert);
+    for (int rank = 0; rank < 4; rank++) begin
+      if (ranked_expert(list, rank) == expert) return 1;
+    end
+    return 0;
+  endfunction
+
+  // Judge a COMMIT as the block does at its edge 2, against the newest prediction of its layer that has
+  // landed by then, and mark the prefetch bursts of that layer off the list as dropped.
+  function automatic void commit_taken();
+    int layer;
+    logic [23:0] list;
+    int owner;
+    int key;
+    int dropped [$];
+    layer = int'(req_layer);
+    list = req_data;
+    if (!commit_order_free && request_sketch_mark >= 0) begin
+      assert (layer_sketches[layer] == request_sketch_mark)
+      else $error("cluster model broke the COMMIT order: a later sketch of layer %0d went ahead of its COMMIT", layer);
+    end
+    owner = -1;
+    for (int index = layer_accepted[layer].size() - 1; index >= 0; index--) begin
+      if (owner < 0 && layer_accepted[layer][index] + PREDICTION_LANDS <= cycle + 2) owner = index;
+    end
+    commit_view.has_prediction[layer] = owner >= 0;
+    if (owner >= 0) begin
+      commit_view.latest[layer] = layer_experts[layer][owner];
+      if (!layer_known[layer][owner]) mispredictions_known = 0;
+    end
+    commit_view.commit(layer, list, dropped);
+    expected_mispredictions = commit_view.mispredictions;
+    commits_taken++;
+    last_commit_cycle = cycle;
+    note($sformatf("COMMIT of layer %0d, experts %s, %0d mispredicted against %s", layer, experts_name(list),
+                   commit_view.misses_of(layer, list), owner >= 0 ? experts_name(layer_experts[layer][owner]) : "no prediction"));
+
+    // the reference model's directory drops its filling prefetches of the layer off the list
+    if (directory_checks) begin
+      directory.commit(layer, list, dropped);
+      for (int index = expected_prefetches.size() - 1; index >= 0; index--) begin
+        key = expected_prefetches[index];
+        if (key_layer(key) == layer && !listed(list, key_expert(key))) expected_prefetches.delete(index);
+      end
+    end
+
+    // bursts in flight and an address still presented are dropped for certain
+    foreach (bursts[index]) begin
+      key = bursts[index].key;
+      if (bursts[index].id != 0 && key >= 0 && key_layer(key) == layer && key_tile(key) == 0 && !listed(list, key_expert(key))) begin
+        bursts[index].dropped = 1;
+      end
+    end
+    if (ar_held && ar_held_id != 0) begin
+      key = address_key(expected_base, ar_held_address);
+      if (key >= 0 && key_layer(key) == layer && key_tile(key) == 0 && !listed(list, key_expert(key))) dropped_keys[key] = 1;
+    end
+  endfunction
+
   function automatic void monitor_request();
     read_t entry;
     int slot;
@@ -1181,6 +1311,13 @@
     previous_burst = request_burst;
     last_request_cycle = cycle;
 
+    // A COMMIT raises no stall, but a fabric reset that falls with it does.
+    if (req_op == 2'(OP_COMMIT)) begin
+      commit_taken();
+      if (fabric_rst_n) reserved_watch_until = cycle + 8;
+      return;
+    end
+
     if (req_op != 2'd0) begin
       reserved_sent++;
       expect_reserved_status = 1;
@@ -1366,6 +1503,15 @@
     if (cycle - last_accept < TOKEN_CYCLES) fail($sformatf("sketches accepted %0d cycles apart, at most one every %0d", cycle - last_accept, TOKEN_CYCLES));
     last_accept = cycle;
     tokens_accepted++;
+    layer_sketches[sketch.layer]++;
+    layer_accepted[sketch.layer].push_back(cycle);
+    layer_experts[sketch.layer].push_back(gate.layer_known(sketch.layer) ? gate.predict(sketch.data, sketch.layer) : 24'h0);
+    layer_known[sketch.layer].push_back(gate.layer_known(sketch.layer) && !sketch.has_alternate);
+    if (layer_accepted[sketch.layer].size() > 8) begin
+      void'(layer_accepted[sketch.layer].pop_front());
+      void'(layer_experts[sketch.layer].pop_front());
+      void'(layer_known[sketch.layer].pop_front());
+    end
     if (record_accepts) accept_cycles.push_back(cycle);
 
     token.accepted = cycle;
@@ -1483,6 +1629,7 @@
         req_data <= request.raw;
         request_deliberate <= request.deliberate;
         request_race_flag <= request.race;
+        request_sketch_mark <= request.sketch_mark;
       end else if (burst) begin
         reserved_burst--;
         request_on_pins = 1;
@@ -1526,7 +1673,7 @@
     end else begin
       // Hold arready while an orphan beat of the same ID is offered, since the block classes a beat
       // at the edge it takes it and the order of the two handshakes at one edge is not defined.
-      axi_arready <= stimulus_range(0, 99) < axi_arready_percent && !(r_present && r_burst_id < 0 && axi_arvalid && axi_arid == r_id_next);
+      axi_arready <= stimulus_range(0, 99) < axi_arready_percent && cycle >= axi_arready_from && !(r_present && r_burst_id < 0 && axi_arvalid && axi_arid == r_id_next);
       axi_rvalid <= r_present;
       axi_rid <= r_id_next;
       axi_rdata <= r_data_next;
@@ -1565,6 +1712,18 @@
     expected_prediction = '0;
     prediction_known = 1;
     last_accept = -100000;
+    commit_view.clear();
+    dropped_bursts = 0;
+    expected_mispredictions = 0;
+    mispredictions_known = 1;
+    for (int layer = 0; layer < LAYERS; layer++) begin
+      layer_accepted[layer].delete();
+      layer_experts[layer].delete();
+      layer_known[layer].delete();
+    end
+    commits_taken = 0;
+    dropped_keys.delete();
+    last_beat_cycle.delete();
   endfunction
 
   function automatic void fabric_reset_falls();
@@ -1695,6 +1854,7 @@
     expect_register(REG_ORPHAN_BEATS, 32'(orphan_beats), '1, {where, ": ORPHAN_BEATS"});
     expect_register(REG_RESERVED_OPS, 32'(reserved_sent), '1, {where, ": RESERVED_OPS"});
     if (prediction_known) expect_register(REG_PREDICTION, expected_prediction, 32'h07FF_FFFF, {where, ": PREDICTION"});
+    if (mispredictions_known) expect_register(REG_MISPREDICTIONS, expected_mispredictions, '1, {where, ": MISPREDICTIONS"});
     if (directory_checks && expected_prefetches.size() > 0) begin
       fail($sformatf("%s: %0d prefetches that the reference model expects never issued, first %s", where, expected_prefetches.size(),
                      key_name(expected_prefetches[0])));
@@ -2180,7 +2340,8 @@
     expect_register(REG_PREDICTION, 32'h0, '1, "PREDICTION");
     expect_register(12'h01C, 32'h0, '1, "unmapped 0x01C");
     expect_register(12'h040, 32'h0, '1, "unmapped 0x040");
-    expect_register(12'h130, 32'h0, '1, "unmapped 0x130");
+    expect_register(REG_MISPREDICTIONS, 32'h0, '1, "MISPREDICTIONS");
+    expect_register(12'h134, 32'h0, '1, "unmapped 0x134");
     expect_register(12'hFFC, 32'h0, '1, "unmapped 0xFFC");
     if (!req_stall || sk_ready) fail("with CTRL clear, req_stall must be high and sk_ready low");
 
@@ -3765,10 +3926,702 @@
     check_status(1, "model-checker cases");
 
     check_counters("model-checker cases", 0);
+    commit_cases();
     print_figures();
     print_prefetch_figure();
   endtask
 
+
+  // route commit
+
+  int commit_pool [LAYERS][$];
+  int held_experts [4];
+
+  // Experts of one layer in an order in which any four consecutive ones use different sketch bytes.
+  function automatic void fill_commit_pool(int layer);
+    commit_pool[layer].delete();
+    for (int expert = 0; expert < EXPERTS; expert += 2) commit_pool[layer].push_back(expert);
+    for (int expert = 1; expert < EXPERTS; expert += 2) commit_pool[layer].push_back(expert);
+  endfunction
+
+  function automatic int take_expert(int layer);
+    return commit_pool[layer].pop_front();
+  endfunction
+
+  function automatic int burst_beats(int key);
+    foreach (bursts[index]) begin
+      if (bursts[index].key == key) return bursts[index].beats;
+    end
+    return -1;
+  endfunction
+
+  function automatic int burst_id(int key);
+    foreach (bursts[index]) begin
+      if (bursts[index].key == key) return int'(bursts[index].id);
+    end
+    return -1;
+  endfunction
+
+  task automatic wait_burst_beats(int key, int beats, string name);
+    int guard;
+    guard = 0;
+    while (burst_beats(key) < beats) begin
+      @(posedge core_clk);
+      guard++;
+      if (guard > 2000) begin
+        fail($sformatf("%s: %s never reached beat %0d", name, key_name(key), beats));
+        abort_run = 1;
+        return;
+      end
+    end
+  endtask
+
+  task automatic send_commit(int layer, logic [23:0] list, longint not_before);
+    int earlier;
+    earlier = commits_taken;
+    push_commit(layer, list, not_before);
+    wait_requests_sent();
+    wait_cycles(2);
+    if (commits_taken != earlier + 1) fail($sformatf("the COMMIT of layer %0d was not taken", layer));
+  endtask
+
+  task automatic expect_mispredictions(string where);
+    wait_cycles(4);
+    expect_register(REG_MISPREDICTIONS, expected_mispredictions, '1, {where, ": MISPREDICTIONS"});
+  endtask
+
+  // Forget the expected drops that no address used, once the block is quiet.
+  task automatic settle_drops(string name);
+    wait_quiet(20);
+    dropped_keys.delete();
+    axi_hold_key = -1;
+    axi_arready_from = 0;
+  endtask
+
+  // Layer 2 predicts four experts whose tiles 0 are held, so that each case below misses one expert only.
+  task automatic hold_four(int layer);
+    longint accepted;
+    foreach (held_experts[index]) held_experts[index] = take_expert(layer);
+    send_sketch(layer, select_sketch(held_experts[0], held_experts[1], held_experts[2], held_experts[3]), accepted);
+    settle_drops("holding four experts");
+  endtask
+
+  task automatic commit_without_prediction();
+    note("commit_layer_without_prediction");
+    send_commit(5, pack_experts(1, 2, 3, 4), 0);
+    expect_mispredictions("commit_layer_without_prediction");
+  endtask
+
+  task automatic commit_fresh_start(string name);
+    note($sformatf("%s: core reset for an empty directory", name));
+    wait_quiet(20);
+    @(negedge core_clk);
+    assert_core_reset();
+    #(RESET_MIN_NS);
+    release_core_reset();
+    wait_ready("a core reset");
+    expected_replaced = 0;
+    for (int layer = 0; layer < LAYERS; layer++) fill_commit_pool(layer);
+  endtask
+
+  // A COMMIT whose core-side copy for a read lands around its add: every read sees the value before
+  // or after the add, and never a part of it.
+  task automatic commit_read_during_add();
+    logic [31:0] previous;
+    logic [31:0] value;
+    int tags [$];
+    int status;
+    int waits;
+    bit saw_before;
+    bit saw_after;
+    note("mispredictions_read_during_add");
+    for (int offset = 0; offset < 6; offset++) begin
+      ahb_read(REG_MISPREDICTIONS, previous);
+      push_commit(2, pack_experts(held_experts[0], 21, 23, 25), 0);
+      while (request_queue.size() > 0) @(posedge core_clk);
+      repeat (offset) @(posedge fabric_clk);
+      saw_before = 0;
+      saw_after = 0;
+      for (int index = 0; index < 3; index++) tags.push_back(ahb_post(0, REG_MISPREDICTIONS, '0));
+      foreach (tags[index]) begin
+        ahb_collect(tags[index], status, value, waits);
+        if (value == previous) saw_before = 1;
+        else if (value == previous + 32'd3) saw_after = 1;
+        else fail($sformatf("mispredictions_read_during_add: MISPREDICTIONS read %0d around an add of 3 to %0d", value, previous));
+        if (saw_before && value == previous && index > 0 && saw_after) fail("mispredictions_read_during_add: a read went back to the old value");
+      end
+      tags.delete();
+      expect_mispredictions("mispredictions_read_during_add");
+      wait_cycles(32);
+    end
+  endtask
+
+  // A READ waits on a prefetch; a COMMIT sent against the rule while req_stall is high is ignored. Sent
+  // again after the stall fell, it finds the tile valid. In the legal order the prefetch is dropped.
+  task automatic commit_while_read_waits();
+    longint accepted;
+    int missing;
+    int previous;
+    note("commit_while_read_waits_on_prefetch");
+    missing = take_expert(2);
+    axi_latency_min = 80;
+    axi_latency_max = 80;
+    send_sketch(2, select_sketch(missing, held_experts[1], held_experts[2], held_experts[3]), accepted);
+    wait_prefetch_address(2, missing);
+    push_request(OP_READ, 2, missing, 0, 0, 0);
+    wait_until_stalled();
+    previous = commits_taken;
+    push_stalled_commit(2, pack_experts(held_experts[1], held_experts[2], held_experts[3], 63), reads[reads.size() - 1].request_cycle + 10);
+    wait_reads_done();
+    if (commits_taken != previous) fail("commit_while_read_waits_on_prefetch: a COMMIT sent while req_stall was high was taken");
+    if (last_read_hit) fail("commit_while_read_waits_on_prefetch: the READ of a tile being prefetched hit");
+    expect_mispredictions("commit_while_read_waits_on_prefetch, stalled COMMIT");
+    send_commit(2, pack_experts(held_experts[1], held_experts[2], held_experts[3], 63), 0);
+    expect_mispredictions("commit_while_read_waits_on_prefetch, COMMIT sent again");
+    settle_drops("commit_while_read_waits_on_prefetch");
+    expect_read(2, missing, 0, 1, "commit_while_read_waits_on_prefetch: tile valid before the COMMIT");
+
+    // the legal order: COMMIT first, the READ 32 cycles later misses and fetches again
+    missing = take_expert(2);
+    send_sketch(2, select_sketch(missing, held_experts[1], held_experts[2], held_experts[3]), accepted);
+    wait_prefetch_address(2, missing);
+    send_commit(2, pack_experts(held_experts[1], held_experts[2], held_experts[3], 62), 0);
+    previous = fetch_count(2, missing, 0);
+    expect_read(2, missing, 0, 0, "commit_while_read_waits_on_prefetch: READ after the COMMIT");
+    if (fetch_count(2, missing, 0) != previous + 1) fail("commit_while_read_waits_on_prefetch: the dropped tile was not fetched again on demand");
+    axi_latency_min = 12;
+    axi_latency_max = 12;
+    settle_drops("commit_while_read_waits_on_prefetch");
+    expect_read(2, missing, 0, 1, "commit_while_read_waits_on_prefetch: tile fetched on demand");
+  endtask
+
+  // B's burst is dropped while its beats arrive. A prefetch of another layer takes the freed slot at once
+  // with another ID, and a second COMMIT of the layer follows while the dropped burst still arrives.
+  // Then the same tile is read on demand, racing the dropped burst under ID 0.
+  task automatic commit_drop_mid_burst();
+    longint accepted;
+    longint commit_cycle;
+    int experts [2];
+    int other [4];
+    int key;
+    note("commit_drop_mid_burst_reuse, commit_twice_same_layer, commit_racing_demand_miss");
+    foreach (experts[index]) experts[index] = take_expert(2);
+    foreach (other[index]) other[index] = take_expert(3);
+    axi_latency_min = 12;
+    axi_latency_max = 12;
+    axi_in_order = 0;
+    axi_gap_percent = 85;
+    send_sketch(2, select_sketch(experts[0], experts[1], held_experts[2], held_experts[3]), accepted);
+    key = tile_key(2, experts[1], 0);
+    wait_burst_beats(key, 10, "commit_drop_mid_burst_reuse");
+    commit_cycle = cycle + 40;
+    push_sketch(3, select_sketch(other[0], other[1], other[2], other[3]), commit_cycle - 17);
+    send_commit(2, pack_experts(experts[0], held_experts[2], held_experts[3], 61), commit_cycle);
+    if (dropped_bursts != 0 || burst_beats(key) < 0) fail("commit_drop_mid_burst_reuse: the burst ended before the COMMIT");
+
+    // the second COMMIT of the layer, while the dropped burst arrives and the freed slot fills again
+    send_commit(2, pack_experts(experts[0], held_experts[2], 60, 59), 0);
+    if (burst_beats(key) < 0) fail("commit_twice_same_layer: the dropped burst had ended before the second COMMIT");
+
+    // a demand miss, then the dropped tile itself on demand
+    push_request(OP_READ, 2, experts[0], 3, 0, 0);
+    push_request(OP_READ, 2, experts[1], 0, 0, 0);
+    wait_reads_done();
+    if (last_read_hit) fail("commit_racing_demand_miss: the READ of the dropped tile hit");
+    axi_gap_percent = 0;
+    axi_in_order = 1;
+    settle_drops("commit_drop_mid_burst_reuse");
+    if (orphan_beats != 0) fail("commit_drop_mid_burst_reuse: beats of the dropped burst counted as orphans");
+    if (dropped_bursts != 1) fail($sformatf("commit_drop_mid_burst_reuse: %0d bursts dropped, expected 1", dropped_bursts));
+    foreach (other[index]) expect_read(3, other[index], 0, 1, "commit_drop_mid_burst_reuse: the prefetches after the COMMIT");
+    expect_read(2, experts[0], 3, 1, "commit_drop_mid_burst_reuse: the demand fill");
+    expect_read(2, experts[1], 0, 1, "commit_racing_demand_miss: the tile fetched on demand");
+    expect_read(2, held_experts[3], 0, 1, "commit_twice_same_layer: a tile that the second COMMIT leaves off its list");
+  endtask
+
+  // The COMMIT meets B's prefetch address at the AR handshake or at its allocation. Every case drops it.
+  task automatic commit_on_prefetch_address();
+    longint accepted;
+    longint commit_cycle;
+    int missing;
+    bit judged;
+    note("commit_on_prefetch_address");
+    for (int offset = -3; offset <= 6; offset++) begin
+      missing = take_expert(2);
+      wait_quiet(20);
+      commit_cycle = cycle + 60;
+      if (offset <= 0) axi_arready_from = commit_cycle;
+      push_sketch(2, select_sketch(missing, held_experts[1], held_experts[2], held_experts[3]), commit_cycle + offset - 24);
+      dropped_keys[tile_key(2, missing, 0)] = 1;
+      send_commit(2, pack_experts(held_experts[1], held_experts[2], held_experts[3], 58), commit_cycle);
+      if (last_commit_cycle != commit_cycle) fail($sformatf("commit_on_prefetch_address: the COMMIT went out %0d cycles late", last_commit_cycle - commit_cycle));
+
+      // a prediction that lands after edge 2 is not judged, and its prefetch is kept
+      accepted = layer_accepted[2][layer_accepted[2].size() - 1];
+      judged = accepted + PREDICTION_LANDS <= commit_cycle + 2;
+      if (!judged) dropped_keys.delete(tile_key(2, missing, 0));
+      settle_drops("commit_on_prefetch_address");
+      note($sformatf("address at offset %0d, sketch at %0d: fetched %0d times, first address %0d cycles after the sketch", offset,
+                     accepted - commit_cycle, fetch_count(2, missing, 0), newest_prefetch_latency()));
+      expect_read(2, missing, 0, !judged, $sformatf("commit_on_prefetch_address, address at offset %0d", offset));
+      if (abort_run) return;
+    end
+  endtask
+
+  // B's last beat is held to a chosen cycle around the COMMIT: kept up to cycle -2, dropped from cycle -1.
+  // In cycle 0 a prefetch of another layer may take the freed slot while the dropped report is on its way.
+  task automatic commit_on_last_beat();
+    longint accepted;
+    longint commit_cycle;
+    int missing;
+    int other;
+    int key;
+    bit kept;
+    note("commit_on_last_beat");
+    for (int offset = -4; offset <= 1; offset++) begin
+      missing = take_expert(2);
+      wait_quiet(20);
+      key = tile_key(2, missing, 0);
+      axi_hold_key = key;
+      axi_hold_until = cycle + 100000;
+      send_sketch(2, select_sketch(missing, held_experts[1], held_experts[2], held_experts[3]), accepted);
+      wait_burst_beats(key, 31, "commit_on_last_beat");
+      commit_cycle = cycle + 40;
+      axi_hold_until = commit_cycle + offset;
+      if (offset == 0) begin
+        other = take_expert(3);
+        axi_latency_min = 60;
+        axi_latency_max = 60;
+        push_sketch(3, select_sketch(other, 62, 60, 58), commit_cycle - 17);
+      end
+      send_commit(2, pack_experts(held_experts[1], held_experts[2], held_experts[3], 57), commit_cycle);
+      if (last_beat_cycle.exists(key) && last_beat_cycle[key] != commit_cycle + offset) begin
+        fail($sformatf("commit_on_last_beat: the last beat came %0d cycles after the COMMIT, planned %0d", last_beat_cycle[key] - commit_cycle, offset));
+      end
+      kept = offset <= -2;
+      if (offset == 0) begin
+        push_request(OP_READ, 3, other, 0, 0, 0);
+        wait_reads_done();
+        if (last_read_hit) fail("commit_on_last_beat: the prefetch into the freed slot turned valid before its own beats");
+        axi_latency_min = 12;
+        axi_latency_max = 12;
+      end
+      settle_drops("commit_on_last_beat");
+      expect_read(2, missing, 0, kept, $sformatf("commit_on_last_beat, last beat at offset %0d", offset));
+      if (abort_run) return;
+    end
+  endtask
+
+  // Hits one tile time apart on the prefetch's slice hold its accepted last beat in the fill register, so the
+  // tile is not valid by edge 3 and is dropped, although the beat was accepted long before the COMMIT.
+  // After a core reset the held tiles take slots 0 to 3 and the prefetch slot 4, all in slice 0.
+  task automatic commit_on_held_back_beat();
+    longint accepted;
+    int missing;
+    int key;
+    note("commit_on_last_beat, last beat held back by hits on its slice");
+    missing = take_expert(2);
+    key = tile_key(2, missing, 0);
+    axi_hold_key = key;
+    axi_hold_until = cycle + 100000;
+    send_sketch(2, select_sketch(missing, held_experts[1], held_experts[2], held_experts[3]), accepted);
+    wait_burst_beats(key, 31, "commit_on_last_beat, held back");
+    wait_cycles(8);
+    for (int index = 0; index < 4; index++) push_request(OP_READ, 2, held_experts[index % 2], 0, 0, 0);
+    while (reads.size() == 0 || reads[0].phase != READ_STREAM) @(posedge core_clk);
+    axi_hold_until = cycle + 4;
+    push_commit(2, pack_experts(held_experts[1], held_experts[2], held_experts[3], 51), 0);
+    wait_reads_done();
+    if (!last_beat_cycle.exists(key) || last_commit_cycle - last_beat_cycle[key] < 60) begin
+      fail("commit_on_last_beat, held back: the last beat was not accepted well before the COMMIT");
+    end else begin
+      note($sformatf("last beat accepted %0d cycles before the COMMIT", last_commit_cycle - last_beat_cycle[key]));
+    end
+    settle_drops("commit_on_last_beat, held back");
+    expect_read(2, missing, 0, 0, "commit_on_last_beat: a last beat held back past edge 3");
+  endtask
+
+  // A sketch of the layer accepted S cycles before the COMMIT, for S from -19 to -15: a prediction that
+  // lands by edge 2 is judged, one at edge 3 or 4 queues the dropped expert again at edge 5, and one at
+  // edge 5 looks it up as freed. A last run lands a prediction of another layer at edge 3 instead.
+  task automatic commit_during_merge();
+    longint accepted;
+    longint commit_cycle;
+    int old_experts [4];
+    int new_experts [4];
+    int other [4];
+    int unlisted;
+    int previous;
+    bit judged_new;
+    note("commit_during_merge");
+    axi_latency_min = 70;
+    axi_latency_max = 70;
+    for (int offset = -19; offset <= -14; offset++) begin
+      wait_quiet(20);
+      foreach (old_experts[index]) old_experts[index] = take_expert(4);
+      new_experts[0] = old_experts[0];
+      for (int index = 1; index < 4; index++) new_experts[index] = take_expert(4);
+      unlisted = take_expert(4);
+      send_sketch(4, select_sketch(old_experts[0], old_experts[1], old_experts[2], old_experts[3]), accepted);
+      wait_prefetch_address(4, old_experts[3]);
+
+      // The sketch is taken only in some cycles, so the COMMIT is placed after the sketch's acceptance.
+      send_sketch(4, select_sketch(new_experts[0], new_experts[1], new_experts[2], new_experts[3]), accepted);
+      commit_cycle = accepted - offset;
+      if (offset == -14) begin
+        // the other layer's prediction at edge 3, with the new prediction of this layer landed earlier
+        foreach (other[index]) other[index] = take_expert(3);
+        wait_cycles(10);
+        send_sketch(3, select_sketch(other[0], other[1], other[2], other[3]), accepted);
+        commit_cycle = accepted + 17;
+      end
+      previous = fetch_count(4, old_experts[0], 0);
+      send_commit(4, pack_experts(old_experts[1], old_experts[2], old_experts[3], unlisted), commit_cycle);
+      if (last_commit_cycle != commit_cycle) fail($sformatf("commit_during_merge: the COMMIT went out %0d cycles late", last_commit_cycle - commit_cycle));
+      judged_new = offset <= -18 || offset == -14;
+      settle_drops("commit_during_merge");
+      note($sformatf("sketch %0d cycles before the COMMIT: %0d fetches of the dropped expert", offset, fetch_count(4, old_experts[0], 0) - previous));
+
+      // A prediction judged by the COMMIT loses its queued experts off the list; a later one keeps them,
+      // and a dropped expert that it names is fetched again.
+      for (int index = 1; index < 4; index++) begin
+        if (judged_new && fetch_count(4, new_experts[index], 0) != 0) fail($sformatf("commit_during_merge, offset %0d: a removed prefetch of E%0d issued", offset, new_experts[index]));
+        if (!judged_new && fetch_count(4, new_experts[index], 0) != 1) fail($sformatf("commit_during_merge, offset %0d: E%0d fetched %0d times", offset, new_experts[index], fetch_count(4, new_experts[index], 0)));
+      end
+      if (offset == -14) begin
+        foreach (other[index]) expect_read(3, other[index], 0, 1, "commit_during_merge: the other layer's prediction at edge 3");
+      end
+      expect_read(4, old_experts[0], 0, !judged_new, $sformatf("commit_during_merge, sketch at offset %0d", offset));
+      if (abort_run) return;
+    end
+    axi_latency_min = 12;
+    axi_latency_max = 12;
+  endtask
+
+  // With every prefetch ID busy and four experts of the layer queued, the layer's next prediction lands at
+  // edge 3 (all four count as replaced) or at edge 4 (only those left after the COMMIT count).
+  task automatic commit_queue_replaced();
+    longint accepted;
+    longint commit_cycle;
+    int busy [4];
+    int queued [4];
+    int newer [4];
+    note("commit_queue_replaced, commit under saturation");
+    for (int offset = -17; offset <= -16; offset++) begin
+      wait_quiet(20);
+      axi_latency_min = 150;
+      axi_latency_max = 150;
+      foreach (busy[index]) busy[index] = take_expert(3);
+      foreach (queued[index]) queued[index] = take_expert(5);
+      foreach (newer[index]) newer[index] = take_expert(5);
+      send_sketch(3, select_sketch(busy[0], busy[1], busy[2], busy[3]), accepted);
+      wait_prefetch_address(3, busy[3]);
+      send_sketch(5, select_sketch(queued[0], queued[1], queued[2], queued[3]), accepted);
+      wait_cycles(30);
+      send_sketch(5, select_sketch(newer[0], newer[1], newer[2], newer[3]), accepted);
+      commit_cycle = accepted - offset;
+      send_commit(5, pack_experts(queued[0], queued[1], 55, 53), commit_cycle);
+      if (last_commit_cycle != commit_cycle) fail($sformatf("commit_queue_replaced: the COMMIT went out %0d cycles late", last_commit_cycle - commit_cycle));
+      expected_replaced += offset == -17 ? 4 : 2;
+      axi_latency_min = 12;
+      axi_latency_max = 12;
+      settle_drops("commit_queue_replaced");
+      foreach (queued[index]) begin
+        if (fetch_count(5, queued[index], 0) != 0) fail($sformatf("commit_queue_replaced: the replaced prefetch of E%0d issued", queued[index]));
+      end
+      foreach (newer[index]) begin
+        if (fetch_count(5, newer[index], 0) != 1) fail($sformatf("commit_queue_replaced: E%0d of the newer prediction fetched %0d times", newer[index], fetch_count(5, newer[index], 0)));
+      end
+      expect_register(REG_PREFETCH_REPLACED, 32'(expected_replaced), '1, "commit_queue_replaced: PREFETCH_REPLACED");
+      if (abort_run) return;
+    end
+  endtask
+
+  // With every prefetch ID busy, a COMMIT that lists all four queued experts of the layer, the waiting
+  // candidate last, drops nothing: the queued prefetches still issue once each, best-ranked first.
+  task automatic commit_lists_waiting_candidate();
+    longint accepted;
+    int busy [4];
+    int queued [4];
+    int earlier;
+    note("commit_lists_waiting_candidate");
+    wait_quiet(20);
+    axi_latency_min = 150;
+    axi_latency_max = 150;
+    foreach (busy[index]) busy[index] = take_expert(3);
+    foreach (queued[index]) queued[index] = take_expert(5);
+    send_sketch(3, select_sketch(busy[0], busy[1], busy[2], busy[3]), accepted);
+    wait_prefetch_address(3, busy[3]);
+    send_sketch(5, select_sketch(queued[0], queued[1], queued[2], queued[3]), accepted);
+    wait_cycles(30);
+    earlier = prefetches;
+    send_commit(5, pack_experts(queued[1], queued[2], queued[3], queued[0]), 0);
+    expect_mispredictions("commit_lists_waiting_candidate");
+    if (prefetches != earlier) fail("commit_lists_waiting_candidate: a prefetch issued while every ID was busy");
+    axi_latency_min = 12;
+    axi_latency_max = 12;
+
+    // check the issue order as each address appears
+    for (int rank = 0; rank < 4; rank++) begin
+      wait_prefetch_address(5, queued[rank]);
+      for (int later = rank + 1; later < 4; later++) begin
+        if (fetch_count(5, queued[later], 0) != 0) fail($sformatf("commit_lists_waiting_candidate: E%0d of rank %0d fetched ahead of E%0d of rank %0d",
+                                                                  queued[later], later, queued[rank], rank));
+      end
+      if (abort_run) return;
+    end
+    settle_drops("commit_lists_waiting_candidate");
+    foreach (queued[index]) begin
+      if (fetch_count(5, queued[index], 0) != 1) fail($sformatf("commit_lists_waiting_candidate: E%0d fetched %0d times", queued[index], fetch_count(5, queued[index], 0)));
+    end
+    foreach (queued[index]) expect_read(5, queued[index], 0, 1, "commit_lists_waiting_candidate: a listed prefetch");
+  endtask
+
+  // Dropped addresses still in the fill engine are presented in their turn, ahead of a later demand fetch.
+  task automatic commit_drops_unpresented();
+    longint accepted;
+    int missing [3];
+    int earlier;
+    note("commit_drops_unpresented");
+    wait_quiet(20);
+    foreach (missing[index]) missing[index] = take_expert(2);
+    axi_arready_percent = 0;
+    send_sketch(2, select_sketch(missing[0], missing[1], missing[2], held_experts[3]), accepted);
+    wait_prefetch_address(2, missing[0]);
+    wait_cycles(8);
+    foreach (missing[index]) dropped_keys[tile_key(2, missing[index], 0)] = 1;
+    send_commit(2, pack_experts(held_experts[3], 54, 52, 50), 0);
+    earlier = demand_fetches;
+    push_request(OP_READ, 6, 9, 9, 0, 0);
+    wait_until_stalled();
+    wait_cycles(8);
+    axi_arready_percent = 100;
+    wait_reads_done();
+    settle_drops("commit_drops_unpresented");
+    foreach (missing[index]) begin
+      if (fetch_count(2, missing[index], 0) != 1) fail($sformatf("commit_drops_unpresented: E%0d presented %0d times", missing[index], fetch_count(2, missing[index], 0)));
+    end
+    if (demand_fetches != earlier + 1) fail("commit_drops_unpresented: no demand fetch behind the dropped addresses");
+    foreach (missing[index]) expect_read(2, missing[index], 0, 0, "commit_drops_unpresented: a dropped tile");
+  endtask
+
+  // The sketch of the next token comes before the COMMIT, against the rule: the COMMIT is judged against
+  // that prediction and drops its prefetches off the list.
+  task automatic commit_after_next_sketch();
+    longint accepted;
+    int first [4];
+    int second [4];
+    note("commit_after_next_sketch");
+    wait_quiet(20);
+    foreach (first[index]) first[index] = take_expert(2);
+    foreach (second[index]) second[index] = take_expert(2);
+    send_sketch(2, select_sketch(first[0], first[1], first[2], first[3]), accepted);
+    wait_quiet(20);
+    axi_latency_min = 100;
+    axi_latency_max = 100;
+    push_commit(2, pack_experts(first[0], first[1], first[2], first[3]), 0);
+    request_queue[request_queue.size() - 1].not_before = cycle + 60;
+    commit_order_free = 1;
+    send_sketch(2, select_sketch(second[0], second[1], second[2], second[3]), accepted);
+    wait_requests_sent();
+    wait_cycles(4);
+    commit_order_free = 0;
+    axi_latency_min = 12;
+    axi_latency_max = 12;
+    settle_drops("commit_after_next_sketch");
+    expect_mispredictions("commit_after_next_sketch");
+    foreach (second[index]) expect_read(2, second[index], 0, 0, "commit_after_next_sketch: a prefetch of the later prediction");
+    foreach (first[index]) expect_read(2, first[index], 0, 1, "commit_after_next_sketch: a committed expert");
+  endtask
+
+  // COMMITs in the first cycles after a core reset ends are ignored, and the reset clears what the last
+  // COMMIT and prediction left.
+  task automatic commit_after_core_reset();
+    longint released;
+    note("commit_after_core_reset");
+    send_commit(2, pack_experts(held_experts[0], held_experts[1], 47, 45), 0);
+    expect_mispredictions("commit_after_core_reset, before the reset");
+    wait_quiet(20);
+    @(negedge core_clk);
+    assert_core_reset();
+    #(RESET_MIN_NS);
+    release_core_reset();
+    released = cycle;
+    for (int offset = 0; offset < 6; offset++) push_stalled_commit(2, pack_experts(1, 3, 5, 7), released + offset);
+    wait_requests_sent();
+    wait_ready("a core reset");
+    expect_mispredictions("commit_after_core_reset, after the reset");
+    send_commit(2, pack_experts(held_experts[0], held_experts[1], held_experts[2], held_experts[3]), 0);
+    expect_mispredictions("commit_after_core_reset, COMMIT of a layer predicted before the reset");
+  endtask
+
+  // A COMMIT sent as the fabric reset falls, while req_stall is still low, is taken in full; one sent
+  // once req_stall has risen is ignored. MISPREDICTIONS keeps its value across the fabric reset.
+  task automatic commit_during_fabric_reset();
+    longint accepted;
+    int missing;
+    int earlier;
+    logic [39:0] base;
+    note("commit_during_fabric_reset");
+    base = expected_base;
+    missing = take_expert(2);
+    axi_latency_min = 60;
+    axi_latency_max = 60;
+    send_sketch(2, select_sketch(missing, held_experts[1], held_experts[2], held_experts[3]), accepted);
+    wait_prefetch_address(2, missing);
+    wait_cycles(32);
+    earlier = commits_taken;
+    @(negedge fabric_clk);
+    alternate_base = expected_base;
+    alternate_base_valid = 1;
+    assert_fabric_reset();
+    push_commit(2, pack_experts(held_experts[1], held_experts[2], held_experts[3], 43), 0);
+    push_stalled_commit(2, pack_experts(1, 3, 5, 7), cycle + 12);
+    wait_requests_sent();
+    if (commits_taken != earlier + 1) fail("commit_during_fabric_reset: the COMMIT sent while req_stall was low was not taken");
+    #(RESET_MIN_NS);
+    release_fabric_reset();
+    repeat (4) @(posedge fabric_clk);
+    axi_latency_min = 12;
+    axi_latency_max = 12;
+    configure(base, 0, CTRL_ENABLE | CTRL_PREDICT);
+    settle_drops("commit_during_fabric_reset");
+    expect_mispredictions("commit_during_fabric_reset, after the reset");
+    expect_read(2, missing, 0, 0, "commit_during_fabric_reset: the prefetch dropped as the fabric reset fell");
+  endtask
+
+  // With the reference model's directory: READs raise counts only for committed experts, so the next
+  // misses evict the uncommitted tiles first. The model's victims then decide every READ's outcome.
+  int kept_experts [4];
+
+  task automatic commit_use_counts();
+    note("commit_use_counts");
+    directory_checks = 1;
+
+    // tiles 0 that the next predictions of layers 3 and 4 will name, read often enough to stay
+    foreach (kept_experts[index]) kept_experts[index] = take_expert(index < 2 ? 4 : 3);
+    for (int round = 0; round < 4; round++) begin
+      foreach (kept_experts[index]) push_request(OP_READ, index < 2 ? 4 : 3, kept_experts[index], 0, 0, 0);
+    end
+    wait_reads_done();
+
+    // four tiles of layer 6, then a COMMIT that names two of their experts
+    for (int expert = 1; expert <= 4; expert++) push_request(OP_READ, 6, expert, 1, 0, 0);
+    wait_reads_done();
+    send_commit(6, pack_experts(1, 2, 40, 41), 0);
+    for (int round = 0; round < 4; round++) begin
+      for (int expert = 1; expert <= 4; expert++) push_request(OP_READ, 6, expert, 1, 0, 0);
+      push_request(OP_READ, 6, 40, 1, 0, 0);
+      push_request(OP_READ, 6, 41, 1, 0, 0);
+    end
+    push_request(OP_READ, 6, 3, 2, 0, 0);
+    push_request(OP_READ, 6, 1, 2, 0, 0);
+    wait_reads_done();
+
+    // fill the directory, then miss past it
+    note("commit_use_counts: filling the directory");
+    for (int index = 0; index < 56; index++) push_request(OP_READ, 7, index % 32, 1 + index / 32, 0, 0);
+    wait_reads_done();
+    note($sformatf("the reference model holds %0d valid slots", directory.valid_slots()));
+    for (int index = 0; index < 4; index++) push_request(OP_READ, 7, 40 + index, 5, 0, 0);
+    wait_reads_done();
+    for (int expert = 1; expert <= 4; expert++) begin
+      expect_read(6, expert, 1, directory.find(tile_key(6, expert, 1)) >= 0, "commit_use_counts: tile after the misses");
+    end
+    expect_read(6, 3, 2, directory.find(tile_key(6, 3, 2)) >= 0, "commit_use_counts: tile of a stalled READ off the list");
+    for (int expert = 40; expert <= 41; expert++) begin
+      expect_read(6, expert, 1, directory.find(tile_key(6, expert, 1)) >= 0, "commit_use_counts: tile of an expert listed third or fourth");
+    end
+  endtask
+
+  // With no invalid slot, a COMMIT frees two; the two prefetches allocated in its cycles 4 to 7 take
+  // both freed slots and evict no valid tile. Layers 3 and 4 have no earlier prediction, so neither
+  // prediction releases a predicted flag, and the reference model follows every slot.
+  task automatic commit_frees_two_slots();
+    longint accepted;
+    longint commit_cycle;
+    int freed [2];
+    int fresh [2];
+    int present [$];
+    note("commit_frees_two_slots");
+    note($sformatf("the reference model holds %0d valid slots", directory.valid_slots()));
+    if (directory.valid_slots() != SLOTS) fail("commit_frees_two_slots: the directory is not full");
+    foreach (freed[index]) freed[index] = take_expert(4);
+    foreach (fresh[index]) fresh[index] = take_expert(3);
+    axi_latency_min = 100;
+    axi_latency_max = 100;
+    send_sketch(4, select_sketch(freed[0], freed[1], kept_experts[0], kept_experts[1]), accepted);
+    wait_prefetch_address(4, freed[1]);
+    wait_cycles(10);
+    send_sketch(3, select_sketch(fresh[0], fresh[1], kept_experts[2], kept_experts[3]), accepted);
+    commit_cycle = accepted + 17;
+    send_commit(4, pack_experts(kept_experts[0], kept_experts[1], 48, 46), commit_cycle);
+    if (last_commit_cycle != commit_cycle) fail($sformatf("commit_frees_two_slots: the COMMIT went out %0d cycles late", last_commit_cycle - commit_cycle));
+    axi_latency_min = 12;
+    axi_latency_max = 12;
+    settle_drops("commit_frees_two_slots");
+    for (int slot = 0; slot < SLOTS; slot++) begin
+      if (directory.state[slot] == SLOT_VALID) present.push_back(directory.key[slot]);
+    end
+    note($sformatf("reading the %0d tiles that the reference model holds", present.size()));
+    foreach (present[index]) begin
+      expect_read(key_layer(present[index]), key_expert(present[index]), key_tile(present[index]), 1, "commit_frees_two_slots: a tile held before the COMMIT");
+      if (abort_run) return;
+    end
+  endtask
+
+  task automatic commit_cases();
+    watchdog_us = 400.0;
+    note("route commit cases");
+    load_layer(2, 0);
+    load_layer(3, 0);
+    load_layer(4, 0);
+    load_layer(5, 0);
+
+    commit_fresh_start("commit cases");
+    commit_without_prediction();
+    hold_four(2);
+    commit_read_during_add();
+    commit_while_read_waits();
+    commit_after_core_reset();
+    hold_four(2);
+    commit_during_fabric_reset();
+    if (abort_run) return;
+
+    commit_fresh_start("commit_drop_mid_burst_reuse");
+    hold_four(2);
+    commit_drop_mid_burst();
+    commit_fresh_start("commit_on_prefetch_address");
+    hold_four(2);
+    commit_on_prefetch_address();
+    commit_on_last_beat();
+    commit_fresh_start("commit_on_last_beat, held back");
+    hold_four(2);
+    commit_on_held_back_beat();
+    if (abort_run) return;
+
+    commit_fresh_start("commit_during_merge");
+    commit_during_merge();
+    commit_fresh_start("commit_queue_replaced");
+    commit_queue_replaced();
+    commit_lists_waiting_candidate();
+    commit_fresh_start("commit_drops_unpresented");
+    hold_four(2);
+    commit_drops_unpresented();
+    commit_after_next_sketch();
+    if (abort_run) return;
+
+    commit_fresh_start("commit_use_counts");
+    directory_checks = 1;
+    hold_four(2);
+    commit_use_counts();
+    commit_frees_two_slots();
+    directory_checks = 0;
+
+    check_status(1, "route commit cases");
+    check_counters("route commit cases", expected_replaced);
+  endtask
+
   // dispatch
 
   task automatic run_test();
@@ -3796,6 +4649,7 @@
     gate = new;
     directory = new;
     directory_saved = new;
+    commit_view = new;
     for (int word = 0; word < 8; word++) gate_data_shadow[word] = '0;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("period_ns=%f", core_period_ns));
