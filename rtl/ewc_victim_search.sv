// Victim search

module ewc_victim_search
  import ewc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [SLOTS-1:0]       valid_slots,
  input  logic [SLOTS-1:0]       filling_slots,
  input  logic [SLOTS-1:0]       predicted_slots,
  // the predicted flags as a prediction landing in this cycle leaves them
  input  logic [SLOTS-1:0]       predicted_next,
  input  logic [SLOTS-1:0]       in_use_slots,
  input  logic [SLOTS-1:0][12:0] slot_tag,
  input  logic [SLOTS-1:0][7:0]  slot_count,
  input  logic                   decay,

  // READs that have compared but not yet marked their slot in use
  input  logic                   request_read,
  input  logic [12:0]            request_tag,
  input  logic [SLOTS-1:0]       hit_pending,

  // a prediction lands, and the slots that it leaves unpredicted
  input  logic                   landing,
  input  logic [SLOTS-1:0]       released_slots,
  input  logic                   spare_used,

  input  logic                   consume,
  input  logic                   recent_valid,
  input  logic [5:0]             recent_slot,

  output logic                   held_valid,
  output logic                   held_ok,
  output logic [5:0]             held_slot,
  output logic [SLOTS-1:0]       held_onehot,
  output logic                   held_excluded,
  output logic                   held_predicted,

  output logic                   spare_ok,
  output logic [5:0]             spare_slot,
  output logic [SLOTS-1:0]       spare_onehot
);

  // key: excluded, predicted, valid, count; the lowest key wins, ties to the lower slot
  typedef struct packed {
    logic       excluded;
    logic       predicted;
    logic       valid;
    logic [7:0] count;
  } key_t;

  // A candidate carries its slot's tag from the second stage on, so that the held result and the
  // spare have the tag of their slot without a 64-way select behind the last stage.
  typedef struct packed {
    key_t        key;
    logic [5:0]  slot;
    logic [12:0] tag;
  } candidate_t;

  // the first stage's register: key and slot only
  typedef struct packed {
    key_t       key;
    logic [5:0] slot;
  } ranked_t;

  // A runner-up serves only when it and the result are valid, unpredicted and not excluded, so its
  // key needs only that and the count: among such slots it orders as the full key does, and any
  // other slot ranks behind them in both.
  typedef struct packed {
    logic       bad;
    logic [7:0] count;
  } short_key_t;

  typedef struct packed {
    short_key_t key;
    logic [5:0] slot;
  } runner_t;

  function automatic short_key_t shorten(key_t key);
    shorten.bad = key.excluded || key.predicted || !key.valid;
    shorten.count = key.count;
  endfunction


  // Lowest of four candidates in slot order. The six compares run side by side and a one-hot
  // select follows, which halves the depth of two chained pairwise steps.
  function automatic candidate_t lowest(candidate_t c0, candidate_t c1, candidate_t c2, candidate_t c3);
    logic ahead01;
    logic ahead02;
    logic ahead03;
    logic ahead12;
    logic ahead13;
    logic ahead23;
    logic [3:0] pick;
    candidate_t chosen;

    ahead01 = c0.key <= c1.key;
    ahead02 = c0.key <= c2.key;
    ahead03 = c0.key <= c3.key;
    ahead12 = c1.key <= c2.key;
    ahead13 = c1.key <= c3.key;
    ahead23 = c2.key <= c3.key;
    pick[0] = ahead01 && ahead02 && ahead03;
    pick[1] = !ahead01 && ahead12 && ahead13;
    pick[2] = !ahead02 && !ahead12 && ahead23;
    pick[3] = !ahead03 && !ahead13 && !ahead23;
    chosen.key = ({$bits(key_t){pick[0]}} & c0.key) | ({$bits(key_t){pick[1]}} & c1.key) |
                 ({$bits(key_t){pick[2]}} & c2.key) | ({$bits(key_t){pick[3]}} & c3.key);

    // Pick the slot and its tag by a priority chain that ends in c3. The four slots share their
    // upper bits, which an AND-OR select would turn into an OR of the picks held in registers.
    chosen.slot = c3.slot;
    chosen.tag = c3.tag;
    if (pick[2]) begin
      chosen.slot = c2.slot;
      chosen.tag = c2.tag;
    end
    if (pick[1]) begin
      chosen.slot = c1.slot;
      chosen.tag = c1.tag;
    end
    if (pick[0]) begin
      chosen.slot = c0.slot;
      chosen.tag = c0.tag;
    end
    return chosen;
  endfunction

  // Second-lowest of four keys in slot order: the one that exactly one other is ahead of. The
  // compares are those of lowest(), which synthesis shares. The runner-up carries no tag: a READ
  // in its compare cycle is told apart by the first spare's tag (see the spare below).
  function automatic logic [3:0] second_pick(key_t k0, key_t k1, key_t k2, key_t k3);
    logic ahead01;
    logic ahead02;
    logic ahead03;
    logic ahead12;
    logic ahead13;
    logic ahead23;
    logic [3:0] next;

    ahead01 = k0 <= k1;
    ahead02 = k0 <= k2;
    ahead03 = k0 <= k3;
    ahead12 = k1 <= k2;
    ahead13 = k1 <= k3;
    ahead23 = k2 <= k3;
    next[0] = 2'(!ahead01) + 2'(!ahead02) + 2'(!ahead03) == 2'd1;
    next[1] = 2'(ahead01) + 2'(!ahead12) + 2'(!ahead13) == 2'd1;
    next[2] = 2'(ahead02) + 2'(ahead12) + 2'(!ahead23) == 2'd1;
    next[3] = 2'(ahead03) + 2'(ahead13) + 2'(ahead23) == 2'd1;
    return next;
  endfunction

  function automatic logic [3:0] lowest_pick(key_t k0, key_t k1, key_t k2, key_t k3);
    logic [3:0] pick;
    pick[0] = k0 <= k1 && k0 <= k2 && k0 <= k3;
    pick[1] = !(k0 <= k1) && k1 <= k2 && k1 <= k3;
    pick[2] = !(k0 <= k2) && !(k1 <= k2) && k2 <= k3;
    pick[3] = !(k0 <= k3) && !(k1 <= k3) && !(k2 <= k3);
    return pick;
  endfunction

  function automatic runner_t select4(logic [3:0] pick, runner_t r0, runner_t r1, runner_t r2, runner_t r3);
    return ({$bits(runner_t){pick[0]}} & r0) | ({$bits(runner_t){pick[1]}} & r1) |
           ({$bits(runner_t){pick[2]}} & r2) | ({$bits(runner_t){pick[3]}} & r3);
  endfunction

  // The runner-up of four group winners is the lower of two candidates: the second-lowest winner
  // (beside) and the runner-up of the group that won (behind). Of two equal keys the lower slot
  // comes first.
  function automatic runner_t beside_of(candidate_t c0, candidate_t c1, candidate_t c2, candidate_t c3);
    return select4(second_pick(c0.key, c1.key, c2.key, c3.key),
                   '{shorten(c0.key), c0.slot}, '{shorten(c1.key), c1.slot},
                   '{shorten(c2.key), c2.slot}, '{shorten(c3.key), c3.slot});
  endfunction

  function automatic runner_t lower(runner_t a, runner_t b);
    return {a.key, a.slot} < {b.key, b.slot} ? a : b;
  endfunction

  key_t       held_key;
  logic [12:0] held_tag;
  candidate_t leaf [SLOTS];
  candidate_t level16_d [16];
  ranked_t    level16_q [16];
  candidate_t level16_tagged [16];
  candidate_t level4_d [4];
  candidate_t level4_q [4];
  candidate_t result_d;
  candidate_t result_q;
  // second-lowest of each group, for the spare's runner-up
  runner_t    runner16_d [16];
  short_key_t runner16_key_q [16];
  logic [1:0] runner16_low_q [16];
  runner_t    runner16 [16];
  runner_t    behind4_d [4];
  runner_t    beside4_d [4];
  short_key_t behind4_key_q [4];
  logic [3:0] behind4_low_q [4];
  short_key_t beside4_key_q [4];
  logic [3:0] beside4_low_q [4];
  runner_t    runner4 [4];
  runner_t    runner_d;
  logic result_valid_q;
  logic [1:0] pipe_valid_q;

  // Keys of the snapshot; the held result is left out so the next result is the runner-up. The
  // predicted flags are taken as a landing prediction leaves them, so that the search ranks them
  // from the landing cycle on. A slot written in that cycle is filling and so excluded already, and
  // a slot that a READ has hit is left out from the cycle after the READ's compare.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      leaf[s].slot = 6'(s);
      leaf[s].tag = '0;
      leaf[s].key.excluded = filling_slots[s] || in_use_slots[s] || hit_pending[s] || held_onehot[s];
      leaf[s].key.predicted = !leaf[s].key.excluded && valid_slots[s] && predicted_next[s];
      leaf[s].key.valid = !leaf[s].key.excluded && valid_slots[s];
      leaf[s].key.count = (!leaf[s].key.excluded && valid_slots[s]) ? slot_count[s] : 8'd0;
    end
  end

  // stage 1: 64 to 16, and each group's second-lowest
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      level16_d[g] = lowest(leaf[4*g], leaf[4*g+1], leaf[4*g+2], leaf[4*g+3]);
      runner16_d[g] = select4(second_pick(leaf[4*g].key, leaf[4*g+1].key, leaf[4*g+2].key, leaf[4*g+3].key),
                              '{shorten(leaf[4*g].key), leaf[4*g].slot}, '{shorten(leaf[4*g+1].key), leaf[4*g+1].slot},
                              '{shorten(leaf[4*g+2].key), leaf[4*g+2].slot}, '{shorten(leaf[4*g+3].key), leaf[4*g+3].slot});
    end
  end

  // Stage 2: 16 to 4. Each first-stage result takes its tag here, from the four slots of its
  // group by the slot's two low bits, a select whose inputs are ready early in the cycle. The
  // first stage carries no tag, which keeps its picks' fanout at the key and slot. A tag that
  // changed since the snapshot belongs to a slot that was written and is filling, which the held
  // result's and the spare's state checks reject.
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      level16_tagged[g].key = level16_q[g].key;
      level16_tagged[g].slot = level16_q[g].slot;
      level16_tagged[g].tag = slot_tag[4*g + int'(level16_q[g].slot[1:0])];
      runner16[g].key = runner16_key_q[g];
      runner16[g].slot = {4'(g), runner16_low_q[g]};
    end
    for (int g = 0; g < 4; g++) begin
      level4_d[g] = lowest(level16_tagged[4*g], level16_tagged[4*g+1], level16_tagged[4*g+2], level16_tagged[4*g+3]);
      // the second stage keeps both candidates and the third stage compares them, so that no
      // compare follows the selects in this stage
      behind4_d[g] = select4(lowest_pick(level16_tagged[4*g].key, level16_tagged[4*g+1].key, level16_tagged[4*g+2].key,
                                         level16_tagged[4*g+3].key),
                             runner16[4*g], runner16[4*g+1], runner16[4*g+2], runner16[4*g+3]);
      beside4_d[g] = beside_of(level16_tagged[4*g], level16_tagged[4*g+1], level16_tagged[4*g+2], level16_tagged[4*g+3]);
    end
  end

  // Stage 3: 4 to 1, and the runner-up of the whole snapshot. Each group's runner-up is the lower
  // of its two registered candidates, compared beside the winner's picks.
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      runner4[g] = lower('{behind4_key_q[g], {2'(g), behind4_low_q[g]}}, '{beside4_key_q[g], {2'(g), beside4_low_q[g]}});
    end
    result_d = lowest(level4_q[0], level4_q[1], level4_q[2], level4_q[3]);
    runner_d = lower(select4(lowest_pick(level4_q[0].key, level4_q[1].key, level4_q[2].key, level4_q[3].key),
                             runner4[0], runner4[1], runner4[2], runner4[3]),
                     beside_of(level4_q[0], level4_q[1], level4_q[2], level4_q[3]));
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 16; g++) begin
      level16_q[g].key <= level16_d[g].key;
      level16_q[g].slot <= level16_d[g].slot;
      // the group's slot bits are known from its place, so only the low two are kept
      runner16_key_q[g] <= runner16_d[g].key;
      runner16_low_q[g] <= runner16_d[g].slot[1:0];
    end
    level4_q <= level4_d;
    // a second-stage candidate lies in its group of sixteen, so its slot's two high bits are known
    for (int g = 0; g < 4; g++) begin
      behind4_key_q[g] <= behind4_d[g].key;
      behind4_low_q[g] <= behind4_d[g].slot[3:0];
      beside4_key_q[g] <= beside4_d[g].key;
      beside4_low_q[g] <= beside4_d[g].slot[3:0];
    end
    result_q <= result_d;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid_q <= '0;
      result_valid_q <= 1'b0;
    end else begin
      pipe_valid_q <= {pipe_valid_q[0], 1'b1};
      result_valid_q <= pipe_valid_q[1];
    end
  end

  // Check the held result again against the live state. The held slot is kept one-hot, so its
  // state bits are reductions over the slots, and the key enters only after them. A READ still
  // in its compare cycle is matched against the held slot's own tag.
  logic held_is_valid;
  logic held_is_filling;
  logic held_is_busy;
  logic held_is_predicted;
  logic held_state_bad;
  logic held_read_race;
  logic result_busy;
  logic result_usable;
  logic result_better;
  logic keep;

  always_comb begin
    held_is_valid = |(held_onehot & valid_slots);
    held_is_filling = |(held_onehot & filling_slots);
    held_is_busy = |(held_onehot & (in_use_slots | hit_pending));
    held_is_predicted = |(held_onehot & predicted_slots);
    if (held_key.valid) begin
      held_state_bad = !held_is_valid;
    end else begin
      held_state_bad = held_is_valid || held_is_filling;
    end
    held_state_bad = held_state_bad || held_is_busy || held_is_predicted != held_key.predicted;
    held_read_race = request_read && held_key.valid && request_tag == held_tag;
    held_ok = held_valid && !held_key.excluded && !held_read_race && !held_state_bad;
    // A result ranked before a READ hit its slot still names that slot for up to three cycles. It
    // must not replace the held result, which the search has left out of those rankings: the held
    // slot would be lost for the rankings' next slot. A READ in its compare cycle is matched by tag.
    result_busy = in_use_slots[result_q.slot] || hit_pending[result_q.slot] ||
                  (request_read && result_q.key.valid && request_tag == result_q.tag);
    result_usable = result_valid_q && !result_busy && !(held_valid && result_q.slot == held_slot) &&
                    !(recent_valid && result_q.slot == recent_slot);
    keep = held_ok && !consume;

    // An equal key from a lower slot also replaces the held result. The search leaves the
    // held slot out, so a strict key compare would pin a higher slot of equal count for good.
    result_better = result_usable && {result_q.key, result_q.slot} < {held_key, held_slot};
  end

  // held result: kept until used or changed, replaced by a lower key or slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_slot <= '0;
      held_onehot <= '0;
      held_key <= '0;
    end else if (keep && !result_better) begin
      if (decay) begin
        held_key.count <= {1'b0, held_key.count[7:1]};
      end
    end else if (result_usable) begin
      held_valid <= 1'b1;
      held_slot <= result_q.slot;
      held_onehot <= SLOTS'(1) << result_q.slot;
      held_key <= result_q.key;
    end else begin
      held_valid <= 1'b0;
      held_onehot <= '0;
    end
  end

  // A slot's tag changes only when it is written, which also fails the state check, so the
  // tag taken with the result stays right for as long as the result is usable.
  always_ff @(posedge clk) begin
    if (!(keep && !result_better) && result_usable) begin
      held_tag <= result_q.tag;
    end
  end

  // Spare victim. When a prediction moves the predicted flags, the held result still ranks the
  // old flags, and the held slot may just have become predicted. The search ranks the new flags
  // from the landing cycle on, but its first such result leaves the last stage in the second
  // cycle after the landing and would reach the held register a cycle later still. The spare
  // bridges that gap in two steps. In the first cycle after the landing it takes a slot that the
  // prediction released, whose state changed inside the search window and so may be taken, or an
  // unpredicted valid slot whose count equals the held count, which ranks level with the held
  // result. In the second cycle it takes the search's first result on the new flags straight from
  // the last stage, when that result is a valid unpredicted slot; it is then the lowest such slot
  // of the landing cycle, whatever the prediction made predicted. With it comes the runner-up of
  // the same ranking, which serves when a READ hits the first: the request rule lets only one READ
  // meet the spare's cycles, so the two never both fail to a READ. Each choice keeps to the
  // replacement rule.
  logic [SLOTS-1:0] released_q;
  logic             landed_q;
  logic             landed_second_q;
  logic             result_spare;
  logic             tie_enable;
  logic [SLOTS-1:0] tied_slots;
  logic [SLOTS-1:0] spare_candidates;
  logic [SLOTS-1:0] spare_first;
  logic [5:0]       spare_first_slot;
  logic             spare_valid;
  logic [1:0]       spare_age;
  logic [12:0]      spare_tag;
  logic             spare_tag_known;
  logic             spare_read_race;
  logic             first_ok;
  logic             first_valid;
  logic [5:0]       first_slot;
  logic [SLOTS-1:0] first_onehot;
  logic             result_runner;
  logic             runner_valid;
  logic             runner_ok;
  logic [5:0]       runner_slot;
  logic [SLOTS-1:0] runner_onehot;

  // Take the released slots first and pick one a cycle later, so that the spare is ready in
  // the second cycle after the prediction, when its first prefetch can be allocated.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released_q <= '0;
      landed_q <= 1'b0;
      landed_second_q <= 1'b0;
    end else begin
      released_q <= released_slots;
      landed_q <= landing;
      landed_second_q <= landed_q;
    end
  end

  // The last stage's result in the second cycle after a landing ranks the landing cycle's state
  // with the new flags. It is kept for two cycles, so that it is never older than the four cycles
  // that the replacement rule allows.
  assign result_spare = landed_second_q && !result_d.key.excluded && result_d.key.valid && !result_d.key.predicted;
  assign result_runner = result_spare && !runner_d.key.bad;

  // find the lowest candidate in two steps of eight, to keep the pick shallow
  logic [7:0]      group_any;
  logic [7:0]      group_first;
  logic [7:0][7:0] local_first;
  logic [7:0][2:0] local_slot;
  logic [2:0]      group_slot;

  always_comb begin
    // Gate the ties from registers alone, so that no reduction over the slots stands in front
    // of the compare. The held slot itself is left to the held result.
    tie_enable = landed_q && held_valid && held_key.valid && !held_key.predicted;
    for (int s = 0; s < SLOTS; s++) begin
      tied_slots[s] = tie_enable && !held_onehot[s] && !predicted_slots[s] && slot_count[s] == held_key.count;
    end
    spare_candidates = (released_q | tied_slots) & valid_slots & ~in_use_slots & ~hit_pending;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |spare_candidates[8*g +: 8];
      local_first[g] = '0;
      local_slot[g] = '0;
      for (int i = 7; i >= 0; i--) begin
        if (spare_candidates[8*g + i]) begin
          local_first[g] = 8'd1 << i;
          local_slot[g] = 3'(i);
        end
      end
    end
    group_first = '0;
    group_slot = '0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        group_first = 8'd1 << g;
        group_slot = 3'(g);
      end
    end
    for (int g = 0; g < 8; g++) begin
      spare_first[8*g +: 8] = group_first[g] ? local_first[g] : 8'd0;
    end
    spare_first_slot = {group_slot, local_slot[group_slot]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      spare_age <= '0;
      first_onehot <= '0;
      first_slot <= '0;
      runner_valid <= 1'b0;
      runner_slot <= '0;
    end else if (result_spare) begin
      spare_valid <= 1'b1;
      spare_age <= 2'd1;
      first_onehot <= SLOTS'(1) << result_d.slot;
      first_slot <= result_d.slot;
      runner_valid <= result_runner;
      runner_slot <= runner_d.slot;
    end else if (spare_candidates != '0) begin
      spare_valid <= 1'b1;
      spare_age <= '0;
      first_onehot <= spare_first;
      first_slot <= spare_first_slot;
      runner_valid <= 1'b0;
    end else if (spare_used || spare_age == 2'd2) begin
      spare_valid <= 1'b0;
      first_onehot <= '0;
      runner_valid <= 1'b0;
    end else begin
      spare_age <= spare_age + 2'd1;
    end
  end

  // The search's results bring their slots' tags, so a READ in its compare cycle blocks such a
  // spare only when it would hit the spare slot. As with the held result, a slot's tag changes
  // only when it is written, which makes it filling and fails the state check below. A released
  // or tied slot is picked without its tag, so any READ in its compare cycle blocks it.
  always_ff @(posedge clk) begin
    if (result_spare) begin
      spare_tag <= result_d.tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_tag_known <= 1'b0;
    end else if (result_spare) begin
      spare_tag_known <= 1'b1;
    end else if (spare_candidates != '0) begin
      spare_tag_known <= 1'b0;
    end
  end

  assign first_valid = spare_valid;
  // the runner-up is decoded behind its register, since it serves only when the first does not
  assign runner_onehot = runner_valid ? SLOTS'(1) << runner_slot : '0;
  assign spare_read_race = request_read && (!spare_tag_known || request_tag == spare_tag);
  assign first_ok = first_valid && !spare_read_race &&
                    !(|(first_onehot & (~valid_slots | filling_slots | in_use_slots | hit_pending | predicted_slots)));
  // The runner-up is taken with the first spare and has no tag of its own. The request rule
  // keeps a second READ out of the spare's cycles, so a READ in its compare cycle that hits the
  // first spare cannot hit the runner-up, and only a READ of another tile blocks it.
  assign runner_ok = runner_valid && !(request_read && request_tag != spare_tag) &&
                     !(|(runner_onehot & (~valid_slots | filling_slots | in_use_slots | hit_pending | predicted_slots)));

  // the first spare if it serves, else its runner-up
  assign spare_ok = first_ok || runner_ok;
  assign spare_slot = first_ok ? first_slot : runner_slot;
  assign spare_onehot = first_ok ? first_onehot : runner_onehot;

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
    if (rst_n && reset_seen && spare_valid) begin
      assert (first_onehot == SLOTS'(1) << first_slot);
    end
    if (rst_n && reset_seen && runner_valid) begin
      assert (spare_valid && runner_slot != first_slot);
    end
  end

  // a first-stage result names a slot of its own group once the pipeline has filled
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && pipe_valid_q[0]) begin
      for (int g = 0; g < 16; g++) begin
        assert (level16_q[g].slot[5:2] == 4'(g));
      end
    end
  end

  // the second stage's runner-up candidates name slots of their own group of sixteen
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && pipe_valid_q[1]) begin
      for (int g = 0; g < 4; g++) begin
        assert (behind4_d[g].slot[5:4] == 2'(g) && beside4_d[g].slot[5:4] == 2'(g));
      end
    end
  end
`endif

  assign held_excluded = held_key.excluded;
  assign held_predicted = held_key.predicted;

  // the one-hot copy follows the slot number, and is empty without a result
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (held_onehot == (held_valid ? SLOTS'(1) << held_slot : '0));
    end
  end
`endif

endmodule
