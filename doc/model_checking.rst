Model checking of the tile protocol
===================================

The directory, the request pipeline and the fill engine share one protocol. A READ
looks a tile up in the 64-slot directory, allocation writes tags, the fill engine
turns a filling slot valid or invalid, and a prediction moves the predicted flags
and the prefetch queue. Two Murphi models check that protocol at the smallest size
at which requests collide. They were run with Rumur before the RTL of
``ewc_tile_control`` was written, and again after the RTL was finished. Two more
models add the final revision's route commit to each of them (see
`Route commit model`_), ahead of its RTL.

Running the models
------------------

Run ``model/murphi/run.sh`` from the repository, or ``make model``. The script
makes the seven runs below. For each run it copies the model into ``build/model``
with the run's constants, translates it with ``rumur --pack-state off``, compiles
the verifier with ``cc -O2 -mcx16 -pthread`` and runs it for at most 5 minutes
with 3 threads. It fails on a missing tool, a constant that the model lacks, a
translation or compile error, an error trace, a deadlock, a liveness violation,
or a time-out. The log of each run is ``build/model/<run>.log``. You can name
runs (``run.sh ewc_pipeline``) and change the limits with ``MODEL_THREADS``,
``MODEL_SECONDS`` and ``MODEL_BUILD``. ``MODEL_SOURCE`` puts another model file
in place of the runs' own.

.. list-table::
   :header-rows: 1

   * - Run
     - Model and constants
     - Checks
   * - ``ewc_messages``
     - ``ewc_messages.m`` as written
     - invariants, deadlock, liveness
   * - ``ewc_pipeline``
     - ``ewc_pipeline.m`` as written (``PROVE_LIVENESS`` false)
     - invariants, deadlock
   * - ``ewc_pipeline_liveness``
     - ``ewc_pipeline.m`` with ``PROVE_LIVENESS`` true and ``ORPHANS`` 0
     - invariants, deadlock, liveness
   * - ``ewc_messages_final``
     - ``ewc_messages_final.m`` as written
     - invariants, deadlock, liveness
   * - ``ewc_messages_final_errors``
     - ``ewc_messages_final.m`` with ``ERRORS`` true, ``RESETS`` 0, ``READS``
       1 and ``PROVE_LIVENESS`` false
     - invariants, deadlock
   * - ``ewc_pipeline_final``
     - ``ewc_pipeline_final.m`` as written (``COMMIT_LIST`` 1, the list holds
       neither predictable expert)
     - invariants, deadlock
   * - ``ewc_pipeline_final_keep``
     - ``ewc_pipeline_final.m`` with ``COMMIT_LIST`` 2 (the list keeps expert
       0)
     - invariants, deadlock

Deadlock is Rumur's default check (a state with no successor other than
itself). Rumur proves liveness on one thread after the search, and in the full
pipeline model that proof took twice as long as the search. The pipeline model
therefore proves liveness in a second run without the orphan beat, and its
liveness properties hold trivially while ``PROVE_LIVENESS`` is false.

The models
----------

.. list-table::
   :header-rows: 1

   * - Model
     - What it holds
     - Size
   * - ``ewc_messages.m``
     - Messages between the cluster, the tile control and the AXI subordinate:
       READ, hit, miss, stall release, read beats, allocation, address, R beats
       (interleaved between IDs, OKAY or error), eviction, prefetch drop and
       cancel, orphan beats and a core reset that resets the subordinate too.
       Each receiver flags a message that its state does not expect.
     - 2 slots, 3 tiles (two of them tile 0 of a predictable expert), demand ID
       and 2 prefetch IDs, bursts of 2 beats, 2 READs outstanding, 2-entry
       address channel
   * - ``ewc_pipeline.m``
     - The tile control cycle by cycle: input registers, the compare and hit
       vector, the stage-2 encode with its allocation compare, the waiting READ,
       the registered release state, the read stream, the directory (state,
       tag, use count, predicted flag, in-use count), the prefetch queue, the
       candidate register, the victim result, held result and spare, the
       allocation record, the burst table, the issue register, the fill
       engine's issue queue and address register with the allocator's count of
       allocations sent, the two-entry R register slice with its registered
       ready, the fill register, the registered completion, and the slot rows
       as the SRAM holds them.
     - 2 slots sharing one slice port, 3 tiles (two of them tile 0 of a
       predictable expert), demand ID and 1 prefetch ID, 2-beat tiles, use
       counts 0 to 1, a request at most every 3 cycles, a prediction at most
       every other cycle, one orphan beat and one error response per run, no
       core reset

Every idle field is undefined (a free slot has no tag, an empty register slice
entry has no data), because defined idle fields multiply the state count. The
pipeline model's request gap counter is cleared while ``req_stall`` is high,
since the counter restarts when the stall falls.

Neither model uses symmetry reduction. In both, the demand ID and the prefetch
IDs have different roles and only two of the three tiles can be named by a
prediction. In the pipeline model the slots are not alike either, because victim
ties go to the lower slot.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Kind
     - Property
     - Models
   * - ownership
     - no two slots hold one tile filling or valid
     - both
   * - ownership
     - a filling slot has exactly one burst, and a busy ID fills its slot
     - both
   * - ownership
     - the in-use count of a slot equals the READs that hold it
     - pipeline
   * - ownership
     - a queued prefetch is for a tile that no slot holds
     - pipeline
   * - data
     - every beat read carries the tile that its READ asked for (a beat from an
       unwritten row is an error)
     - both
   * - order
     - READs start streaming in request order, beats of a READ in order, and a
       fill's beats arrive in order for the tile of their burst
     - both
   * - order
     - a fill beat never meets a read on one slice port
     - pipeline
   * - progress
     - a waiting READ always has a fill in flight for its tile, a valid tile, or
       an invalid slot that answers it with zero data
     - both
   * - progress
     - liveness: from every state the model can reach a state with no READ
       outstanding, and a state with ``req_stall`` low
     - messages, pipeline liveness run

The message model allows one core reset per run. A reset can end any wait, and
without that bound its liveness checks would pass trivially. The pipeline model
has no reset, so its liveness proof covers every state that it reaches.

Results
-------

The figures below are from ``time make model`` with 3 threads. The seven runs,
those of the route commit models included (see `Route commit results`_), took
588 s in all with translation and compilation. The machine was shared with other
jobs (load average 5 to 6 on 15 cores), so the times vary.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Search time
     - Time
     - Result
   * - ``ewc_messages``
     - 2,698,184
     - 22,360,852
     - 36 s
     - 72 s
     - no error
   * - ``ewc_pipeline``
     - 1,198,645
     - 16,446,960
     - 76 s
     - 77 s
     - no error
   * - ``ewc_pipeline_liveness``
     - 434,043
     - 4,735,256
     - 22 s
     - 75 s
     - no error

The pipeline model grew from 888,006 states with the issue register, the fill
register, the registered completion and release, and the spare victim. Before it
was cut down, one run with the core reset and the liveness proof reached
2,338,097 states and 33,277,157 rules fired in 730 s
(``MODEL_SECONDS=1200 model/murphi/run.sh ewc_pipeline``). Its search ended at
about 235 s, and the single-threaded liveness proof took the rest. Taking out the
reset, with the gap counter cleared while stalled, halved the state count, and
moving the liveness proof to its own run
without the orphan beat brought both pipeline runs to about 2 minutes:

.. list-table::
   :header-rows: 1

   * - Pipeline model
     - States
     - Time
   * - with reset and liveness
     - 2,338,097
     - 730 s
   * - pipeline run
     - 1,198,645
     - 77 s
   * - liveness run
     - 434,043
     - 75 s

Bad inputs
~~~~~~~~~~

``model/murphi/selftest.sh`` shows that the check fails on bad input. It runs
the pipeline model with a 1-second limit, and two broken copies of it that are
kept as patches under ``tests/cases``. The script passes only when each case
fails with its own message. It was run at 01:15 UTC on the model files
above and passed in 3 min 23 s:

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Failure seen
   * - 1-second limit (``MODEL_SECONDS=1``)
     - ``ewc_pipeline``
     - ``FAIL: ewc_pipeline ran past 1 s``
   * - ``model_victim_in_flight.patch``: the held victim is not checked against
       the READs in flight
     - ``ewc_pipeline``
     - invariant "a streaming slot holds the tile read" failed, after 184,135
       states in 11 s
   * - ``model_zero_release_removed.patch``: a READ that waits on a failed fill
       is never released with zero data
     - ``ewc_pipeline_liveness``
     - liveness properties "every READ completes" and "every stall falls"
       violated, after 415,316 states in 113 s

A copy of the message model in which a waiting READ is released only by a valid
tile was also seen to report both liveness properties violated. That copy is not
kept.

What the models leave out
-------------------------

The pipeline model was cut down to finish within 5 minutes. With three slots,
two prefetch IDs or a three-stage victim search it ran past that limit with its
state queue still growing. The cut-down model leaves out:

* the core reset. In this model a reset returns every register, the slot rows
  and the AXI subordinate to the start state, so it reaches no state that a run
  without it does not reach, and it doubled the state count. The message model
  keeps the reset with traffic in flight and SRAM rows left from before it,
* decay (halving only lowers use counts, which rank victims but decide no
  ownership),
* the configuration gate on ``req_stall`` and the reserved opcodes, which only
  raise or skip a stall,
* more than one layer and the newest-layer-first choice between layers,
* more than one orphan beat and more than one error response in one run,
* the three register stages of the victim search. The model's result is the
  lowest key of the cycle before. Every result is checked again in the cycle
  that uses it, so an older result can only be rejected or be one that the
  check accepts as it stands,
* the second register on each report from the fill engine to the allocator and
  the directory (address taken, burst complete). The model has one register
  where the RTL has two, and the extra cycle only delays a release that is
  already conservative,
* the copy of the held slot's tag. The model checks the stage-1 compare of the
  held slot itself, which is what the copy stands for while the slot is valid.

The pipeline run makes no liveness proof. The liveness run makes it, with every
invariant, but without the orphan beat. An orphan beat holds a register slice
entry for one cycle and is then dropped, so it can delay a fill beat but never
starts or ends a wait. The pipeline run keeps one orphan beat per run.

The message model has no use counts. Its victim is any slot that the replacement
rule allows, so it covers every ranking.

Every model, the route commit models included, frees an ID when its burst
completes, after the last beat has been written or discarded, while the RTL
frees it at the handshake of that beat. The models therefore do not cover an ID
that is given to a new burst while the last beat of its previous burst still
waits in the register slice or the fill register. That case rests on the bench's
axi test and, in the final revision, on ``commit_on_reused_id``.

Decisions
---------

These are the rules that the writer had to decide. Most were checked by removing
them from the pipeline model, which then fails as the last column says.

.. list-table::
   :header-rows: 1

   * - Decision
     - Reason
     - Without it
   * - The held victim is checked again in the allocation cycle: state, in-use
       count, predicted flag, the stage-1 compare and the stage-2 hit vector.
     - a READ in flight may hit the victim
     - a READ streams another tile
   * - Stage 2 compares the allocation of the cycle before, and the waiting
       READ compares the allocation of the cycle after.
     - an allocation can land between the compare and the stall answer
     - a second copy of a tile can be allocated
   * - No allocation in the cycle a prediction lands.
     - the prediction looks up its four experts in that cycle
     - a prefetch is queued for a tile that is already filling
   * - Every allocation cancels queued prefetches of its tile, and a prefetch
       is only queued for an absent tile, so allocation needs no second lookup.
     - keeps the allocation to one compare against the last allocation
     - not removed on its own
   * - A burst counts as outstanding from its address handshake, and a beat is
       classed as an orphan when it enters the register slice.
     - an orphan can wait in the slice while its ID is allocated again
     - an orphan beat is written as data of the new burst
   * - After an error the slot keeps the in-use reference of the waiting READ
       until the READ starts its zero beats, and an invalid slot in use is no
       victim.
     - the READ learns of the error one cycle later
     - the slot is refilled with another tile before the READ is answered
   * - In use ends with the last read command of a READ.
     - a fill of the slot reaches its SRAM at least 6 cycles later
     - not removed on its own
   * - A fill beat waits when a read command goes to its slice in the same
       cycle. The fill register holds the beat, and the read command register
       of that cycle gates its enable.
     - the slice has one port
     - a fill and a read meet on one port
   * - The allocation that cancels queued prefetches of its tile does so one
       cycle later, and the candidate is not live while it matches the
       allocation of the cycle before.
     - keeps the cancel compare off the allocation path
     - not removed on its own
   * - The spare victim is a valid slot, not in use, whose predicted flag the
       last prediction cleared, or which is unpredicted and has the held
       slot's count. A READ in stage 1 blocks it. The RTL's spare also takes
       the search's first result on a landing's new flags and that ranking's
       runner-up, which the model, with its one-stage search, does not have,
       and a READ blocks either only when its tag is that slot's; the bench's
       replacement test checks them.
     - the search ranks the old flags for four cycles after a prediction
     - not removed on its own
   * - A tile becomes valid after its last beat has been written from the fill
       register, and the waiting READ is released from state registered one
       cycle earlier.
     - no directory logic on the fill engine's side of the die
     - not removed on its own
   * - Prefetches wait while a demand fetch waits, and a waiting prefetch
       keeps its candidate place.
     - demand ahead of prefetches, best-ranked expert first
     - not a model property; in simulation the ranks of one prediction issued
       out of order

Counterexamples
---------------

.. list-table::
   :header-rows: 1

   * - Found in
     - Trace
     - Decision it forced
     - Directed test
   * - ``ewc_messages``, first run
     - An orphan beat for ID 1 is taken while no burst is outstanding. A
       prefetch is allocated ID 1 before the beat is processed, and the beat is
       taken as beat 0 of the new burst.
     - orphan status fixed on entry to the register slice, outstanding from the
       address handshake
     - ``orphan_beat_on_id_being_allocated``
   * - ``ewc_messages``, second run
     - A READ waits on a filling tile. The fill ends with an error and the slot
       becomes invalid with in-use 0. A prefetch takes the slot for another
       tile before the READ is answered, and the READ then waits on the wrong
       fill.
     - the error keeps the waiting READ's in-use reference
     - ``error_fill_slot_not_reused_before_zero_read``

The decisions checked by removal give these further directed tests:

.. list-table::
   :header-rows: 1

   * - Removed from the pipeline model
     - Failing property
     - Directed test
   * - in-flight hit check of the victim
     - a streaming slot holds the tile read
     - ``read_hits_victim_in_allocation_cycle``
   * - stage-2 allocation compare
     - an unassigned READ has no copy
     - ``read_of_tile_allocated_one_cycle_after_lookup``
   * - allocation compare of the waiting READ
     - an unassigned READ has no copy
     - ``read_of_tile_allocated_two_cycles_after_lookup``
   * - allocation hold in the prediction cycle
     - a queued prefetch is for an absent tile
     - ``prediction_lands_in_allocation_cycle``
   * - orphan class on entry
     - read of undefined data (a beat taken for a burst)
     - ``orphan_beat_before_address_accepted``
   * - in-use kept across an error
     - in-use counts match the READs
     - ``error_fill_releases_in_use_once``
   * - fill waits for a read on its slice
     - fill and read on one slice port
     - ``fill_beat_and_read_same_slice``

Route commit model
------------------

The final revision's route commit changes who owns a slot and an AXI ID, so it
is model-checked before its RTL is written, like the base protocol. Two new
files hold it, and the base models are unchanged:

* ``ewc_messages_final.m`` is the message model with the COMMIT added.
* ``ewc_pipeline_final.m`` is the pipeline model with the COMMIT pipeline of
  *Toubkal-EWC specification*, section "Route commit", added cycle by cycle.

Both follow the specification's rules. A COMMIT is a request under the request
rule, so the cluster never sends one while a READ is stalled. In the message
model its list names either predictable expert, both or neither. A dropped burst's ID stays busy
until the completion report of its last beat, the fill engine learns of the
drop from a notice, and a completion report of a dropped burst changes no slot.

.. list-table::
   :header-rows: 1

   * - Model
     - What it adds
     - Size
   * - ``ewc_messages_final.m``
     - The COMMIT step (queued prefetches off the list removed, in-flight
       prefetch bursts off the list marked dropped and their slots freed), the
       drop notice to the fill engine as a step of its own, issues made while a
       notice is on its way held behind it, the fill engine's dropped flags,
       beats of a dropped burst written into the freed slot until the notice
       arrives and discarded after it, and the completion report as a step of
       its own after the last beat.
     - as the message model, but 1 prefetch ID, no error responses and one core
       reset (``ewc_messages_final``), or error responses, no reset and 1 READ
       outstanding (``ewc_messages_final_errors``)
   * - ``ewc_pipeline_final.m``
     - The commit input registers, the compares of cycle 2 (queue entries, the
       candidate and the next one, the table and the allocation that fires in
       that cycle, with a completion report of that cycle left out), the table's
       dropped flags and the notice at edge 3, the slot freed by the table's
       slot number and the notice loaded in the fill engine at edge 4, the free
       winning over a prediction's flag write, the freed expert queued again at
       edge 5 when a prediction landed at edge 3 or 4, an issue clearing its
       ID's flag unless a notice arrives with it, and dropped beats passing the
       fill register without a write. A COMMIT keeps the model's 3-cycle gap to
       the next request, as a READ does.
     - as the pipeline model, but one COMMIT per run, whose list holds neither
       predictable expert (``ewc_pipeline_final``) or expert 0 alone
       (``ewc_pipeline_final_keep``), a new READ only once the last one has
       started (``READS`` 1), no orphan beat and no error response

New and changed properties:

.. list-table::
   :header-rows: 1

   * - Kind
     - Property
     - Models
   * - ownership
     - a filling slot has exactly one burst that is not dropped (in the
       pipeline model a burst dropped at edge 3 owns its slot until edge 4),
       and such a burst fills its slot
     - both
   * - ownership
     - only prefetch bursts are dropped, and the fill engine drops only
       bursts that the allocator has dropped
     - both
   * - ownership
     - a dropped slot is not in use (and, in the pipeline model, is still
       filling when it is freed)
     - both
   * - ownership
     - no address is issued for an ID whose burst is still outstanding
     - both (base check)
   * - ownership
     - an invalid slot is not predicted
     - pipeline
   * - data
     - a beat of a dropped burst is never written into a valid slot, no beat of
       a live burst is discarded, and every beat read carries its READ's tile
     - both
   * - prefetch
     - an expert of the latest prediction stays held or queued (or freed and
       queued again at the next edge) unless no victim is found, a fetch
       evicts it, an error ends its fill, or the COMMIT that judged that
       prediction drops it
     - pipeline

The prefetch property is checked in the cycle rule, on the step from one state
to the next, because a flag in the state that remembered an allowed loss would
add states. Its runs have no error response, so an error that frees a tile in
the cycle of a prediction's lookup is allowed rather than examined.

Each run checks invariants and deadlock. Only ``ewc_messages_final`` proves
liveness ("every READ completes", "every stall falls").

What the route commit models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both models were cut down to finish within 5 minutes. These runs were made on
the way (2 threads each, with ``timeout``, on a machine at a load average of 15
to 21):

.. list-table::
   :header-rows: 1

   * - Model and constants
     - Reached
     - Result
   * - message model, 2 prefetch IDs, error responses, one reset, liveness
     - 23.6 million states in 597 s
     - stopped at 600 s, queue still growing
   * - message model, 1 prefetch ID, error responses, one reset, liveness
     - 11.2 million states in 235 s
     - stopped at 240 s
   * - message model, 1 prefetch ID, error responses, no reset, liveness
     - 12.4 million states in 270 s
     - stopped at 280 s
   * - message model, 2 prefetch IDs, no error responses, no reset, no
       liveness
     - 6.45 million states in 153 s
     - stopped by hand, queue still growing
   * - message model, 2 prefetch IDs, no error responses, no reset, no
       liveness, 1 READ
     - 11.2 million states in 274 s
     - stopped at 280 s
   * - pipeline model, COMMITs without limit, every list
     - 1.22 million states in 279 s
     - stopped at 290 s
   * - pipeline model, one COMMIT per run, every list
     - 1.22 million states in 213 s
     - stopped at 290 s
   * - pipeline model, one COMMIT per run, lists of neither expert or expert
       0 alone
     - 1,601,426 states in 255 s
     - no error, too close to the limit on a loaded machine
   * - pipeline model, a new COMMIT once the last has played out, the same
       lists
     - 1.39 million states
     - stopped by hand, queue still growing
   * - pipeline model, one COMMIT per run, the same two lists, ``READS`` 1
     - 1,673,851 states in 294 s
     - no error, too close to the limit
   * - pipeline model, one COMMIT per run, list of neither expert, ``READS`` 1
       (``ewc_pipeline_final`` as written)
     - 1,572,946 states in 240 s
     - no error

What the runs leave out:

* A second prefetch ID. Two bursts dropped by one COMMIT, a notice with two
  bits, and a freed slot taken by another prefetch ID while the dropped burst
  still arrives, are not checked, because both models ran past 5 minutes with
  two. In the models the freed slot is taken again by the demand ID, which
  checks the same ownership rules. The freed list with two entries rests on
  the bench test ``commit_frees_two_slots``.
* Error responses together with the core reset or the liveness proof. The
  error run has neither, and the main run has no error responses.
* In the pipeline model, a second COMMIT, orphan beats, error responses, a
  second READ waiting to start, and the list that keeps expert 1 alone, which
  mirrors the list that keeps expert 0 (``ewc_pipeline_final_keep``). A second
  COMMIT of one layer and every list are checked in the message model. With the
  32-cycle request rule a READ has always started before the next request, so
  ``READS`` 1 leaves out only what the model's 3-cycle gap adds.
* A COMMIT sent while ``req_stall`` is high. Neither model's cluster sends one,
  so the stall copy in the commit input registers is not modelled and rests on
  the bench test ``commit_while_read_waits_on_prefetch``.
* The pipeline model's completion report passes one register where the RTL has
  two. The second delays the report by one cycle and changes no order at the
  south side, where the compare of cycle 2 meets it.
* The misprediction counter and the use-count rule. Neither decides ownership,
  and the message model has no use counts.
* The freed list. The pipeline model's victim search ranks the state of the
  cycle before, so it sees a freed slot at once and has no window for the list
  to cover. A three-stage search ran past 5 minutes in the base model.
  The list rests on ``commit_frees_two_slots``.
* A prediction landing at edge 3 over the COMMIT's clearing of the queue is in
  the pipeline model (the prediction's entries win), but the prediction
  carries no layer in either model, so every COMMIT and prediction is of one
  layer. A prediction of another layer at edge 3 must leave layer L's clearing
  as it is, which rests on ``commit_during_merge``.
* The pairing of a COMMIT with a later token's prediction. The models have no
  tokens, and the rule that orders them is the cluster's (see *Toubkal-EWC
  interface*, section "COMMIT request"). It rests on the bench's cluster model
  and ``commit_after_next_sketch``.

Route commit results
~~~~~~~~~~~~~~~~~~~~

The figures below are from the same ``make model`` run on 3 threads as
`Results`_.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - ``ewc_messages_final``
     - 2,728,290
     - 22,366,729
     - 56 s
     - no error
   * - ``ewc_messages_final_errors``
     - 2,393,458
     - 18,941,796
     - 22 s
     - no error
   * - ``ewc_pipeline_final``
     - 1,604,027
     - 20,043,900
     - 133 s
     - no error
   * - ``ewc_pipeline_final_keep``
     - 1,050,297
     - 12,779,802
     - 84 s
     - no error

``ewc_pipeline_final`` has the least margin. On 2 threads it took 194 s at a load
average near 6, against the limit of 300 s. A 2-thread run on a machine loaded
to 10 or more can come close to the limit, so keep the script's default of 3
threads there.

``make model-selftest`` now also runs the six broken copies of the route
commit models. Run with ``MODEL_THREADS=2`` on commit ``1c2e9ff`` on
25 December 2026 from 15:59 to 16:06 UTC, it passed in 441 s, every case
failing with its own message. With
two threads the order of the search varies, so the state count at which a case
fails differs from run to run:

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Failure seen
   * - ``model_commit_id_freed_at_drop.patch``: a dropped burst's ID is freed
       at the drop
     - ``ewc_messages_final``
     - "fill beat for no burst", after 9,098 states
   * - ``model_commit_redrop.patch``: a COMMIT compares bursts that are
       already dropped
     - ``ewc_messages_final``
     - a read of the freed slot's undefined tag in the COMMIT rule, after
       1,300 states
   * - ``model_commit_completion_kept.patch``: a dropped burst's completion
       report still updates its old slot
     - ``ewc_messages_final``
     - the freed slot turns valid without a tag, and the next prediction reads
       the undefined tag, after 17,837 states
   * - ``model_commit_report_in_cycle_two.patch``: a burst whose completion
       report arrives in the compare cycle is dropped too
     - ``ewc_pipeline_final``
     - the free at edge 4 reads the slot number of an ID that the report has
       already released, after 18,757 states
   * - ``model_commit_issue_over_notice.patch``: an issue clears the dropped
       flag that its notice sets at the same edge
     - ``ewc_pipeline_final``
     - "beat of a dropped burst written into a valid slot", after 576,183
       states in 75 s
   * - ``model_commit_no_requeue.patch``: no freed expert is queued again at
       edge 5
     - ``ewc_pipeline_final``
     - "an expert of the latest prediction is neither held nor queued", after
       1,844 states: expert 1 is predicted and allocated, the COMMIT drops
       it, and the next prediction of expert 1 lands at edge 4

Three of the six show up as a read of an undefined field rather than as a
named property, because the model undefines a slot's tag when the slot is freed
and a fetch's fields when its ID is released. Rumur stops on such a read, and
here each one marks a slot or ID used after it was given up.

Route commit decisions and tests to add
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No counterexample was met in either route commit model as first written. An
independent review of the drop's design later showed, on a copy of the pipeline
model with a probe property, that a prediction landing at edge 3 or 4 lost a
dropped expert (*Toubkal-EWC design review*, section "Final revision's drop",
finding 1). The freed expert is now queued again at edge 5, and the prefetch
property above catches the loss. Each rule below was decided while the
specification was written or after that review, then removed in a broken copy
that is kept under ``tests/cases``. Every broken copy fails (see
`Route commit results`_), and each trace is a directed bench test to add to the
final revision's bench.

.. list-table::
   :header-rows: 1

   * - Rule
     - Broken copy
     - Directed test to add
   * - A dropped burst's ID stays busy until the completion report of its last
       beat.
     - ``model_commit_id_freed_at_drop.patch``
     - ``commit_drop_mid_burst_reuse``: drop a burst in mid-flight while every
       other prefetch ID is busy and a prefetch waits, and check that its ID
       is not presented again before its last beat and that the new fill of
       the freed slot carries only its own tile
   * - A COMMIT compares only bursts that are not yet dropped.
     - ``model_commit_redrop.patch``
     - ``commit_twice_same_layer``: a second COMMIT of the same layer while the
       first one's dropped burst still arrives and its freed slot holds a new
       fill, which must complete and be read back
   * - A dropped burst's completion report changes no slot.
     - ``model_commit_completion_kept.patch``
     - ``commit_on_last_beat``: a COMMIT in the cycle of a prefetch's last beat,
       with a READ of another tile that takes the freed slot, which must not
       turn valid before its own last beat
   * - The compare leaves out a burst whose completion report arrives in its
       cycle 2.
     - ``model_commit_report_in_cycle_two.patch``
     - ``commit_on_last_beat`` with the last beat two cycles before the COMMIT,
       where the tile must stay valid and hit
   * - A notice that reaches the fill engine together with an issue for its ID
       sets the dropped flag.
     - ``model_commit_issue_over_notice.patch``
     - ``commit_on_prefetch_address``: a COMMIT two cycles after a prefetch
       allocation fires, whose beats must all be discarded
   * - A freed expert that a prediction landing at edge 3 or 4 names is queued
       again at edge 5.
     - ``model_commit_no_requeue.patch``
     - ``commit_during_merge`` with S of -17 and -16: B must be fetched again
       and a READ of B's tile 0 after the fetch must hit

The other directed tests of the final revision are the worked cases in
*Toubkal-EWC specification*, section "Route commit": ``commit_while_read_waits_on_prefetch``,
``commit_layer_without_prediction``, ``commit_during_merge``,
``commit_after_core_reset``, ``commit_during_fabric_reset`` and
``mispredictions_read_during_add``, and these, which the design review of the
drop added:

.. list-table::
   :header-rows: 1

   * - Test
     - What it checks
   * - ``commit_queue_replaced``
     - every prefetch ID busy and four entries of layer L queued, the next
       prediction of L landing at edge 3 (``PREFETCH_REPLACED`` adds 4) and at
       edge 4 (it adds the number of listed experts still queued)
   * - ``commit_on_last_beat``, held-back run
     - hits one tile time apart on the prefetch's slice hold its last beat
       back past edge 3, and the outcome is read from a READ of the tile after
       edge 4
   * - ``commit_after_next_sketch``
     - the sketch of layer L for the next token is sent before the COMMIT of
       L, against the rule, and the COMMIT is counted against that prediction
       and drops its prefetches off the list (the cluster model's assertion is
       switched off for this run alone)
   * - ``commit_frees_two_slots``
     - a COMMIT frees two slots while no other slot is invalid, and the two
       allocations that follow in cycles 4 to 7 take both freed slots and
       evict no valid tile
   * - ``commit_drops_unpresented``
     - with ``axi_arready`` low, one dropped address presented and two waiting
       in the fill engine, a demand fetch after the COMMIT is presented after
       the three, and every beat of theirs is discarded
