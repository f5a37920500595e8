-- Toubkal-EWC tile control pipeline, cycle level

const
  SLOTS: 2;
  TAGS: 3;
  BEATS: 2;
  PREFETCH_IDS: 1;
  COUNT_MAX: 1;
  REQUEST_GAP: 3;
  ORPHANS: 1;
  PROVE_LIVENESS: false;

type
  slot_t: 0..SLOTS-1;
  tag_t: 0..TAGS-1;
  beat_t: 0..BEATS-1;
  id_t: 0..PREFETCH_IDS;
  rank_t: 0..1;
  count_t: 0..COUNT_MAX;
  state_t: enum { INVALID, FILLING, VALID };

  entry_t: record
    state: state_t;
    tag: tag_t;
    count: count_t;
    predicted: boolean;
    in_use: 0..2;
  end;

  key_t: record
    excluded: boolean;
    predicted: boolean;
    valid: boolean;
    count: count_t;
  end;

  victim_t: record
    valid: boolean;
    slot: slot_t;
    key: key_t;
  end;

  stage_t: record
    valid: boolean;
    tag: tag_t;
  end;

  waiting_t: record
    valid: boolean;
    assigned: boolean;
    slot: slot_t;
    tag: tag_t;
  end;

  stream_t: record
    active: boolean;
    zero: boolean;
    slot: slot_t;
    beat: beat_t;
    tag: tag_t;
  end;

  candidate_t: record
    valid: boolean;
    demand: boolean;
    rank: rank_t;
    tag: tag_t;
  end;

  allocation_t: record
    valid: boolean;
    slot: slot_t;
    tag: tag_t;
  end;

  fetch_t: record
    busy: boolean;
    issued: boolean;
    slot: slot_t;
    beat: beat_t;
    failed: boolean;
  end;

  address_t: record
    valid: boolean;
    id: id_t;
    tag: tag_t;
  end;

  fill_t: record
    valid: boolean;
    id: id_t;
    slot: slot_t;
    beat: beat_t;
    tag: tag_t;
    failed: boolean;
    last: boolean;
  end;

  report_t: record
    valid: boolean;
    id: id_t;
    slot: slot_t;
    failed: boolean;
  end;

  spare_t: record
    valid: boolean;
    slot: slot_t;
    age: 0..2;
  end;

  r_entry_t: record
    orphan: boolean;
    id: id_t;
    tag: tag_t;
    beat: beat_t;
    failed: boolean;
    last: boolean;
  end;

  queue_entry_t: record
    valid: boolean;
    tag: tag_t;
  end;

  -- every register of the tile control
  design_t: record
    directory: array [slot_t] of entry_t;
    prediction: array [rank_t] of boolean;
    queue: array [rank_t] of queue_entry_t;
    stage1: stage_t;
    stage2: stage_t;
    hit2: array [slot_t] of boolean;
    waiting: waiting_t;
    ready_valid: boolean;
    ready_zero: boolean;
    stall: boolean;
    stream: stream_t;
    candidate: candidate_t;
    allocation: allocation_t;
    result: victim_t;
    held: victim_t;
    released: array [slot_t] of boolean;
    spare: spare_t;
    fetches: array [id_t] of fetch_t;
    issue_register: address_t;
    issue_pending: 0..2;
    issue: array [0..1] of address_t;
    issue_count: 0..2;
    address: address_t;
    taken: boolean;
    fill: fill_t;
    complete: report_t;
    r_slice: array [0..1] of r_entry_t;
    r_count: 0..2;
    r_ready: boolean;
  end;

  burst_t: record
    active: boolean;
    tag: tag_t;
    beat: beat_t;
  end;

var
  d: design_t;

  -- slot rows as the SRAM holds them: the tile that wrote each row
  rows: array [slot_t] of array [beat_t] of tag_t;

  -- AXI subordinate
  bursts: array [id_t] of burst_t;

  -- cluster: READs accepted and not yet started, oldest first
  pending: array [0..1] of tag_t;
  pending_count: 0..2;
  gap: 0..REQUEST_GAP;
  last_prediction: boolean;

  -- at most one orphan beat and one error response per run
  orphans_left: 0..1;
  errors_left: 0..1;

-- helpers

function tile_zero(tag: tag_t): boolean;
begin
  return tag < 2;
end;

-- two slots share a slice, so fills and reads meet on its port
function slice_of(s: slot_t): 0..1;
begin
  return s / 2;
end;

function key_less(a: key_t; b: key_t): boolean;
begin
  if a.excluded != b.excluded then
    return !a.excluded;
  end;
  if a.predicted != b.predicted then
    return !a.predicted;
  end;
  if a.valid != b.valid then
    return !a.valid;
  end;
  return a.count < b.count;
end;

-- search key of a slot: excluded while filling, in use or held as the current result
function key_of(s: slot_t): key_t;
var key: key_t;
begin
  key.excluded := d.directory[s].state = FILLING | d.directory[s].in_use != 0 | (d.held.valid & d.held.slot = s);
  key.predicted := false;
  key.valid := false;
  key.count := 0;
  if !key.excluded & d.directory[s].state = VALID then
    key.predicted := d.directory[s].predicted;
    key.valid := true;
    key.count := d.directory[s].count;
  end;
  return key;
end;

procedure reset_design();
begin
  undefine d;
  undefine rows;
  for s: slot_t do
    d.directory[s].state := INVALID;
    d.directory[s].count := 0;
    d.directory[s].predicted := false;
    d.directory[s].in_use := 0;
    d.hit2[s] := false;
  end;
  for k: rank_t do
    d.prediction[k] := false;
    d.queue[k].valid := false;
  end;
  d.stage1.valid := false;
  d.stage2.valid := false;
  d.waiting.valid := false;
  d.ready_valid := false;
  d.ready_zero := false;
  d.stall := true;
  d.stream.active := false;
  d.candidate.valid := false;
  d.allocation.valid := false;
  d.result.valid := false;
  d.held.valid := false;
  for s: slot_t do
    d.released[s] := false;
  end;
  d.spare.valid := false;
  for i: id_t do
    d.fetches[i].busy := false;
    d.fetches[i].issued := false;
    undefine bursts[i];
    bursts[i].active := false;
  end;
  d.issue_register.valid := false;
  d.issue_pending := 0;
  d.issue[0].valid := false;
  d.issue[1].valid := false;
  d.issue_count := 0;
  d.address.valid := false;
  d.taken := false;
  d.fill.valid := false;
  d.complete.valid := false;
  d.r_count := 0;
  d.r_ready := false;
  -- the cluster gives up what the reset lost
  undefine pending;
  pending_count := 0;
  gap := 0;
  last_prediction := false;
end;

-- A core reset would bring every register, the slot rows and the subordinate back
-- to this state, so the model has no reset rule.

startstate "reset"
begin
  orphans_left := ORPHANS;
  errors_left := 1;
  reset_design();
end;

-- one core clock cycle; every input of the cycle is chosen by the ruleset
--   request: TAGS means none
--   predict: 0 none, 1 {0}, 2 {1}, 3 {0, 1}, 4 {1, 0}
--   beat: 0 none, 1 orphan, 2.. a beat of burst (beat - 2) / 2, failed when odd (last beats only)

ruleset request: 0..TAGS; predict: 0..4; ar_ready: boolean; beat: 0..(2 * PREFETCH_IDS + 3) do
  rule "cycle"
    (request = TAGS | (!d.stall & gap = 0)) &
    (predict = 0 | !last_prediction) &
    (beat = 0 | d.r_ready) &
    (beat != 1 | (orphans_left > 0 & exists i: id_t do !bursts[i].active & !d.fetches[i].issued end)) &
    (beat < 2 | (bursts[(beat - 2) / 2].active &
                 ((beat % 2) = 0 | (errors_left > 0 & bursts[(beat - 2) / 2].beat = BEATS - 1))))
  ==>
  var n: design_t;
  var match1: array [slot_t] of boolean;
  var in_flight: array [slot_t] of boolean;
  var hit_valid, hit_filling, bypass, found: boolean;
  var slot2: slot_t;
  var release_valid, release_zero, attach, demand_waiting: boolean;
  var live, resources, held_ok, fire, drop, id_found: boolean;
  var id: id_t;
  var victim: slot_t;
  var start, start_zero: boolean;
  var start_slot: slot_t;
  var start_tag: tag_t;
  var result_ok, keep: boolean;
  var continuing, held_fits, spare_ok, spare_found, landed: boolean;
  var written, fill_free, address_free, loaded: boolean;
  var head: r_entry_t;
  var fs: slot_t;
  var orphan_id: id_t;
  var e0, e1: tag_t;
  var present0, present1: boolean;
  var delta: array [slot_t] of -2..2;
  begin
    n := d;
    landed := last_prediction;

    -- stage 1 compare and the hit vectors in flight
    for s: slot_t do
      match1[s] := d.stage1.valid & d.directory[s].state != INVALID & d.directory[s].tag = d.stage1.tag;
      in_flight[s] := match1[s] | (d.stage2.valid & d.hit2[s]);
      delta[s] := 0;
    end;

    -- stage 2: one-hot encode, with the allocation of the last cycle compared
    hit_valid := false;
    hit_filling := false;
    found := false;
    undefine slot2;
    for s: slot_t do
      if d.hit2[s] then
        assert !found "hit vector is not one-hot";
        found := true;
        slot2 := s;
        hit_valid := d.stage2.valid & d.directory[s].state = VALID;
        hit_filling := d.stage2.valid & d.directory[s].state = FILLING;
      end;
    end;
    bypass := d.stage2.valid & d.allocation.valid & d.allocation.tag = d.stage2.tag;
    if bypass then
      assert !hit_valid & !hit_filling "allocated a tile that was present";
      hit_filling := true;
      slot2 := d.allocation.slot;
    end;

    -- waiting READ, released from the state registered in the cycle before
    continuing := d.stream.active & d.stream.beat != BEATS - 1;
    release_valid := d.ready_valid & !continuing;
    release_zero := d.ready_zero & !continuing;
    attach := d.waiting.valid & !d.waiting.assigned & d.allocation.valid & d.allocation.tag = d.waiting.tag;
    demand_waiting := d.waiting.valid & !d.waiting.assigned;

    -- allocation stage
    if d.candidate.valid then
      if d.candidate.demand then
        live := demand_waiting & !attach & d.waiting.tag = d.candidate.tag;
      else
        live := d.queue[d.candidate.rank].valid & d.queue[d.candidate.rank].tag = d.candidate.tag &
                !(d.allocation.valid & d.allocation.tag = d.candidate.tag);
      end;
    else
      live := false;
    end;
    id_found := false;
    undefine id;
    if d.candidate.valid & d.candidate.demand then
      if !d.fetches[0].busy then
        id_found := true;
        id := 0;
      end;
    else
      for i := PREFETCH_IDS to 1 by -1 do
        if !d.fetches[i].busy then
          id_found := true;
          id := i;
        end;
      end;
    end;
    resources := predict = 0 & d.issue_pending < 2 & id_found & d.candidate.valid & (d.candidate.demand | !demand_waiting);
    held_ok := false;
    if d.held.valid & !d.held.key.excluded then
      victim := d.held.slot;
      if d.held.key.valid then
        held_ok := d.directory[victim].state = VALID & d.directory[victim].predicted = d.held.key.predicted;
      else
        held_ok := d.directory[victim].state = INVALID;
      end;
      held_ok := held_ok & d.directory[victim].in_use = 0 & !in_flight[victim];
    else
      undefine victim;
    end;
    held_fits := false;
    if d.candidate.valid then
      held_fits := held_ok & (d.candidate.demand | !d.held.key.predicted);
    end;

    -- the spare: a slot that the last prediction released, blocked by a READ in stage 1
    spare_ok := false;
    if d.spare.valid then
      spare_ok := !d.stage1.valid & d.directory[d.spare.slot].state = VALID & d.directory[d.spare.slot].in_use = 0 &
                  !d.directory[d.spare.slot].predicted & !(d.stage2.valid & d.hit2[d.spare.slot]);
    end;
    if !held_fits & spare_ok then
      victim := d.spare.slot;
    end;
    fire := live & resources & (held_fits | spare_ok);
    drop := live & resources & !d.candidate.demand & !spare_ok &
            ((d.held.valid & d.held.key.excluded) | (held_ok & d.held.key.predicted));

    -- read stream: the stream register is the slice read command
    start := false;
    start_zero := false;
    undefine start_slot;
    undefine start_tag;
    if hit_valid then
      start := true;
      start_slot := slot2;
      start_tag := d.stage2.tag;
    end;
    if release_valid | release_zero then
      assert !start "two READs start in one cycle";
      start := true;
      start_zero := release_zero;
      start_slot := d.waiting.slot;
      start_tag := d.waiting.tag;
    end;
    if d.stream.active then
      if !d.stream.zero then
        if isundefined(rows[d.stream.slot][d.stream.beat]) then
          error "beat read from an unwritten row";
        end;
        if rows[d.stream.slot][d.stream.beat] != d.stream.tag then
          error "beat read carries another tile";
        end;
      end;
      if d.stream.beat = BEATS - 1 then
        n.stream.active := false;
        undefine n.stream.zero;
        undefine n.stream.slot;
        undefine n.stream.beat;
        undefine n.stream.tag;
      else
        n.stream.beat := d.stream.beat + 1;
      end;
    end;
    if start then
      assert !n.stream.active "a READ starts while another streams";
      assert pending_count > 0 & pending[0] = start_tag "beats out of request order";
      if pending_count = 2 then
        pending[0] := pending[1];
      else
        undefine pending[0];
      end;
      undefine pending[1];
      pending_count := pending_count - 1;
      n.stream.active := true;
      n.stream.zero := start_zero;
      n.stream.slot := start_slot;
      n.stream.beat := 0;
      n.stream.tag := start_tag;
    end;
    -- in use ends with the last read command
    if n.stream.active & !n.stream.zero & n.stream.beat = BEATS - 1 then
      delta[n.stream.slot] := delta[n.stream.slot] - 1;
    end;

    -- request pipeline registers
    n.stage1.valid := request != TAGS;
    if request != TAGS then
      n.stage1.tag := request;
      assert pending_count < 2 "more than two READs outstanding";
      pending[pending_count] := request;
      pending_count := pending_count + 1;
      gap := REQUEST_GAP - 1;
    else
      undefine n.stage1.tag;
      if gap > 0 then
        gap := gap - 1;
      end;
    end;
    n.stage2 := d.stage1;
    for s: slot_t do
      n.hit2[s] := match1[s];
    end;

    -- stage 3: hit, filling hit or miss
    if hit_valid then
      delta[slot2] := delta[slot2] + 1;
    end;
    if release_zero then
      delta[d.waiting.slot] := delta[d.waiting.slot] - 1;
    end;
    if release_valid | release_zero then
      undefine n.waiting;
      n.waiting.valid := false;
    end;
    if attach then
      n.waiting.assigned := true;
      n.waiting.slot := d.allocation.slot;
      delta[d.allocation.slot] := delta[d.allocation.slot] + 1;
    end;
    if d.stage2.valid & !hit_valid then
      assert !d.waiting.valid "second READ stalls behind a stalled READ";
      n.waiting.valid := true;
      n.waiting.tag := d.stage2.tag;
      n.waiting.assigned := hit_filling;
      if hit_filling then
        n.waiting.slot := slot2;
        delta[slot2] := delta[slot2] + 1;
      else
        undefine n.waiting.slot;
      end;
    end;

    -- the allocation of the cycle before cancels queued prefetches of its tile
    if d.allocation.valid then
      for k: rank_t do
        if d.queue[k].valid & d.queue[k].tag = d.allocation.tag then
          undefine n.queue[k];
          n.queue[k].valid := false;
        end;
      end;
    end;

    -- allocation: tag written as filling, issue register loaded for the fill engine
    undefine n.allocation;
    n.allocation.valid := false;
    undefine n.issue_register;
    n.issue_register.valid := false;
    if fire then
      n.directory[victim].state := FILLING;
      n.directory[victim].tag := d.candidate.tag;
      n.directory[victim].count := 0;
      n.directory[victim].predicted := tile_zero(d.candidate.tag) & d.prediction[d.candidate.tag];
      if d.candidate.demand then
        n.directory[victim].in_use := 1;
        n.waiting.assigned := true;
        n.waiting.slot := victim;
      else
        n.directory[victim].in_use := 0;
      end;
      undefine rows[victim];
      n.fetches[id].busy := true;
      n.fetches[id].issued := false;
      n.fetches[id].slot := victim;
      n.fetches[id].beat := 0;
      n.fetches[id].failed := false;
      n.allocation.valid := true;
      n.allocation.slot := victim;
      n.allocation.tag := d.candidate.tag;
      n.issue_register.valid := true;
      n.issue_register.id := id;
      n.issue_register.tag := d.candidate.tag;
    end;
    if drop then
      undefine n.queue[d.candidate.rank];
      n.queue[d.candidate.rank].valid := false;
    end;

    -- next candidate: the demand first, else the best queued prefetch
    undefine n.candidate;
    n.candidate.valid := false;
    if predict = 0 then
      if demand_waiting & !attach & !(fire & d.candidate.demand) then
        n.candidate.valid := true;
        n.candidate.demand := true;
        n.candidate.tag := d.waiting.tag;
      elsif live & !d.candidate.demand & !fire & !drop then
        -- a prefetch that waits keeps its place
        n.candidate := d.candidate;
      else
        for k := 1 to 0 by -1 do
          if d.queue[k].valid & !(d.candidate.valid & !d.candidate.demand & d.candidate.rank = k) then
            n.candidate.valid := true;
            n.candidate.demand := false;
            n.candidate.rank := k;
            n.candidate.tag := d.queue[k].tag;
          end;
        end;
      end;
    end;

    -- victim search: lowest key, ties to the lower slot; the result register holds
    -- the minimum over the snapshot of the cycle before
    undefine n.result;
    n.result.valid := false;
    for s: slot_t do
      if !n.result.valid | key_less(key_of(s), n.result.key) then
        n.result.valid := true;
        n.result.slot := s;
        n.result.key := key_of(s);
      end;
    end;

    -- held result: kept until used or changed, replaced by a better one
    result_ok := d.result.valid & !(d.held.valid & d.result.slot = d.held.slot) &
                 !(d.allocation.valid & d.result.slot = d.allocation.slot);
    keep := held_ok & !(fire & held_fits);
    if keep then
      if result_ok & key_less(d.result.key, d.held.key) then
        n.held := d.result;
      end;
    elsif result_ok then
      n.held := d.result;
    else
      undefine n.held;
      n.held.valid := false;
    end;

    -- address channel
    if d.address.valid & ar_ready then
      assert !bursts[d.address.id].active "address for an ID still outstanding";
      bursts[d.address.id].active := true;
      bursts[d.address.id].tag := d.address.tag;
      bursts[d.address.id].beat := 0;
      n.fetches[d.address.id].issued := true;
    end;
    -- The address register takes the queue head, or the issue register straight when
    -- the queue is empty. The allocator counts what it sent until the load is reported.
    address_free := !d.address.valid | ar_ready;
    loaded := false;
    if address_free then
      if d.issue_count > 0 then
        n.address := d.issue[0];
        n.issue[0] := d.issue[1];
        undefine n.issue[1];
        n.issue[1].valid := false;
        n.issue_count := d.issue_count - 1;
        loaded := true;
      elsif d.issue_register.valid then
        n.address := d.issue_register;
        loaded := true;
      else
        undefine n.address;
        n.address.valid := false;
      end;
    end;
    if d.issue_register.valid & !(address_free & d.issue_count = 0) then
      assert n.issue_count < 2 "issue queue overflow";
      n.issue[n.issue_count] := d.issue_register;
      n.issue_count := n.issue_count + 1;
    end;
    n.taken := loaded;
    n.issue_pending := d.issue_pending + (fire ? 1 : 0) - (d.taken ? 1 : 0);

    -- fill register: its beat goes to the slot unless the read command of this cycle
    -- goes to the same slice
    written := d.fill.valid & !(d.stream.active & !d.stream.zero & slice_of(d.stream.slot) = slice_of(d.fill.slot));
    undefine n.complete;
    n.complete.valid := false;
    if written then
      if d.directory[d.fill.slot].state != FILLING | d.directory[d.fill.slot].tag != d.fill.tag then
        error "fill beat for a slot that is not filling this tile";
      end;
      rows[d.fill.slot][d.fill.beat] := d.fill.tag;
      if d.fill.last then
        n.complete.valid := true;
        n.complete.id := d.fill.id;
        n.complete.slot := d.fill.slot;
        n.complete.failed := d.fill.failed;
      end;
      undefine n.fill;
      n.fill.valid := false;
    end;
    fill_free := !d.fill.valid | written;

    -- completion, registered on its way from the fill engine
    if d.complete.valid then
      fs := d.complete.slot;
      if d.directory[fs].state != FILLING then
        error "completion for a slot that is not filling";
      end;
      if d.complete.failed then
        undefine rows[fs];
        n.directory[fs].state := INVALID;
        undefine n.directory[fs].tag;
        n.directory[fs].count := 0;
        n.directory[fs].predicted := false;
      else
        n.directory[fs].state := VALID;
      end;
      undefine n.fetches[d.complete.id];
      n.fetches[d.complete.id].busy := false;
      n.fetches[d.complete.id].issued := false;
    end;

    -- head of the register slice into the fill register
    if d.r_count > 0 then
      head := d.r_slice[0];
      if head.orphan then
        n.r_slice[0] := d.r_slice[1];
        undefine n.r_slice[1];
        n.r_count := d.r_count - 1;
      elsif fill_free then
        if !d.fetches[head.id].busy | !d.fetches[head.id].issued then
          error "beat for no burst";
        end;
        if head.beat != d.fetches[head.id].beat then
          error "fill beat out of order";
        end;
        n.fill.valid := true;
        n.fill.id := head.id;
        n.fill.slot := d.fetches[head.id].slot;
        n.fill.beat := head.beat;
        n.fill.tag := head.tag;
        n.fill.failed := d.fetches[head.id].failed | head.failed;
        n.fill.last := head.last;
        n.fetches[head.id].failed := d.fetches[head.id].failed | head.failed;
        if !head.last then
          n.fetches[head.id].beat := d.fetches[head.id].beat + 1;
        end;
        n.r_slice[0] := d.r_slice[1];
        undefine n.r_slice[1];
        n.r_count := d.r_count - 1;
      end;
    end;

    -- R beat into the register slice, classed as orphan on entry
    if beat != 0 then
      assert n.r_count < 2 "register slice overflow";
      if beat = 1 then
        orphans_left := 0;
        orphan_id := 0;
        for i := PREFETCH_IDS to 0 by -1 do
          if !bursts[i].active & !d.fetches[i].issued then
            orphan_id := i;
          end;
        end;
        n.r_slice[n.r_count].orphan := true;
        n.r_slice[n.r_count].id := orphan_id;
        undefine n.r_slice[n.r_count].tag;
        undefine n.r_slice[n.r_count].beat;
        n.r_slice[n.r_count].failed := false;
        n.r_slice[n.r_count].last := true;
      else
        orphan_id := (beat - 2) / 2;
        n.r_slice[n.r_count].orphan := !d.fetches[orphan_id].issued;
        n.r_slice[n.r_count].id := orphan_id;
        n.r_slice[n.r_count].tag := bursts[orphan_id].tag;
        n.r_slice[n.r_count].beat := bursts[orphan_id].beat;
        n.r_slice[n.r_count].failed := (beat % 2) = 1;
        if (beat % 2) = 1 then
          errors_left := 0;
        end;
        n.r_slice[n.r_count].last := bursts[orphan_id].beat = BEATS - 1;
        if bursts[orphan_id].beat = BEATS - 1 then
          undefine bursts[orphan_id];
          bursts[orphan_id].active := false;
        else
          bursts[orphan_id].beat := bursts[orphan_id].beat + 1;
        end;
      end;
      n.r_count := n.r_count + 1;
    end;
    n.r_ready := n.r_count < 2;

    -- prediction: predicted flags, queue replaced, present experts not queued
    if predict != 0 then
      if predict = 1 | predict = 3 then
        e0 := 0;
        e1 := 1;
      else
        e0 := 1;
        e1 := 0;
      end;
      n.prediction[0] := predict = 1 | predict >= 3;
      n.prediction[1] := predict = 2 | predict >= 3;
      for s: slot_t do
        n.released[s] := d.directory[s].state != INVALID & tile_zero(d.directory[s].tag) &
                         d.directory[s].predicted & !n.prediction[d.directory[s].tag];
      end;
      present0 := false;
      present1 := false;
      for s: slot_t do
        if d.directory[s].state != INVALID & d.directory[s].tag = e0 then
          present0 := true;
        end;
        if d.directory[s].state != INVALID & d.directory[s].tag = e1 then
          present1 := true;
        end;
        if n.directory[s].state != INVALID & tile_zero(n.directory[s].tag) then
          n.directory[s].predicted := n.prediction[n.directory[s].tag];
        end;
      end;
      undefine n.queue;
      n.queue[0].valid := !present0;
      if !present0 then
        n.queue[0].tag := e0;
      end;
      n.queue[1].valid := predict >= 3 & !present1;
      if predict >= 3 & !present1 then
        n.queue[1].tag := e1;
      end;
    end;
    if predict = 0 then
      for s: slot_t do
        n.released[s] := false;
      end;
    end;
    last_prediction := predict != 0;

    -- use counts: one more for each READ that starts on data
    for s: slot_t do
      if !(fire & victim = s) & n.directory[s].state != INVALID then
        if start & !start_zero & start_slot = s & n.directory[s].count < COUNT_MAX then
          n.directory[s].count := n.directory[s].count + 1;
        end;
      end;
      n.directory[s].in_use := n.directory[s].in_use + delta[s];
    end;

    -- the waited slot's state, for the release in the next cycle
    n.ready_valid := false;
    n.ready_zero := false;
    if d.waiting.valid & d.waiting.assigned & !release_valid & !release_zero then
      n.ready_valid := d.directory[d.waiting.slot].state = VALID;
      n.ready_zero := d.directory[d.waiting.slot].state = INVALID;
    end;

    -- spare: picked from the slots released in the cycle before, or after a prediction from the
    -- unpredicted slots whose count equals the held count, kept three cycles
    spare_found := false;
    for s: slot_t do
      if !spare_found & d.directory[s].state = VALID & d.directory[s].in_use = 0 &
         (d.released[s] |
          (landed & d.held.valid & d.held.key.valid & !d.held.key.predicted & d.held.slot != s &
           !d.directory[s].predicted & d.directory[s].count = d.held.key.count)) then
        spare_found := true;
        n.spare.valid := true;
        n.spare.slot := s;
        n.spare.age := 0;
      end;
    end;
    if !spare_found & d.spare.valid then
      if (fire & !held_fits) | d.spare.age = 2 then
        undefine n.spare;
        n.spare.valid := false;
      else
        n.spare.age := d.spare.age + 1;
      end;
    end;

    -- req_stall straight from its register
    -- The gap restarts when the stall falls, so it is cleared while the stall is high
    -- to keep stalled states from splitting on it.
    n.stall := n.waiting.valid;
    if n.stall then
      gap := 0;
    elsif d.stall then
      gap := REQUEST_GAP - 1;
    end;

    d := n;
  end;
end;

-- ownership

invariant "one slot per tile"
  forall a: slot_t do forall b: slot_t do
    a = b | d.directory[a].state = INVALID | d.directory[b].state = INVALID |
    d.directory[a].tag != d.directory[b].tag
  end end;

invariant "a filling slot has exactly one burst"
  forall s: slot_t do
    d.directory[s].state = FILLING ->
      exists i: id_t do d.fetches[i].busy & d.fetches[i].slot = s end &
      forall i: id_t do forall j: id_t do
        i = j | !(d.fetches[i].busy & d.fetches[j].busy & d.fetches[i].slot = s & d.fetches[j].slot = s)
      end end
  end;

invariant "a busy ID fills its slot"
  forall i: id_t do
    d.fetches[i].busy -> d.directory[d.fetches[i].slot].state = FILLING
  end;

invariant "in-use counts match the READs that hold the slot"
  forall s: slot_t do
    d.directory[s].in_use =
      (d.stream.active & !d.stream.zero & d.stream.slot = s & d.stream.beat != BEATS - 1 ? 1 : 0) +
      (d.waiting.valid & d.waiting.assigned & d.waiting.slot = s ? 1 : 0)
  end;

invariant "a streaming slot holds the tile read"
  d.stream.active & !d.stream.zero ->
    d.directory[d.stream.slot].state = VALID & d.directory[d.stream.slot].tag = d.stream.tag;

invariant "a queued prefetch is for an absent tile"
  forall k: rank_t do
    d.queue[k].valid & !(d.allocation.valid & d.allocation.tag = d.queue[k].tag) ->
      !exists s: slot_t do d.directory[s].state != INVALID & d.directory[s].tag = d.queue[k].tag end
  end;

-- a stalled READ always waits on something that will end

invariant "a waiting READ has a fill in flight or a valid tile"
  d.waiting.valid & d.waiting.assigned ->
    ((d.directory[d.waiting.slot].state = VALID | d.directory[d.waiting.slot].state = FILLING) &
     d.directory[d.waiting.slot].tag = d.waiting.tag) |
    d.directory[d.waiting.slot].state = INVALID;

invariant "an unassigned READ has no copy except the allocation it is about to see"
  d.waiting.valid & !d.waiting.assigned ->
    forall s: slot_t do
      d.directory[s].state = INVALID | d.directory[s].tag != d.waiting.tag |
      (d.allocation.valid & d.allocation.slot = s)
    end;

-- progress

-- The liveness proof runs on one thread, so it is only made in the liveness
-- configuration.

liveness "every READ completes"
  !PROVE_LIVENESS | (pending_count = 0 & !d.waiting.valid & !d.stream.active);

liveness "every stall falls"
  !PROVE_LIVENESS | !d.stall;
