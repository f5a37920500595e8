// Victim search

module ewc_victim_search
  import ewc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [SLOTS-1:0]       valid_slots,
  input  logic [SLOTS-1:0]       filling_slots,
  input  logic [SLOTS-1:0]       predicted_slots,
  input  logic [SLOTS-1:0]       in_use_slots,
  input  logic [SLOTS-1:0][7:0]  slot_count,
  input  logic [SLOTS-1:0]       in_flight,
  input  logic                   decay,

  input  logic                   consume,
  input  logic                   recent_valid,
  input  logic [5:0]             recent_slot,

  output logic                   held_valid,
  output logic                   held_ok,
  output logic [5:0]             held_slot,
  output logic                   held_excluded,
  output logic                   held_predicted
);

  // key: excluded, predicted, valid, count; the lowest key wins, ties to the lower slot
  typedef struct packed {
    logic       excluded;
    logic       predicted;
    logic       valid;
    logic [7:0] count;
  } key_t;

  typedef struct packed {
    key_t       key;
    logic [5:0] slot;
  } candidate_t;

  function automatic candidate_t lower(candidate_t a, candidate_t b);
    if (b.key < a.key) begin
      return b;
    end
    return a;
  endfunction

  key_t       held_key;
  logic [SLOTS-1:0] held_onehot;
  candidate_t leaf [SLOTS];
  candidate_t level16_d [16];
  candidate_t level16_q [16];
  candidate_t level4_d [4];
  candidate_t level4_q [4];
  candidate_t result_d;
  candidate_t result_q;
  logic result_valid_q;
  logic [1:0] pipe_valid_q;

  // keys of the snapshot; the held result is left out so the next result is the runner-up
  always_comb begin
    held_onehot = '0;
    held_onehot[held_slot] = held_valid;
    for (int s = 0; s < SLOTS; s++) begin
      leaf[s].slot = 6'(s);
      leaf[s].key.excluded = filling_slots[s] || in_use_slots[s] || held_onehot[s];
      leaf[s].key.predicted = !leaf[s].key.excluded && valid_slots[s] && predicted_slots[s];
      leaf[s].key.valid = !leaf[s].key.excluded && valid_slots[s];
      leaf[s].key.count = (!leaf[s].key.excluded && valid_slots[s]) ? slot_count[s] : 8'd0;
    end
  end

  // stage 1: 64 to 16
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      level16_d[g] = lower(lower(leaf[4*g], leaf[4*g+1]), lower(leaf[4*g+2], leaf[4*g+3]));
    end
  end

  // stage 2: 16 to 4
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      level4_d[g] = lower(lower(level16_q[4*g], level16_q[4*g+1]), lower(level16_q[4*g+2], level16_q[4*g+3]));
    end
  end

  // stage 3: 4 to 1
  assign result_d = lower(lower(level4_q[0], level4_q[1]), lower(level4_q[2], level4_q[3]));

  always_ff @(posedge clk) begin
    level16_q <= level16_d;
    level4_q <= level4_d;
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

  // check the held result again: state, in use, predicted and the hits in flight
  logic held_state_ok;
  logic result_usable;
  logic result_better;
  logic keep;

  always_comb begin
    if (held_key.valid) begin
      held_state_ok = valid_slots[held_slot];
    end else begin
      held_state_ok = !valid_slots[held_slot] && !filling_slots[held_slot];
    end
    held_ok = held_valid && !held_key.excluded && held_state_ok && !in_use_slots[held_slot] &&
              predicted_slots[held_slot] == held_key.predicted && !in_flight[held_slot];
    result_usable = result_valid_q && !(held_valid && result_q.slot == held_slot) &&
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
      held_key <= '0;
    end else if (keep && !result_better) begin
      if (decay) begin
        held_key.count <= {1'b0, held_key.count[7:1]};
      end
    end else if (result_usable) begin
      held_valid <= 1'b1;
      held_slot <= result_q.slot;
      held_key <= result_q.key;
    end else begin
      held_valid <= 1'b0;
    end
  end

  assign held_excluded = held_key.excluded;
  assign held_predicted = held_key.predicted;

endmodule
