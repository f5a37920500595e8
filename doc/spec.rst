Toubkal-EWC specification
=========================

Toubkal-EWC is the expert weight-tile cache that sits beside one compute cluster
of the inference accelerator. The chip has 16 clusters and one cache beside each.
For every token the cluster sends a 256-bit sketch of its hidden state. Eight
slices score the sketch against the gate rows of their experts, and the top merges
their results into the four most likely experts of the next layer. The first tile
of each predicted expert that is not on die is fetched from HBM over an AXI4 read
master. The cluster then reads tiles over a narrow request port, and a demand miss
stalls it until the tile has arrived.

The block is built in ASAP7 for 900 MHz at the SS corner (0.63 V, 100 C), with
about 195,000 placed cells and 40 SRAMs in the final revision. What you see at the
ports and registers is specified in *Toubkal-EWC interface*, which this document
does not repeat. This document says how the block is built to meet it.

Every size and margin below is an estimate until the flow has run. Figures that
rest on the SRAMs rest on typical-only models (see `Memories`_) and stay estimates
after the flow has run.

Hierarchy
---------

The block has two levels. ``ewc_slice`` is a hardened partition placed eight times
(``u_slice0`` to ``u_slice7``), and ``ewc_top`` holds the slices and everything
they share. Slice ``k`` holds experts ``8k`` to ``8k + 7`` of every layer and slots
``8k`` to ``8k + 7`` of the directory.

Both levels exist in a base revision and a final revision. The final revision adds
route commit, changes only the top and keeps the base revision's outlines, slice
placements and pins. Its sign-off configuration is ``ewc_top_final``.

Slice units
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Job
   * - Gate store
     - One 64x256 SRAM. Row ``layer * 8 + local expert`` holds the 32 INT8
       weights of that expert's gate row.
   * - Scorer (``ewc_scorer``)
     - ``LANES`` INT8 multipliers, an adder tree and an accumulator. It scores
       the eight rows of the token's layer and consumes one row every
       ``ROW_CYCLES`` cycles.
   * - Top-four sorter (``ewc_topk_sorter``)
     - Sorted insertion of each finished 21-bit score. Equal scores rank the
       lower local expert first.
   * - Slot store (``ewc_slot_store``)
     - Four 256x64 SRAMs side by side, so one address reads a 256-bit row.
       Row ``local slot * 32 + beat`` gives eight slots of 1 KB.

Every SRAM has a single port. The slot store takes one fill write or one read a
cycle, and the top never sends both to one slice in the same cycle. The gate
store is written only while no token is being scored. SRAM contents are unknown
at power-up, and nothing reads a row before it has been written, because
``sk_ready`` stays low until software enables prediction and a slot is read only
while the directory holds it valid.

Top units
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Job
   * - Sketch front end (``ewc_sketch_frontend``)
     - Registers the sketch link and broadcasts each token, or a gate-row
       write, to all slices.
   * - Merge (``ewc_merge``)
     - Merges eight sorted lists of four into the global top four. Equal scores
       rank the lower global expert (``slice * 8 + local``) first, so each
       two-list merge compares score and then expert number. Each comparison
       is a prefix tree over its 27-bit key (score with the sign bit inverted,
       then the inverted expert number), five levels deep, because the carry
       chain that synthesis makes of a wide comparison took the merge's first
       level 308 ps past the period (run ``ewc_top_cts_4``).
   * - Tile control (``ewc_tile_control``)
     - Holds the request pipeline, the 64-entry directory, the victim search,
       the allocator, the prefetch queue, the fill engine and the decay timer.
   * - Read return (``ewc_read_return``)
     - Two register stages from the slices' read buses to ``rd_data``.
   * - Configuration (``ewc_ahb_regs``, ``ewc_config_cdc``)
     - AHB-Lite slave and the fabric-side registers, and the handshakes that
       carry the configuration, gate rows and register reads across.
   * - Counters (``ewc_counters``)
     - Event counters and ``STATUS`` in the core domain.

A directory entry holds the state (invalid, filling or valid), layer, expert,
tile, 8-bit use count, predicted flag and in-use count. A slot is predicted only
while it holds tile 0 of an expert in the latest prediction for its layer, so at
most 32 slots are predicted at a time. The victim search runs every cycle as a
pipelined minimum over the 64 use counts, so its result is normally waiting when
an allocation needs it. A result serves one allocation and is then invalid until
it has been computed again.

The search takes three register stages, each a four-way minimum whose six key
compares run side by side, and a held result behind them. From the second
stage on each candidate carries its slot's tag, which a first-stage result takes
from the four slots of its group at the start of the second stage, so the held
result and the spare take their tag from the result without a 64-way select.
Beside each minimum the same compares give the group's second-lowest: in the
first stage the candidate that exactly one other is ahead of, and in the later
stages the lower of that and the runner-up of the group that won; the second
stage registers both of these and the third stage compares them, so that no
compare follows a select in the second stage. The last stage so gives the
lowest slot and the runner-up of one snapshot. The runner-up carries a short
key (whether it can serve, and its count) and no tag. The keys
leave out filling slots, slots in use, slots that a READ has hit but not yet
marked in use, and the held slot. A result ranked before a READ hit its slot
still names it for up to three cycles; it is checked against the slot's in-use
and hit state, and against the tag of a READ in its compare cycle, before it may
replace the held result, so that the held slot, which those rankings left out,
is never lost for a slot of higher count. The keys take each
slot's predicted flag as a prediction landing in that cycle leaves it, from the
directory's expert compares and a registered match of the landing layer, which
the merge gives a cycle ahead, so the search ranks the new flags from the
landing cycle on; its first such result
leaves the last stage in the second cycle after the landing, one cycle before it
could reach the held register. Until then the held result still ranks the old
flags, and the held slot may just have become predicted. The search therefore
keeps a spare. In the first cycle after a landing it takes the lowest valid
slot, neither in use nor hit by a READ, that the prediction released from its
predicted flag, or that is still unpredicted and has the same use count as the
held slot, and keeps it for three cycles. In the second cycle it takes instead
the last stage's result and its runner-up, each when it is a valid unpredicted
slot, and keeps them for two cycles. A released slot changed inside the search
window, a slot of equal count ranks level with the held result, and the last
stage's result and runner-up are the lowest two unpredicted slots of the
landing cycle with the new flags and at most four cycles old when used, so
taking any of them keeps to the replacement rule. The spare lets the
prediction's first prefetch be allocated without waiting for the search to catch
up, whatever slots the prediction makes predicted: from a released or tied slot
its address leaves at edge 23 (47 at 8 lanes), from the last stage's result at
edge 24 (48). A spare taken from the result keeps its slot's tag, so that a
READ in its compare cycle blocks it only when the READ would hit that slot; a
released or tied spare is picked without its tag, and any READ in its compare
cycle blocks it. A READ that hits the spare's slot, in its compare cycle or
later, leaves the runner-up to the allocation, which still leaves its address
by edge 24 (48). The request rule puts at least 32 cycles between two READs,
so no second READ can take the runner-up within the spare's cycles. The 64
count compares feed only the spare and stand beside the search stages, not in
them.

SRAMs, clock gates and synchronizers sit behind wrappers: ``ewc_sram_64x256``,
``ewc_sram_256x64``, ``ewc_clock_gate`` (the kit's ICG cell), ``ewc_sync`` and
``ewc_reset_sync``.

Sizing parameter
----------------

``LANES`` in the RTL package sets the multiply lanes of each scorer. It must divide
32, and 8, 16 and 32 are accepted. It changes the scorer and the cycle counts
below, and nothing else: the SRAMs, the ports and the top's units stay as they are.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - ``ROW_CYCLES``
     - ``TOKEN_CYCLES``
     - Gate-store reads
     - Sketch interval
     - First prefetch AR bound
   * - 8
     - 4
     - 32
     - every 4th cycle
     - 32 cycles
     - 48 cycles
   * - 16
     - 2
     - 16
     - every other cycle
     - 16 cycles
     - 32 cycles
   * - 32
     - 1
     - 8
     - every cycle
     - 8 cycles
     - 24 cycles

The plan is 16 lanes, at which the slice is estimated at about 22,000 cells.
``LANES`` is set to the value whose slice cell count at synthesis comes nearest
22,000. The count at the first synthesis is recorded in the runs record.

Pipelines
---------

Cycle numbers below count ``core_clk`` edges as *Toubkal-EWC interface* does. An
event in cycle 0 is sampled at edge 1, and a step at edge *n* is a register loaded
at that edge.

Request
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Step
   * - 1
     - ``req_*`` pins in the input registers at the south edge, with no logic
       ahead of them
   * - 2
     - ``{layer, expert, tile}`` compared with the 64 entries, registered as a
       one-hot hit vector
   * - 3
     - hit or miss and the slot number registered, with ``req_stall`` driven
       straight from this register, and in parallel the read command
       (``slice_rd_valid``, ``slice_rd_row``) and the beat markers registered
       from the same hit vector

The compare at edge 2 has the whole cycle to itself, because the 722 ps budgets
leave no room for logic between a pin and its register. Directory updates that
land while a request is between edges 1 and 3 (an allocation, a fill completing,
an error invalidating a slot) are compared against it too. An assertion checks
that every hit vector is one-hot. A hit raises the slot's in-use count at edge 3.

A READ of a filling tile is answered like a miss but fetches nothing. A miss
allocates a slot and queues a demand fetch ahead of every queued prefetch. When
the tile has been written, the read command and the falling ``req_stall`` are
loaded at the same edge F, so the first beat leaves in cycle F + 5. The waited
slot's state is registered one cycle ahead of F, so the release reads no
directory state through a slot-number select.

The cluster must keep to the rule in *Toubkal-EWC interface*, section "Request
rule". Requests one tile time apart keep at most one tile streaming, so each hit's
beats follow the previous tile's last beat without a gap and every hit's first
beat leaves 8 cycles after its request. The bench holds its cluster model to the
rule with an assertion.

Read return
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Step
   * - 3
     - read command in the top register that drives the slice's ``rd_valid`` and
       ``rd_row`` pins
   * - 4
     - read command in the slice's input register
   * - 5
     - slot store read
   * - 6
     - slice read register drives the slice's ``rd_data``
   * - 7
     - column register, the OR of the lower and upper slice of each column
       (slices 0 and 4, 1 and 5, 2 and 6, 3 and 7)
   * - 8
     - output register, the OR of the four columns chained from west to east
       (((0 | 1) | 2) | 3), drives ``rd_data``, ``rd_valid`` and ``rd_last`` in
       cycle 8

A slice drives zero on ``rd_data`` in every cycle that carries no beat of its
own, so the ORs need no select. The chain keeps at most one 256-bit bus crossing
any point of the south band. Its first two ORs are instantiated as the kit's OR2
gates, because ABC otherwise maps the chain into one four-input OR. A beat with
no slice read behind it (the zero beats after an AXI error) is a beat marker
alone. The 31 further beats follow one a cycle. The upper row's read buses cross
the lower row on M7 between edges 6 and 7, about 160 um of wire in one cycle.

Prediction and prefetch
~~~~~~~~~~~~~~~~~~~~~~~

The table is for 16 lanes, with the sketch accepted in cycle 0. At other lane
counts the scoring takes ``TOKEN_CYCLES`` and every later step moves by
``TOKEN_CYCLES - 16``.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Step
   * - 1
     - sketch in the front end's input register
   * - 2
     - sketch in the registers that drive the sketch bus of all eight slices
   * - 3
     - sketch in every slice's input register
   * - 4 to 19
     - eight gate rows read and scored
   * - 22
     - slice result register, ``res_valid`` pulse
   * - 23
     - results in the top after one cycle of wire
   * - 24 to 26
     - three levels of two-list merges, prediction valid at 26: the two slices
       of each column (k and k + 4), then columns 0 and 1 and columns 2 and 3,
       then the final merge
   * - 27
     - predicted flags moved, ``PREDICTION`` and the layer's expert bank
       written and the misses queued best-ranked first, all from the lookup of
       the four experts at tile 0 in cycle 26
   * - 28
     - best-ranked queued miss loaded as the allocator's candidate
   * - 29
     - allocation, the tile looked up again and the victim's tag written as
       filling, and the allocator's issue register (ID, slot and address)
       loaded in the south band
   * - 30
     - ``axi_arvalid`` and the address from the fill engine's address register in
       the north band, loaded straight from the issue register when no earlier
       allocation waits

The allocation cycle looks the tile up again, allocations made in earlier cycles
included, and reads the victim's state, in-use count and predicted flag together
with the hit vectors in flight. The held slot is kept one-hot, so each of these
checks is a reduction over the slots, and a READ still in its compare cycle is
matched against a copy of the held slot's tag taken with the result. A victim that
has changed is rejected and the allocation uses the spare or waits for a new
result. A prefetch whose tile is by then filling or
valid is cancelled, and a demand fetch in that case waits for the slot that holds
the tile. Allocating the tag in the cycle before the AR is what keeps one tile out
of two slots.

No tag compare stands in front of the allocation decision. The allocator keeps
three flags with its candidate, all taken when the candidate is loaded: whether
its queue entry is still pending, whether the allocation of the load cycle
fetched the same tile, and for a demand candidate whether the waited tag stays
the same. The queue matches the candidate's tag against its entries one cycle
before that allocation can cancel one, and the request pipeline matches it
against the READ in its compare stage and against the next cycle's waited tag.
The recent allocation is therefore checked against registered matches only.
Each directory slot's clock gate is open while its slot is the held or the spare
victim (in the final revision also while it is in the freed list), and the
slot's registers choose on their D side, so no state gate waits for the
allocation. The 64 tag gates keep the allocation as their enable,
because a D-side hold would put a multiplexer on each of the 832 tag bits.

The allocation and the fill engine sit at opposite edges of the die, about
300 um apart, so every signal between them leaves a register on one side and
enters a register on the other with no logic in between. The issue register is
loaded in the allocation cycle, and the fill engine queues up to two allocations
behind its address register. The allocator counts the allocations that the fill
engine has not yet moved into its address register and tracks the busy IDs
itself. The fill engine sends three reports, each from a register, and each is
registered once more on the south side before it reaches the allocator or the
directory.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Report
     - Loaded in the fill engine at the edge at which
     - Releases
   * - Address taken
     - an allocation moves into the address register
     - one allocation of the allocator's count
   * - Last beat accepted (ID)
     - the R handshake of a beat with ``axi_rlast`` is sampled
     - the burst's ID
   * - Burst written (slot, error)
     - the last beat is written to its slice
     - the slot, marked valid, or invalid after an error

For a last beat accepted in cycle X the ID is free from edge X + 3. A prefetch
that waits only for that ID is allocated in cycle X + 3, the issue register
loads at edge X + 4 and the address register at edge X + 5, so its address is
presented in cycle X + 5 whatever the slices do. The slot stays filling until
the burst-written report, which marks it valid three cycles after the last beat
has gone to its slice. READs of that slice can hold the beat back without limit,
so an ID can go to a new burst while the last beat of its previous burst still
waits in the register slice or the fill register.

Up to four prefetches are outstanding, each under its own ID (1 to 4), and the
demand fetch uses ID 0. The R channel carries one tile every 32 cycles, so under
a stream of predictions that all miss, prefetches wait in the queue. A newer
prediction for a layer removes that layer's queued prefetches and counts them. R
beats pass a two-entry register slice with ``axi_rready`` from a register, then
the fill registers that drive the slices' fill pins. The free entry behind
``axi_rready`` loads in every cycle, with or without a beat, because the 555 ps
input budget leaves no time for a clock-gate enable, and only a handshake counts
it as full. An entry takes the beat's slot, beat number and accumulated error
from the burst table as the beat enters, and the table's beat count and error
flag advance at the handshake, so nothing that a waiting beat needs changes when
its ID goes to a new burst. The issue queue and the address register likewise
open their gates while an issue arrives or waits, and choose on their D side, so
that neither ``axi_arready`` nor the issue register's wire across the die
reaches a gate. A fill register holds its beat while the read command register
drives a read to the same slice, so the READ goes first and the beat waits. The
slice's fill enable is the fill register gated by that read command register, so
the decision needs no logic from the request pipeline in the south band.

Slice scoring
~~~~~~~~~~~~~

Slice edges count from the slice's input register, which is top edge 3.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Slice edge
     - Step
   * - 1
     - token (sketch and layer) in the input register
   * - 2, then every ``ROW_CYCLES``
     - gate row ``layer * 8 + r`` read, ``r`` = 0 to 7
   * - each row
     - ``LANES`` products a cycle through the adder tree into the accumulator,
       a finished 21-bit score after ``ROW_CYCLES`` cycles
   * - each score
     - sorted insertion into the top four
   * - ``RESULT_LATENCY``
     - result register and one-cycle ``res_valid`` pulse

``RESULT_LATENCY`` is fixed, the same for every token, and at most 20 edges after
the input register. The table above assumes 19 (top edge 22). At 20 the first AR
issues at edge 31, still inside the bound. The next token may arrive
``TOKEN_CYCLES`` after the previous one, so the scoring of one token overlaps the
sorting of the one before.

Latencies against the requirements
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Required
     - Planned
     - Spare
     - Bench figure
   * - Stall answer
     - 3 cycles
     - 3
     - 0
     - ``stall_cycles``
   * - First beat of a hit
     - 9 cycles
     - 8
     - 1
     - ``hit_cycles``
   * - First prefetch AR at 16 lanes
     - 32 cycles
     - 30
     - 2
     - ``prefetch_cycles``
   * - Sketch interval at 16 lanes
     - 16 cycles
     - 16
     - 0
     - ``cycles_per_token``

The bench prints these as ``FIGURE`` lines with ``lanes``, and the locked goals
read them. ``prefetch_cycles`` is the worst first-address latency over every
accepted sketch whose prediction needs a fetch. Only the cycles in which the
subordinate holds ``axi_arready`` low are left out, and a prediction that is
replaced without an address counts until its replacement lands. At 32 lanes the
bound of 24 cycles is met while fewer than four prefetches are outstanding and
no demand fetch is waiting (23 and 24 cycles in the runs with a free read
channel). Behind a busy read channel it is missed: 324 sketches of ``all_miss``
miss it, and the worst waits 812 cycles, a prediction left queued when a stream
of 300 all-miss sketches stops (bench on commit ``1877ba1``). The bench fails
a run on a late address only when neither condition held.

Final revision
~~~~~~~~~~~~~~

In the base revision ``req_op`` COMMIT is reserved. The final revision gives it a
meaning, which `Route commit`_ describes. Its request and prefetch pipelines are
the ones above, with the COMMIT pipeline beside them.

Route commit
------------

The final revision adds route commit to the top. The cluster sends a COMMIT with
the four experts that its router chose for a layer, on ``req_data`` with no pin
change. The tile control then drops the prefetches that it started for other
experts of that layer and frees their slots, counts the committed experts that
the prediction missed, and lets use counts rise only for committed experts.
What you see at the ports and registers is given in *Toubkal-EWC interface*,
section "Final revision: route commit". The slices, the outlines, the slice
placements and every pin are those of the base revision.

A COMMIT obeys the request rule, so it is never closer than 32 cycles to
another request and never taken while a READ waits. Its pipeline therefore
never shares a cycle with a READ's compare or with a waiting READ, and no READ
holds a slot that it drops (its in-use count is 0). This costs the cluster one
request slot a layer, 32 cycles against the 2,048 cycles in which it reads the
64 tiles of four experts.

Added registers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Registers
     - Contents
   * - Commit input registers (``ewc_request_pipe``)
     - their own copy of ``req_valid``, ``req_op``, ``req_layer``,
       ``req_data[23:0]`` and of the registered ``req_stall``, loaded straight
       from the pins at the south edge
   * - Commit pipeline (``ewc_tile_control``)
     - valid, layer and list at edge 2, the two notice masks and the 3-bit
       misprediction count at edge 3, and a flag that a prediction of the
       layer landed at edge 3 or 4
   * - Freed list (``ewc_allocator``)
     - eight entries, one for each prefetch ID's table entry and one for its
       ending entry, each a valid bit and the slot number and expert freed at
       edge 4, and a 2-bit age
   * - READ count flag (``ewc_request_pipe``)
     - the READ's count flag at edge 2 and its copy kept while the READ waits
   * - Commit lists (``ewc_tile_control``)
     - for each of the 8 layers a flag (a COMMIT since the core reset) and the
       24 bits of its latest list
   * - Prediction flags (``ewc_prefetch_queue``)
     - for each layer a flag that its expert bank holds a prediction; the
       banks already hold the latest prediction of every layer
   * - Prefetch table (``ewc_allocator``)
     - for prefetch IDs 1 to 4: dropped, slot, layer and expert, valid while
       the ID is busy
   * - Ending table (``ewc_allocator``)
     - for prefetch IDs 1 to 4: valid, dropped, slot, layer and expert of a
       prefetch whose last beat has been accepted and whose completion report
       has not yet come
   * - Fill engine flags (``ewc_fill_engine``)
     - for each prefetch ID a dropped flag and a flag that its last beat has
       been accepted since its latest issue, for each register-slice entry its
       own dropped flag and a flag that its burst is still the ID's latest,
       and the fill register's discard flag
   * - Burst IDs (``ewc_fill_engine``, ``ewc_tile_control``)
     - the ID of each register-slice entry, of the fill register and of the
       completion report, and the report's copy on the south side
   * - ``MISPREDICTIONS`` (``ewc_counters``)
     - 32 bits, read index 12

The READ's input registers drive the 64 tag comparators, and their load sets the
request path's timing between two 722 ps budgets. The COMMIT compare reads the
layer and all 24 data bits, so it takes its own registers from the pins and adds
nothing to that load. Each request pin then drives two register inputs instead
of one, which its input buffer absorbs. A READ's use-count decision (see `Use
counts`_) is taken from the same copy, for the same reason. Nothing marks these
registers to be kept, however, and flat synthesis (the flow's too) merges the
copies of ``req_valid``, ``req_op``, ``req_layer`` and ``req_data[9:0]`` with
the READ's own input registers, which load the same pins. In the netlist the
READ's registers of those 16 pins therefore also drive the COMMIT compare and
the use-count decision.

The in-flight compare runs over the four entries of the prefetch table and the
four of the ending table rather than over the 64 directory entries. Only
prefetches are ever dropped. The prefetch table holds each of them from its
allocation until its last beat is accepted, when its ID is freed, and the
ending table from then until its completion report, because its tile can still
be dropped while READs of its slice hold that beat back.

Commit pipeline
~~~~~~~~~~~~~~~

For a COMMIT of layer L in cycle 0:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Step
   * - 1
     - request pins in the commit input registers, with no logic ahead of them
   * - 2
     - COMMIT taken when the copy holds a request with opcode 1 and a low
       stall. Layer and list registered, and the layer's commit list and flag
       written.
   * - 3
     - results of the cycle-2 compares registered: the queue entries of layer
       L off the list are cleared, the allocator's candidate is cleared if it
       is one of them, the matching entries of both tables are marked dropped,
       the two drop notices (masks of prefetch IDs, one for each table) are
       loaded in the south band, and the misprediction count (0 to 4) is
       registered
   * - 4
     - the directory frees the slots of the dropped entries (invalid, count 0,
       predicted flag clear) by the slot numbers in the two tables, the freed
       list is loaded with the notice masks and those slot numbers and experts,
       the fill engine loads the notices into its dropped flags, and
       ``MISPREDICTIONS`` adds the count
   * - 5
     - queue entries of layer L set again for the freed experts that the
       layer's bank names, when that bank was written at edge 3 or 4

In cycle 2 these compares run side by side against the list registered at edge
2:

* the four queue entries of layer L,
* the allocator's candidate and the queue entry that the queue selects in that
  cycle, which would become the candidate at edge 3,
* the prefetch table's entries that are busy, not yet dropped and of layer L,
  together with the allocation that fires in cycle 2 (``fire``, its ID and tag),
  which lands in the table at edge 3,
* the ending table's entries that are valid, not yet dropped and of layer L,
* the layer's expert bank and prediction flag, against each of the four fields,
  for the misprediction count.

An ending entry whose completion report arrives in cycle 2 is left out. Its tile
is valid at edge 3 and is kept, which is the boundary that *Toubkal-EWC
interface* states as a tile valid by edge 3. A prefetch table entry whose last
beat is reported in cycle 2 is compared there and moves to the ending table at
edge 3 with the result.

In cycle 3 the slot numbers that the two notices name are decoded for the free.
The same decode masks the predicted-flag write of a prediction that lands at
edge 4, so the free wins on a slot that both write. In cycle 4 the expert of
each entry in the freed list is compared with the four experts of the layer's
bank, and a match sets that rank's queue entry at edge 5 when the bank was
written at edge 3 or 4. The freed list takes the experts with the slots at edge
4, because an ID whose last beat is reported in cycle 2 is free at edge 3 and
can be allocated again in cycle 3, which rewrites its table entry at edge 4. A
prediction of layer L that lands at edge 5 writes the whole queue of
the layer and wins, and its own lookup in cycle 4 already sees the freed slots.

Hazards and decisions
~~~~~~~~~~~~~~~~~~~~~

These rules close the places where the drop meets other traffic. Each was
checked in the final message or pipeline model (see *Model checking of the tile
protocol*, section "Route commit model"), except where a path length given here
is the reason or a bench test is named.

* **ID reuse.** A dropped burst's ID is freed at its last beat's handshake like
  any other, so the subordinate never holds two bursts under one ID, but the
  waiting beats of the dropped burst can then share the ID with its next burst.
  Every register-slice entry therefore keeps the beat's ID, its own dropped
  flag and a flag that its burst is still the ID's latest, which the next issue
  under that ID clears. A notice drops the waiting beats of the ID's latest
  burst only, so it never discards an older burst's beat, and an ending notice
  drops the waiting beats of the burst that ended under the ID. A beat whose
  entry is flagged dropped when it reaches the head moves into the fill
  register marked as discarded. It leaves the next cycle without a slice
  write, so it never waits for a READ, and when it is the last beat it sends
  the ordinary completion report, with no AXI error event. Keeping one report
  path means that a discarded last beat and a written one never report in the
  same cycle. The models free an ID only when its burst completes (see *Model
  checking of the tile protocol*, section "What the models leave out"), so this
  rule rests on the bench tests ``commit_on_reused_id`` and
  ``commit_drop_mid_burst_reuse``.
* **Completion of a dropped burst.** In the final revision the completion
  report also carries the burst's ID. A prefetch's report clears its ending
  entry, and changes no directory slot when that entry is marked dropped. The
  freed slot may already hold a new fill, and the report would otherwise mark
  it valid before its data has arrived. This holds for a report that was
  already on its way when the drop landed, since the fill engine learns of the
  drop one cycle after the table does. One ending entry per ID is enough,
  because the ID's next burst cannot end before that report. Its 32 beats
  follow the held last beat through the fill register.
* **A second COMMIT.** Entries already marked dropped, in either table, are not
  compared again, because their slot number may name a slot that a new fill
  now holds.
* **Notice and issue.** The notices and the issue register cross the die through
  one register on each side, so a notice reaches the fill engine no later than
  any issue made after the drop. When a notice and an issue for the same ID
  arrive at one edge, the issue is the dropped allocation of cycle 2 and the
  dropped flag is set. An issue for an ID clears its dropped flag otherwise.
* **Beats already past the head.** A beat that left the register slice before
  edge 4 is written into the freed slot. A new fill of that slot issues its
  address no earlier than edge 6 and its beats follow every older beat through
  the same register slice, so every row is written again by the new fill before
  the slot turns valid.
* **Free slots first.** The search ranks states up to four cycles old, so it
  sees the slots freed at edge 4 from cycle 8 on. The freed list offers every
  freed slot through cycle 7, ahead of the held result. Each allocation in
  cycles 4 to 7 takes the lowest entry whose slot is still invalid, the
  prefetch table's entries in ID order ahead of the ending entries, and that
  entry is cleared. The order among freed slots is free in *Toubkal-EWC
  interface*, so no slot-number compare is needed. A freed slot ranks ahead of
  a slot released by a prediction in the same cycles, because an invalid slot
  is taken before a valid one. The pipeline model has no freed list, so the
  bench test ``commit_frees_two_slots`` checks it.
* **No allocation hold.** The compare covers the candidate and the allocation
  of cycle 2 instead of holding allocation during the COMMIT. A hold of two
  cycles could push the first prefetch address of a prediction that lands in
  those cycles past its bound of 24 cycles at 32 lanes, which has one cycle to
  spare.
* **A prediction of the same layer.** A prediction lands at one edge, at which
  its bank, ``PREDICTION``, predicted flags and queue entries are written. One
  that lands at edge 3 wins over the COMMIT's clearing of that layer's queue
  entries at the same edge. Its entries are the next token's, and all the old
  entries that it replaces count in ``PREFETCH_REPLACED`` as in the base
  revision. Masking that count with the cycle-2 compare would add the compare's
  result to the replaced count's path for no gain in function. A prediction
  that lands at edge 3 or 4 looks its experts up in cycle 2 or 3, while a
  dropped prefetch's slot is still filling, and queues nothing for that expert.
  The freed list therefore queues such an expert again at edge 5. The pipeline
  model checks that no expert of the latest prediction is lost in this way.
* **Predicted flag of a freed slot.** A prediction that lands at edge 4 may set
  the predicted flag of a slot that the COMMIT frees at the same edge. The free
  wins, because a predicted invalid slot would rank behind every valid slot
  that is not predicted and never be given to a prefetch. An assertion checks
  that no invalid slot is predicted.
* **A later token's prediction.** The block carries no token number and pairs a
  COMMIT with the prediction of its layer that has landed by edge 2. The
  cluster must send the COMMIT of layer L for a token before the sketch of
  layer L for a later token, as *Toubkal-EWC interface*, section "COMMIT
  request", states. The bench's cluster model keeps this order with an
  assertion.
* **Dropped addresses not yet presented.** A dropped allocation that is still in
  the fill engine's issue queue is presented in its turn, and its beats are
  discarded. The queue holds at most two allocations behind the address
  register, so a demand fetch allocated after the COMMIT waits behind at most
  three dropped addresses, as it would behind the same prefetches without the
  COMMIT. Deleting them would need a second report path that frees an ID with no
  last beat, possibly in the same cycle as a last beat's report, and that would
  change the rule of ID reuse on the path that crosses the die between the fill
  engine and the allocator.

Use counts
~~~~~~~~~~

In cycle 1 of every READ the commit input registers hold its layer and expert.
The READ's expert is compared with the commit list of its layer, and the result
is registered at edge 2 as the READ's count flag: set when the expert is on the
list or the layer has no COMMIT since the core reset. At edge 3 the flag gates a
hit's ``use_start``, and a stalled READ keeps it with its waiting state for the
release. A COMMIT and a READ are never in this pipeline together, so the flag
never sees a list that changes under it.

Misprediction counter
~~~~~~~~~~~~~~~~~~~~~

The count of a COMMIT is the number of its four fields that match none of the
four experts in the layer's bank, or 4 when the layer's prediction flag is
clear. It is registered at edge 3 and added at edge 4. The register-read
handshake copies the selected counter into its read register in one cycle, so a
read sees the value before or after an add and never a carry in progress.

Resets
~~~~~~

Every added flag (commit list flags, prediction flags, the prefetch table's
dropped bits, the ending table's valid and dropped bits, the fill engine's
flags, the commit pipeline's valid bits and notices, the landing flag and the
freed list's valid bits and age) and ``MISPREDICTIONS`` has a synchronous reset
from the reset copy of its part. The lists, the slot, layer and expert fields of
both tables and of the freed list, the burst IDs and the commit input registers
other than the request bit carry data only and have none. After a core reset
``req_stall`` stays high until the configuration copy arrives, so no COMMIT is
taken before then. A fabric reset alone leaves all of this state as it is.

Cells
~~~~~

The added registers come to 595 flip-flops, counted from the RTL of the final
revision:

.. list-table::
   :header-rows: 1

   * - Registers
     - Flip-flops
   * - Commit input registers, with the ``req_stall`` copy
     - 31
   * - Commit lists and their flags
     - 200
   * - Prediction flags
     - 8
   * - Prefetch table
     - 64
   * - Ending table
     - 68
   * - Fill engine flags (2 for each prefetch ID, 2 for each entry, the
       discard flag)
     - 13
   * - Burst IDs (entries, fill register, report and its copy)
     - 15
   * - ``MISPREDICTIONS``, with the next value of its upper half
     - 48
   * - Commit pipeline (28 at edge 2, 11 at edge 3, 1 landing flag)
     - 40
   * - Freed list (eight entries of 13 bits and the age)
     - 106
   * - READ count flag and its waiting copy
     - 2
   * - Total
     - 595

A flat generic synthesis of each revision's top at commit ``1877ba1`` (Yosys
``read_slang`` and ``synth -flatten``, with the slices and the kit's cells as
black boxes) counts 8,611 flip-flops in the base revision and 9,190 in the final
revision. The difference of 579 is 16 short of the table, because synthesis
merges 16 of the commit input registers with the READ's input registers (see
`Added registers`_).

The compares are about 90 six-bit equality checks (32 of them for the freed
experts queued again at edge 5) and an 8-to-1 select of the lists. The freed
list adds slot decodes and 64-to-1 selects of each entry's slot state. The same
synthesis counts 66,213 generic cells in the final top against 58,140 in the
base top, 8,073 more. At the base revision's ratio of kit cells to generic
cells (47,351 against about 56,000, 0.84), route commit comes to about 6,800
cells, against the estimate of 3,000 that the final revision was planned with.
The figure stays an estimate until the final revision is synthesized with the
kit's cells.

Worked cases
~~~~~~~~~~~~

Each case below is worked through the pipeline above. Edges count from the
COMMIT in cycle 0, as in `Commit pipeline`_. The name at the end of each case is
the directed bench test that will check it.

**A burst dropped while its beats arrive, its slot taken again at once and its
ID wanted again.** Layer L was predicted as A, B, C and D, and their prefetches
hold IDs 1 to 4 and slots 10 to 13. Beats 0 to 9 of B's burst (ID 2, slot 11)
have been accepted by cycle 0. The COMMIT lists A, C, D and E.

#. Edge 2: the list is stored. In cycle 2 the compare finds ID 2's prefetch
   table entry busy, of layer L and with expert B off the list.
#. Edge 3: ID 2 is marked dropped and the notice is loaded.
#. Edge 4: slot 11 is invalid with count 0 and enters the freed list. The fill
   engine sets its dropped flag for ID 2. Beats of ID 2 that reach the head
   from now on are discarded. The beats that had left the head before edge 4
   (those accepted up to cycle 2) are written into slot 11.
#. A READ of tile 3 of expert A, a miss, is sent in cycle 32. Its demand fetch
   takes slot 11 under ID 0, and its burst arrives while ID 2's beats still
   arrive. ID 0's beats go to slot 11 and ID 2's are discarded.
#. A prediction of another layer queues a prefetch. IDs 1, 3 and 4 are still
   busy and ID 2 is busy until the last beat of its dropped burst is accepted,
   so the prefetch waits.
#. ID 2's last beat is accepted in cycle X. Its report frees ID 2 at edge
   X + 3, and the waiting prefetch takes ID 2 in cycle X + 3 and presents its
   address in cycle X + 5. The last beat passes the fill register as a
   discarded beat in cycle X + 2 at the earliest. Its completion report reaches
   the south band two cycles later, clears ID 2's ending entry and leaves slot
   11 alone.

Outcome: ``axi_arid`` never carries 2 between edge 3 and cycle X + 5. The READ
of A's tile 3 streams only that tile's data, slot 11 turns valid only after ID
0's last beat, and a READ of B's tile 0 misses and fetches it again. No beat of
ID 2 counts in ``ORPHAN_BEATS``. Test ``commit_drop_mid_burst_reuse``.

**A COMMIT while a demand READ waits on a prefetch of the same tile.** A READ of
B's tile 0 in cycle R finds B's prefetch filling, so ``req_stall`` is high from
cycle R + 3 and the READ waits on that prefetch. A COMMIT of A, C, D and E is
sent in cycle R + 10, against the request rule. The block ignores it, because
``req_stall`` is high. Nothing is dropped, no list is stored and
``MISPREDICTIONS`` stays as it was. The prefetch completes, the stall falls in
cycle F and B's beats leave in cycles F + 5 to F + 36. When the cluster sends
the COMMIT again 32 or more cycles after cycle F, B's tile is valid and stays
valid, because a completed prefetch is not dropped, and ``MISPREDICTIONS`` adds
1. Sent in the legal order (COMMIT first, READ at least 32 cycles later), B's
prefetch is dropped at edge 4 and the READ misses and issues a demand fetch.
Test ``commit_while_read_waits_on_prefetch``.

**A COMMIT for a layer with no prediction.** No sketch of layer L has been
accepted since the core reset. Its prediction flag is clear and nothing of
layer L is queued or in the table. The COMMIT drops nothing, adds 4 at edge 4
and stores its list, so READs of layer L from then on raise counts only for the
listed experts. Test ``commit_layer_without_prediction``.

**A COMMIT while the layer's prediction is still being merged.** A sketch of
layer L is accepted in cycle S. At 32 lanes the prediction is ready at edge
S + 19 (see `Measured`_) and lands at edge S + 20. If S + 20 is 3 or later
(S of -17 or later), the COMMIT is counted against the previous prediction of
L (or adds 4 if there is none) and drops by it. The new prediction then moves
the predicted flags and queues prefetches for its experts whose tile 0 is
absent, including experts off the list, and none of them is dropped. If
S + 20 is 2 or earlier (S of -18 or earlier), the COMMIT is counted against the
new prediction, and its queued prefetches off the list are removed at edge 3
or dropped if they were allocated by then. When the bank is written at edge 3
exactly, the prediction's entries stand and the COMMIT's clearing of that layer
is lost. When it names an expert B whose old prefetch holds slot 11 and is
dropped, and lands at edge 3 or 4 (S of -17 or -16), B is queued again at edge
5 and fetched into a new slot. The test runs S from -19 to -15, with a
prediction of another layer landing at edge 3 in one run, which must leave the
clearing of layer L as it is. Test ``commit_during_merge``.

**A COMMIT in the cycle in which a prefetch issues.** B's prefetch was allocated
before cycle 0 and its address is accepted in cycle 0. The entry is busy in the
table, so B is dropped at edge 3 and its slot freed at edge 4. The address
counts in ``PREFETCHES``. A beat of the burst can be accepted no earlier than
cycle 1. The beats accepted in cycles 1 and 2 leave the head before the notice
arrives at edge 4 and are written into the freed slot, and every later one is
discarded. If B's allocation fires in cycle 0, 1 or 2 instead, the compare finds
it in the table or as the firing allocation, and its address is presented and
accepted later with its burst dropped. Test ``commit_on_prefetch_address``.

**A COMMIT in the cycle in which a prefetch's last beat arrives.** B's last beat
is accepted in cycle 0 under ID 2. The beat is written into slot 11 in cycle 2,
and the completion report reaches the south band in cycle 4. In cycle 2 the
last-beat report reaches the allocator while the prefetch table entry is still
busy, so the entry is compared, and at edge 3 it moves to the ending table
marked dropped and ID 2 is free. The report in cycle 4 changes no slot and
clears the ending entry at edge 5. Slot 11 is freed at edge 4, so a later READ
of B's tile 0 misses. Had the last beat been accepted in cycle -2 with no READ
holding it back, its completion report would arrive in cycle 2, the ending
entry would be left out, and the tile would be valid at edge 3 and kept. Test
``commit_on_last_beat``.

**A COMMIT in the first cycle after a core reset ends.** The reset copies
release the core logic at some edge E. The configuration copy is incomplete,
so ``req_stall`` is high from the reset on and the COMMIT sent in cycle E is
ignored. The lists, the prediction flags, the table and ``MISPREDICTIONS`` are
all cleared. Test ``commit_after_core_reset``.

**A COMMIT during a fabric reset alone.** The fabric reset reaches the core
through its synchronizer, the configuration copy is marked incomplete, and
``req_stall`` rises at the next edge. A COMMIT sent while ``req_stall`` is still
low is taken and acted on in full. One sent after it has risen is ignored.
Drops already made go on, their beats are discarded, and ``MISPREDICTIONS``
keeps its value. While the fabric side is in reset no AHB-Lite transfer is
taken, and afterwards ``MISPREDICTIONS`` reads its kept value. The block stays
stalled until software sets ``CTRL.ENABLE`` again. Test
``commit_during_fabric_reset``.

**The misprediction counter read while it increments.** A COMMIT with three
mispredicted experts adds 3 at edge 4. A register read whose core-side copy is
made at edge 4 returns the value before the add, and the next read returns it
with the 3 added. Test ``mispredictions_read_during_add``.

**The misprediction counter at its wrap.** From 0xFFFFFFFE a COMMIT that adds 4
leaves 0x00000002. The counter does not saturate. Reaching the wrap takes at
least 2^30 COMMITs, about 38 s of traffic, which no bench run reaches, so the
bench checks only differences of successive reads modulo 2^32. The wrap itself
is left to an assertion on the counter's next value in the RTL.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Instances
     - Size (um)
     - Signal pins
     - Use
   * - ``fakeram7_64x256``
     - 8, one a slice
     - 33.25 x 46.8
     - 521 on the left edge, M4, 48 nm pitch
     - gate store
   * - ``fakeram_256x64``
     - 32, four a slice
     - 16.72 x 42.0
     - 139 on the left edge, M4, 288 nm pitch
     - slot store

Supply pins of both are M4 straps across the whole macro. A read registers its
output inside the macro, which the kit's Liberty gives as 218 ps from the clock,
with 50 ps of setup on every input.

Both macros have only a typical view (0.70 V, 25 C), so a 10% derate is set on
them and every figure that rests on them is an estimate. At that derate the read
takes 240 ps, and the register after it keeps more than 700 ps for the wire. The
true SS figure is not known. The kit ships no model for the 64x256, and its model
for the 256x64 ORs writes into the row, so the project writes its own behavioural
model of both, in which a write replaces the row and the output holds between
reads.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Enters
     - Domain
   * - ``core_clk``
     - 900 MHz, 1111 ps
     - 100 MHz, 10 ns
     - south edge, centre
     - the slices and all of the top but the AHB-Lite side
   * - ``fabric_clk``
     - 400 MHz, 2500 ps, asynchronous to ``core_clk``
     - 100 MHz, 10 ns
     - west edge, in the south band
     - AHB-Lite slave, fabric-side registers and their side of the crossings

Setup uncertainty is 33 ps and hold uncertainty 8 ps on every clock in every
mode. Hold closes at the fast corner too. ``func`` holds ``scan_en`` at 0.
``shift`` holds ``scan_mode`` at 1 and times ``scan_en`` as an input on its
port budget, because OpenSTA passes no clock edge through a clock gate whose
test enable is held at 1, and the registers behind the gates would then be
unclocked in that mode. Its earliest change is taken after ``core_clk``'s
edge, since ``core_clk``'s tree arrives about 660 ps after ``fabric_clk``'s in
shift mode and a change at ``fabric_clk``'s edge would break hold at every
core flop's test enable.

Every register has a synchronous reset or none, because ASAP7's scan flip-flops
have no asynchronous reset. Each reset pin is synchronized into both domains by
``ewc_reset_sync``, two flip-flops that take the raw pin as data. Flip-flops
without a reset carry data only, and the valid bits that qualify them are reset.
What a reset of each domain alone does, and that of both, is given in
*Toubkal-EWC interface*, section "Resets". While a domain is in reset its ports
accept nothing.

In the core domain the synchronized reset passes one more register before it
reaches the logic. Each large register group has its own copy of it: every
slice's ``rst_n`` pin, the merge, each read-return column and the read return's
output stage, the sketch front end, the counters, the core side of the
crossings, and each part of the tile control (request pipeline, directory,
victim search, allocator, prefetch queue, fill engine and its own registers).
A single reset net across the 418 um die missed setup by 444.7 ps at the clock
gates' enables (run ewc_top_cts_2), and a copy beside each group leaves only short nets after
the register. All copies are exactly one stage after the synchronizer, so every
group enters and leaves reset on the same edge. A core reset therefore takes
effect three core cycles after the pin falls and ends three cycles after it
rises, one cycle later than a fabric reset does in its domain. The copies carry
the ``keep`` attribute, because synthesis would merge them into one register.

The minimum reset length in *Toubkal-EWC interface* (20 ns, 18 core and 8 fabric
cycles) follows from the longest thing a reset has to clear, which is a handshake
toggle passing a synchronizer into the other domain. The fabric domain sees the
reset up to three of its cycles after the pin falls (two synchronizer stages and
the sampling edge) and the core domain up to four (with its reset copy), and the
cleared toggle then needs three cycles of the receiving clock to pass the
handshake's synchronizer.

.. list-table::
   :header-rows: 1

   * - Path
     - Reset seen
     - Toggle flushed
     - Total
   * - fabric toggle cleared, seen in the core
     - 3 x 2.5 = 7.5 ns
     - 3 x 1.111 = 3.3 ns
     - 10.8 ns
   * - core toggle cleared, seen in the fabric
     - 4 x 1.111 = 4.4 ns
     - 3 x 2.5 = 7.5 ns
     - 11.9 ns

20 ns covers both with margin. Pipelines with a synchronous reset clear in the
first cycle in which the reset is seen, so they take less.

Configuration registers live in the fabric domain and reach the core as a
qualified crossing. The fabric side holds the data and toggles a request, which
``ewc_sync`` brings into the core. The core copies the data and returns an
acknowledge the same way. Gate-row writes and core-side register reads cross in
the same way. Each reset is also synchronized into the other domain, and while
either domain is in reset both ends of every handshake are held clear, so a
reset can neither complete a half-done transfer nor start a false one. After
either reset the fabric side sends the whole configuration again, and
``req_stall`` stays high and ``sk_ready`` low until the copy is complete (see
*Toubkal-EWC interface*, section "Configuration copy"). Every crossing and every
reset pin is bounded by ``set_max_delay -ignore_clock_latency`` of one core period
(1.111 ns) with its hold check removed.

Clock tree
~~~~~~~~~~

``core_clk`` enters at the centre of the south edge, and one tree carries it to
the top's registers, to its clock gates and to a tap buffer at each slice's clock
pin. Every register of the top and the registers inside every slice are meant to
see one insertion delay, the target *T*, at SS. The tree reaches *T* by its
topology and by where its clock gates stand, and not by chains of delay buffers.
You can read the groups of any database with a tree with ``make clock-groups``
(see *Toubkal-EWC own sign-off checks*, section "Clock groups"). The figures
below are its runs on run ``ewc_top_cts_17``'s global route, recorded as run
``ewc_top_clock_1``.

The insertion follows from distance. A repeater stage of the present tree, a
buffer that drives one other buffer 50 to 100 um away, takes 54.9 ps on average
over 78.9 um at SS (35.2 ps at best), which is about 0.7 ps/um. A BUFx12 adds
31 ps of its own delay, and a BUFx8 leaf buffer with its registers 46 ps.

* **Top registers.** The farthest register stands at an end of the north band,
  580 um from the clock pin by Manhattan distance. It needs 580 x 0.7 = 406 ps
  of trunk and a 46 ps leaf, 452 ps.
* **Slices.** A slice's abstract gives its clock tree paths at SS as 147.2 ps
  (``min_clock_tree_path``) to 316.5 ps (``max_clock_tree_path``) from its clock
  pin, so its registers see the tap arrival plus 147 to 316 ps, 232 ps in the
  middle. The middle is balanced against the top's registers. The outer slices
  of the upper row have their clock pins 373 um from the clock pin, which takes
  373 x 0.7 + 31 = 292 ps to the pin and 292 + 232 = 524 ps to the middle of
  their registers.
* **Port registers.** Port budgets count from the mean arrival at all registers
  of the clock, slices and clock gates left out (*Toubkal-EWC integration
  notes*, section "Clocks"), so *T* moves no budget, but each port register that
  arrives off the mean spends the difference of its port margin. Sign-off's
  clocks check holds every port register within 5% of the period (55.6 ps) or
  30 ps of that mean at every corner. The tree aims at 30 ps, which meets either
  reading of that bar.
* **Gated registers.** The registers behind a gate see the gate's clock pin plus
  the gate's own delay plus the tree under the gate. The gates whose registers
  lie within 40 um take 26 to 48 ps at SS. A gate that drives one leaf needs
  nothing more than its own delay, so it stands in the tree where the free
  registers' leaf buffers stand.

The slices set the target, and the top's registers are balanced to them, so *T*
is 525 ps at SS for every group of ``core_clk``:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Group
     - Target at SS
     - Present tree (run ``ewc_top_clock_1``)
   * - free registers
     - *T* = 525 ps, each within 30 ps of *T*
     - 791.7 to 1,029.9 ps, mean 830.5 ps, 23.1 cells deep of which 16.1 are
       buffers that drive one load
   * - registers behind a gate
     - *T*, each within 30 ps. The gate's clock pin at *T* less the gate's own
       delay and any leaf buffer below it, 430 to 500 ps
     - registers 744.9 to 1,004.0 ps, gate clock pins 486.1 to 796.6 ps
   * - port registers
     - mean at *T*, each within 30 ps of the mean
     - 744.9 to 1,029.2 ps, 228.6 ps off the mean at worst, 250 of 1,190
       beyond 30 ps
   * - slice clock pins
     - tap at *T* - 232 = 293 ps, registers inside at 440 to 610 ps
     - taps 512.2 to 708.9 ps, registers' middle 744.0 to 940.7 ps
   * - leaf nets
     - sinks within 40 um (width plus height), driver inside their box, no
       register clock pin over 60 ps at TT
     - 55 leaves wider than 60 um. 253 register pins over 60 ps at TT,
       274.5 ps worst

At 525 ps the clock derate takes 26 ps from each port path, 11 ps more than the
port margins in `Timing budgets`_ allow. A trunk to the upper row at the best
stage seen (35.2 ps over about 80 um) would bring *T* to about 430 ps. ``fabric_clk``
keeps its present tree, whose registers arrive at 300 to 340 ps and whose port
registers lie within 14.1 ps of their mean.

The leaf bound comes from the slew at TT on the same global route. Leaves under
40 um held all but 4 of 7,886 register pins within 60 ps. Those 4 lie on three
leaves, two of them driven from 88 and 91 um away. Leaves of 60 to 100 um missed
on 21 of 85 pins and leaves over 100 um on 227 of 332.

Structure
^^^^^^^^^

The present tree is about 830 ps deep at SS because 13 clock gates of
``core_clk`` each clock 77 to 403 registers spread over 105 to 464 um of a band.
Their registers arrive 120 to 350 ps after the gate's clock pin on average (the
fill engine's entry gates stand at 486 ps and their registers arrive at 745 to
930 ps), and the tree builder then delays every other branch with buffers to
match them. Each of these gates is therefore split by location before the
tree is built: its registers are binned into 40 um tiles, a tile of fewer than
four registers joins the nearest larger one, and each further tile gets a copy
of the gate with the same clock, enable and test enable, standing at the centre
of its registers. The tree builder then clusters each tile's registers into
leaves of at most 8. On run 26 of ``ewc_top_cts_25`` this split 98 gates into
152 more copies, and 4 register clock pins read over 60 ps at TT on the global
route. The free registers still arrived at 797.5 ps, so the target below is
not reached yet.

.. list-table::
   :header-rows: 1
   :widths: 46 10 14 14 16

   * - Gate
     - Gates
     - Registers
     - Spread (um)
     - Clones
   * - ``u_tile_control.u_fill_engine.g_entry[*].u_clock_gate``
     - 2
     - 524
     - 464
     - 66
   * - ``u_tile_control.u_fill_engine.u_fill_gate``
     - 1
     - 272
     - 463
     - 34
   * - ``u_read_return.g_column[*].u_clock_gate``
     - 4
     - 1,024
     - 352
     - 128
   * - ``u_read_return.u_clock_gate_output``
     - 1
     - 256
     - 368
     - 32
   * - ``u_merge.u_clock_gate_level1``
     - 1
     - 403
     - 306
     - 51
   * - ``u_merge.u_clock_gate_level2``
     - 1
     - 211
     - 269
     - 27
   * - ``u_sketch_frontend.u_clock_gate_input``
     - 1
     - 259
     - 143
     - 33
   * - ``u_sketch_frontend.u_clock_gate_slice_bus``
     - 1
     - 259
     - 137
     - 33
   * - ``u_tile_control.u_request_pipe.u_hit_gate``
     - 1
     - 77
     - 105
     - 10
   * - ``u_config_cdc.u_clock_gate_gate_hold`` (``fabric_clk``)
     - 1
     - 265
     - 112
     - 34
   * - ``u_tile_control.u_directory.g_slot[*].u_clock_gate``
     - 30 of 64
     - 390
     - 41 to 77
     - by leaf

Spread is the width plus height of the box around a gate's registers, and
clones are counted at 8 registers each. The other 165 gates of the placement
that these spreads were measured on already clock their registers within 40 um
and stay as they are. The slice bus row has its own gate of 6 registers
(``u_sketch_frontend.u_clock_gate_slice_row``), which that placement did not have. A clone's enable then travels as
far as its registers spread, up to 464 um of buffered wire, which fits the
cycle because the clone's clock pin arrives only its own delay ahead of the
registers that launch the enable.

The tree builder is told the following:

* It builds the nets of ``core_clk`` and ``fabric_clk`` from their ports to the
  leaf buffers and to the gates' clock pins, and the leaves under a gate that
  clocks more than 8 registers. A gate's output net that is one leaf already is
  skipped (``set_cts_config -skip_nets``), as are the slices' tap nets, which
  the flow connects as now.
* Its leaves hold at most 8 registers within 40 um
  (``-sink_clustering_size 8 -sink_clustering_max_diameter 40``), and gates
  cluster the same way (``-macro_clustering_max_diameter 40``).
* It adds no delay buffers to match branches (``-delay_buffer_derate 0``), so the
  only single-load buffers left are the trunk's repeaters, about one per 80 um.
* Each slice's tap buffer is fed from the trunk point whose arrival comes
  nearest 293 ps.

After the scan chains are restitched, the tree stage brings every port register
within 30 ps of that mean at SS (``flow/ewc_top/port_balance.tcl``). A clock gate
whose registers are nearly all port registers moves as a whole: its clock pin
goes to an earlier tree net, or gets delay buffers. Any other late register gets
a buffer of its own, fed from the tree net of its own branch whose arrival lands
it at the mean, and any other early one gets delay buffers on its own leaf. On
the present placement this took the port registers from 4 beyond 55.6 ps at SS
to none (run ``ewc_top_clock_2``).

Check the result with ``make clock-groups`` against the table above: every
group's mean within 30 ps of 525 ps at SS, no leaf over 40 um and no register
pin over 60 ps at TT. How ``-delay_buffer_derate`` and ``-skip_nets`` act on the
gates' nets has not been tried on this design yet.

Test
----

Every flip-flop is a scan flip-flop, and every register bank of 8 bits or more
loads through ``ewc_clock_gate`` with ``scan_en`` on its test enable, so every
gate is open in ``shift``. The block has N = 25 chains, assigned as
*Toubkal-EWC interface*, section "Scan", lists them: two per slice, eight for the
top's core domain and one for the fabric domain. No chain is longer than 1,200
flip-flops, mixes clock domains or ends on the first stage of a synchronizer. A
slice therefore holds at most 2,400 flip-flops and the top's core domain 9,600.
The chains are stitched in the flow, and in the RTL the scan outputs are tied to
0. At the top, the flow stitches each chain by location before the clock tree,
and after it regroups each chain's flops by clock leaf, taking the leaves from
the latest clock arrival to the earliest in steps of 20 ps, so that a hop between
leaves launches no earlier than it captures and needs no hold buffer. Each chain
then starts on its flop nearest its scan input pin and ends on the one nearest
its scan output pin, never on a synchronizer's first stage or a reset copy.

Floorplan
---------

Slice
~~~~~

The slice outline follows from its cells and SRAMs at 53% utilization, counted
as cell and macro area over the core area.

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - Area (um2)
   * - Standard cells
     - 22,000 x 0.11
     - 2,420
   * - Gate store
     - 1 x 33.25 x 46.8
     - 1,556
   * - Slot store
     - 4 x 16.72 x 42.0
     - 2,809
   * - Cells and SRAMs
     -
     - 6,785
   * - Core at 53%
     - 6,785 / 0.53
     - 12,802

The slice is drawn 96 um wide by 133 um tall (12,768 um2, 53.1%). The
arrangement follows the data flow:

* The gate store stands against the west edge, mirrored so that its pin edge
  faces the scorer in the centre.
* The four slot SRAMs stand against the east edge in two facing pairs, one pair
  above the other. In each pair the western SRAM is mirrored, so the two pin
  edges face one logic channel between them, where the fill and read registers
  sit.
* No pin edge faces the core boundary, and every pin edge keeps a channel free of
  other cells for pin access and for the hold buffers that the SRAM inputs need.
* The fill bus enters on the north edge and every other port on the south edge.

Across the width this leaves 96 - 33.25 - 2 x 16.72 = 29.3 um for the centre and
the slot pairs' channel together. The cells need 2,420 um2 of the 8,403 um2 left
around the SRAMs, which leaves room for halos and channels.

Top
~~~

The slices stand in two rows of four, all in R0, with 10 um channels between them.

* Width: 4 x 96 + 3 x 10 = 414 um.
* Height of the slice rows: 2 x 133 + 10 = 276 um.
* A south band of 30 um holds the request pipeline, directory, victim search,
  merge, read return and sketch front end, with the AHB-Lite slave at its west
  end. A north band of 12 um holds the fill engine.
* Outline: 414 um by 276 + 30 + 12 = 318 um, a ratio of 414 / 318 = 1.30.

The ratio must lie within 1% of 1.3, and no channel between slices may be wider
than 12 um. The lower row's origin is at (0, 30) and the upper row's at (0, 173),
with slices 106 um apart. The top's own cells, first estimated at 16,000
(1,760 um2), fill about 10% of the 17,400 um2 of the two bands, because the
bands are sized by the wires that converge there rather than by cells. The
synthesized top is three times that estimate (see `Cells and area`_), and the
bands were widened for it (see `Measured`_). Buffers stand only in the bands
and channels.

The upper row's south-edge buses and the lower row's fill bus cross the other row
on M7, which only the top uses. M7 runs vertically at a 64 nm pitch, which gives
1,500 tracks over each 96 um slice. The upper slice's south-edge signals (about
640) take about 43% of them over the lower slice, before the supply straps.

Both outlines are fixed at RTL freeze from the first routed cell area, and the
final revision keeps them, the slice placements and every pin. Pin sides and pin
ranges for integration are listed in *Toubkal-EWC integration notes*, section
"Pins".

Placement by unit
~~~~~~~~~~~~~~~~~

Each unit of the top stands by its pins and the units it talks to. The
floorplan script fixes the registers that decide a unit's place, found by name,
and the placer puts the logic between them. No bus crosses the south band's
centre more than once.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Unit
     - Place
     - Fixed at the floorplan
   * - Sketch front end
     - south band under columns 0 and 1, next to the ``sk_*`` pins; the slice
       bus runs east along the band once
     - a buffer for each bit and column, in a 6 um strip under the column's
       ``sk_data`` pins
   * - Merge
     - input registers at each column's foot; the first level between the two
       slices of a column, the second between columns 0 and 1 and between 2
       and 3, the third and the prediction register at the band's centre
     - input registers at the column's centre; prediction register at the
       centre
   * - Read return
     - each column register below its own bit's ``rd_data`` pins; the chain
       from column 0 east to column 3; the output register along the south
       edge
     - column registers below their own bit's ``rd_data`` pins; output
       registers above their own ``rd_data`` pins
   * - Tile control
     - the band's centre, between the request pins and ``req_stall``
     - the issue and report registers at the centre
   * - Fill engine
     - north band
     - data registers under their ``axi_rdata`` pins, control registers under
       the read address pins, a buffer for each bit and column under the
       column's fill pins
   * - AHB-Lite slave, configuration crossings, counters
     - the south band's west end, beside the AHB-Lite pins
     - none

The read return's column registers once stood under the wrong column: the
floorplan took their flattened index, column x 256 + bit, modulo 4 as the
column, and about 1,500 read-data wires crossed the south band. Fixed under
their own pins, the band's overflow went from 425 to none (run
``ewc_top_cts_19``). The fabric-domain registers fixed in the west band instead
(run 20 of that record) put wire buffers on their nets to the centre that then
crossed a slice horizontally, where no horizontal track exists, so they stay
by the pins in the south band.

The rows stay aligned, although each upper slice's ``rd_data`` pins then face
its lower neighbour's ``fill_data`` pins across the row channel at the same x,
so that both 256-bit buses change layers over the same 24.5 um of channel. That
channel held most of the overflow left in run 19. An upper row one pin block
(25.92 um) west cleared it in runs 23 and 27, but those runs overflowed more
elsewhere and lost setup, so the shift is not taken. Instead the global route
runs at a layer adjustment of 0.22, against the placement's 0.25, and leaves
no overflow in the channel (run 28 of ``ewc_top_cts_28``).

Every clock gate whose registers spread over more than one 40 um tile is split
at the tree stage into a copy for each tile of at least four registers, with
the same clock, enable and test enable (see `Clock tree`_).

Routing layers and power grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Signal routing
     - Power grid
   * - ``ewc_slice``
     - M1 to M6
     - M1 and M2 rails, M5 and M6 straps, supply pins on M6
   * - ``ewc_top``
     - M1 to M7
     - the same in the bands, then M7 and M8 straps over everything and M9 on
       top, joined to the slices' M6 supply pins from M7

M8 and M9 carry power only.

The top's grid stands back from each slice by 1 um at its sides and by 0.9 um at
its north and south edges. The slices' edge pins lie on M5, and pdngen ends the
top's M5 straps about 0.1 um beyond that distance from them. At 0.9 um every
strap still reaches the first cell rail outside the placement halo, a VSS rail
1.08 um from the slice, and gives it a via stack. At 1 um the straps over the pin
fields stopped one rail short, and VSS dropped 2.50% at the fill bus's column
buffers. On the routed database of run ``ewc_top_route_4`` with its grid rebuilt
at 0.9 um, VSS reads 2.04% and VDD 1.82% (run ``ewc_top_ir_1``).

Static IR drop is limited to 3% per rail and shared between the levels, because
their drops add: 2.4% for the top's grid and 0.6% inside a slice. At the
typical corner's 0.70 V, where the power analysis runs, that is 16.8 mV and
4.2 mV. The SRAMs are counted active at all times for IR analysis.

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - Result
   * - SRAM power per slice
     - 4 + 4 x 3.5 mW
     - 18 mW
   * - SRAM power in the block
     - 8 x 18 mW
     - 144 mW
   * - Density over the slice rows
     - 144 mW / (414 x 276 um)
     - 1.26 W/mm2
   * - Density over the outline
     - 144 mW / (414 x 318 um)
     - 1.09 W/mm2

The top's analysis feeds the grid as a flip-chip bump array. Each rail's bumps
stand 50 um apart on a lattice centred on the die, with VSS offset from VDD by
25 um in both directions, and each bump is a group of points on the M9 straps
under its 16 um pad. With every pad kept inside the die, the outline holds 80 VSS
bumps (10 by 8) and 63 VDD bumps (9 by 7), so VSS has 336 feed points and VDD
273 (``make top-bumps``). On this kit a grid with the same bump model dropped
1.3% at 1.6 W/mm2 (sign-off tool notes, section "Closing", ASAP7 at 20,000 cells
and more). Scaled to 1.26 W/mm2 the SRAMs alone account for
about 1.0%, which leaves 1.4% of the top's share for logic. A slice's own drop was
seen near 0.2% in the same notes, against its 0.6%. The logic power comes from the
workload run.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
   * - Period
     - 1111 ps core, 2500 ps fabric, 10 ns in ``shift``
   * - Uncertainty
     - 33 ps setup, 8 ps hold
   * - Derate
     - 5% early and late on cells and nets, 10% on the SRAMs
   * - Corners
     - slow (SS, 0.63 V, 100 C) with maximum RC, fast with minimum RC
   * - Vt mix
     - SLVT at most 25% of cells at each level
   * - Crossings
     - ``set_max_delay -ignore_clock_latency`` of 1111 ps

Port budgets count from the mean clock arrival at all registers of the clock.
Each port has a register right behind it, so a budget leaves the block one
stretch of wire and buffers inside the cycle. The margin is derived as follows:

* Start from the period, less the outside budget and the 33 ps setup uncertainty.
* Take 15 ps for the clock derate, which is 5% of an insertion delay of about
  300 ps. The top's tree arrives at about 750 ps (run ``ewc_top_cts_12``),
  which takes about 37 ps, so at the top each margin below is 22 ps smaller
  until the tree is shortened. At its target of 525 ps (see `Clock tree`_)
  each margin is 11 ps smaller.
* For an input, take the capture register's setup (about 35 ps for the kit's
  RVT scan flip-flop at SS).
* Divide by 1.05 for the late derate on the path.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Budget (ps)
     - Input path (ps)
     - Output path (ps)
   * - ``req_*`` request and stall
     - south
     - 722 in and out
     - (1111 - 722 - 33 - 15 - 35) / 1.05 = 291
     - (1111 - 722 - 33 - 15) / 1.05 = 325
   * - ``rd_*`` read data
     - south
     - 500 out
     -
     - (1111 - 500 - 33 - 15) / 1.05 = 536
   * - ``sk_*`` sketch link
     - south
     - 450 in and out
     - (1111 - 450 - 33 - 15 - 35) / 1.05 = 550
     - (1111 - 450 - 33 - 15) / 1.05 = 584
   * - ``axi_*`` AXI4 read master
     - north
     - 555 in and out
     - (1111 - 555 - 33 - 15 - 35) / 1.05 = 450
     - (1111 - 555 - 33 - 15) / 1.05 = 484
   * - ``ahb_*`` AHB-Lite slave
     - west
     - 1250 in and out
     - (2500 - 1250 - 33 - 15 - 35) / 1.05 = 1111
     - (2500 - 1250 - 33 - 15) / 1.05 = 1145
   * - ``scan_*``
     - west
     - 40% of the period in and out
     -
     -

An input path is the input buffer and the wire to the input register. An output
path is the register's clock-to-output (80 to 110 ps for the RVT scan flip-flop at
SS), the output buffer and the wire. The request path is the tightest. Its
registers are placed next to their pins, and the stall
register drives ``req_stall`` through a single buffer. A port register whose clock
arrives off the mean spends this margin picosecond for picosecond.

Cells and area
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - First estimate
     - Synthesized
     - Locked setting
     - Limit on synthesized cells
   * - ``ewc_slice``
     - 22,000
     - 15,194 (run ``ewc_slice_place_2``)
     - 44,000
     - 1.5 x 44,000 = 66,000
   * - ``ewc_top``, own cells
     - 16,000
     - 47,351 (``make top-synth`` at commit ``c128416``)
     - 32,000
     - 1.5 x 32,000 = 48,000
   * - ``ewc_top_final``, own cells
     - 19,000
     - not synthesized yet, about 54,300
     - 38,000
     - 1.5 x 38,000 = 57,000
   * - Block, base revision
     - 8 x 22,000 + 16,000 = 192,000
     - 8 x 15,194 + 47,351 = 168,903
     -
     -
   * - Block, final revision
     - 8 x 22,000 + 19,000 = 195,000
     -
     -
     -

The sign-off size check holds the synthesized netlist to 1.5 times the locked
setting, with buffers, ties and the slices left out of the count. On the same
netlist it counts 43,474 cells against 48,000 (``signoff run
signoff/ewc_top.toml --only size`` at commit ``3836a9a``). The outlines follow
from the routed slice and the top's bands, as derived in `RTL freeze and
outlines`_.

The top's planned size is its synthesized count of 47,351 cells, about three
times the first estimate. Registers make 8,612 of the cells, and each becomes a
scan flop at floorplan. About 6,000 of them sit in the sketch front end, the
fill engine, the read return, the merge and the directory, most of them in the
pipeline and column stages of the 256-bit sketch, fill and read buses, the
merge's result registers and the directory's 64 entries. With the hierarchy
kept, the directory, the victim search and the merge hold about two thirds of
the other cells (see `Top cells by module`_). The final revision adds route
commit, which is estimated at 6,900 cells (see `Cells`_), so it is planned at
about 54,300.

Top cells by module
~~~~~~~~~~~~~~~~~~~

``make cell-table`` runs the flow's synthesis with every instance kept as a
module of its own and counts each module's cells without its submodules. The
copies of a module are summed in one row, and a register is one flip-flop. The
tables below were made by ``make cell-table`` at commit ``3836a9a``, whose RTL
is that of commit ``bcd5deb``.

.. Generated by scripts/cell_table.tcl (make cell-table) at commit 3836a9a.
.. Do not edit by hand: run make cell-table and copy it in.

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Cells
     - Registers
     - Carries
   * - ``ewc_directory``
     - 1
     - 12432
     - 1664
     - 64 entries of state, tag, use count, predicted flag, in-use count and AXI ID
   * - ``ewc_victim_search``
     - 1
     - 8923
     - 538
     - three-stage minimum over 64 slot keys, held result and spare victim
   * - ``ewc_merge_pair``
     - 7
     - 8729
     - 0
     - merge of two sorted lists of four, without registers
   * - ``ewc_read_return``
     - 1
     - 4532
     - 1295
     - four 256-bit column registers, the OR chain and the rd_data register
   * - ``ewc_request_pipe``
     - 1
     - 3445
     - 209
     - request registers, 64-entry tag compare, hit vector and stall
   * - ``ewc_merge``
     - 1
     - 3037
     - 1472
     - eight slice result registers, merge level registers and the prediction
   * - ``ewc_fill_engine``
     - 1
     - 2645
     - 992
     - AXI4 address queue and register, burst table, R register slice and fill bus
   * - ``ewc_ahb_regs``
     - 1
     - 2351
     - 356
     - AHB-Lite slave, fabric-side configuration and gate-row staging
   * - ``ewc_counters``
     - 1
     - 2056
     - 542
     - event counters, status bits and the register-read mux
   * - ``ewc_prefetch_queue``
     - 1
     - 1557
     - 262
     - predicted experts of each layer waiting for a slot
   * - ``ewc_sketch_frontend``
     - 1
     - 1476
     - 550
     - sketch input registers, gate-row writes and the slice sketch bus register
   * - ``ewc_allocator``
     - 1
     - 1367
     - 337
     - prediction table, burst IDs, victim check and issue register
   * - ``ewc_config_cdc``
     - 1
     - 908
     - 379
     - configuration, gate-row and register-read handshakes between the domains
   * - ``ewc_tile_control``
     - 1
     - 276
     - 37
     - reset copies, decay counter and registered fill-engine reports
   * - ``ewc_clock_gate``
     - 209
     - 209
     - 0
     - the kit's clock gate
   * - ``ewc_top``
     - 1
     - 36
     - 12
     - reset copies for the slices and units, port buffers and a tie
   * - ``ewc_sync``
     - 6
     - 24
     - 12
     - two-flop synchronizer
   * - ``ewc_reset_sync``
     - 4
     - 16
     - 8
     - two-flop reset synchronizer
   * - ``ewc_slice``
     - 8
     - 8
     - 0
     - hardened slice, one cell from its abstract
   * - Sum over the hierarchy
     -
     - 54027
     - 8665
     -

.. list-table::
   :header-rows: 1

   * - Cells
     - Sum over the hierarchy
     - Flat synthesis
     - Difference
   * - Registers
     - 8665
     - 8612
     - +53
   * - Inverters
     - 9214
     - 5575
     - +3639
   * - Buffers
     - 4523
     - 3867
     - +656
   * - Logic
     - 31402
     - 29078
     - +2324
   * - Clock gates
     - 209
     - 209
     - +0
   * - Ties
     - 6
     - 2
     - +4
   * - Slices
     - 8
     - 8
     - +0
   * - All
     - 54027
     - 47351
     - +6676

The sum over the hierarchy is larger than the flat count, because nothing is
optimised across a module port while the hierarchy is kept. The second table
compares the two kind by kind:

* Inverters make most of the difference. The kit's flip-flop has only an
  inverted output, so every register is mapped with an inverter behind it. In
  the flat netlist ABC merges most of these into the logic that the register
  drives, which it cannot do across a port.
* Buffers differ because each module buffers its own feedthroughs.
* Flattening removes 53 registers, whose input is a constant or whose output
  nothing reads once the ports are gone. Most are the slice-number bits of the
  merge's expert registers and bits of the allocator's recent tag.
* The rest of the logic is shared or simplified across ports.

The lowest-of-four select of the victim search takes the slot through a
priority chain, as the merge pair does. Through an AND-OR of the picks, the
upper slot bits that every candidate of a group of four shares would come out
as an OR of the picks, which is always 1 because exactly one pick is set. ABC
proves that only after the registers are mapped, so 15 registers of the first
stage (``level16_q``) would stay with the tie cell at their input. With the
chain these bits are constant before mapping, and their registers go.

Registers
---------

The register map, the configuration copy and the gate-row write sequence are
given in *Toubkal-EWC interface*, sections "Register map", "Configuration
copy" and "Gate-row write". Fabric-side registers
answer without wait states. Core-side registers (``STATUS`` and the counters) are
read through the register-read handshake.

Measured
--------

The figures measured at each stage of the flow appear in the runs record.
The slice came to 10,330 cells at its first synthesis at 16 lanes and to 15,194
at 32 lanes (16,361 after placement), so ``LANES`` is 32. A token then takes 8
cycles and the prefetch bound is 24 cycles after the sketch is accepted. The
prediction is ready at edge 19 and the first prefetch address leaves at edge 23.

After global routing the slice holds 17,551 cells (2,373.9 um2, of which 853
are hold buffers), 1,986 taps (57.9 um2) and its five SRAMs (4,365.1 um2) in a
core of 96.012 x 133.38 um (12,806.1 um2), which is 52.6% utilization counted
as cells and SRAMs (run ``ewc_slice_route_1``). At 53% the same area would need
a core of (2,373.9 + 4,365.1) / 0.53 = 12,715 um2, within 1% of the present one.
After its ECO and repair round the signed-off slice holds 2,399.2 um2 of cells
and the same SRAMs in the same core, 53% counted as cells and SRAMs (run
``ewc_slice_signoff_3``), so its outline needs no change. The same figures,
on the frozen RTL, fix the outline below.

The top has grown from the first estimate. Its own logic is about 47,600
cells, and at a south band of 45 um global routing still overflowed by about
4,000 in every 40 by 25 um of the band's centre (run ``ewc_top_cts_3``). At
55 um and a 12 um north band, ten global-route rounds still left about 4,100
horizontal overflow in the south band and 2,300 in the north band, where the
fill bus fans out to the four columns (run ``ewc_top_cts_9``). Every layer that
overflows there runs horizontally (M2, M4 and M6), and their tracks grow with a
band's height, so the south band is now 66 um and the north band 20 um. Bands
of 29.38 um on the west and east sides keep the ratio at 477.36 / 367.2 =
1.300. The west band also gives slice column 0 a vertical channel beside its
sketch pins, as the channels between columns give the others. The top's
outline is derived below from these bands, the slice outline and the
channels.

RTL freeze and outlines
-----------------------

The RTL is frozen at commit ``752de17``. Later RTL changes need a reason from a
report, a review or a failing test, and the changes made since are listed
below. No run
since has shown a path that placement and routing cannot close. After the
clock tree the top came within 27.6 ps (run ``ewc_top_cts_12``), and its
routed misses come from a route of one round with no hold repair (run
``ewc_top_route_4``). The crossings and structure checks failed on the first
routed top (run ``ewc_top_signoff_1``) only for entries not yet listed: the
handshake crossings and the interface's constant and unread pins. Listed with
their reasons, both checks passed in runs of their own on the same database.

One change was made after the freeze, for a failing check. The rtl check
failed on 172 registers of the merge and the victim search (run
``ewc_top_signoff_1``). The merge pair selected the expert of each place
through an AND-OR of the place selects, so the slice-number bits that every
entry shares came out as an OR of the selects, which synthesis folded to
constants in part. The pair now takes the expert through a priority chain
(commit ``bcd5deb``), which gives the same result whenever one entry is at a
place, as with sorted lists. On the synthesized netlist the rtl check then
proved all 8,664 registers, and the bench passed. The top's own logic falls
from 47,601 to 47,351 cells, which leaves both outlines as derived below.

Two more changes followed, each for a finding of the design review's section
"After RTL freeze". The victim search selects its lowest slot through the same
kind of priority chain, which removes the 15 registers whose input synthesis
tied high and 3 more of its second stage (8,612 to 8,594 registers). The read
return's chain ORs stand in a wrapper of their own (``ewc_or_gate``). The top's
layout runs from ``ewc_top_cts_22`` on carry both changes, and runs 19 to 21
carry neither.

Six repairs followed, each for a case of the bench that failed on the RTL as
it was:

* A prefetch ID is freed at its last beat's handshake instead of at its
  completion report, and the fill engine's register slice takes each beat's
  slot, beat number and error as it enters. READs of one slice had held a last
  beat, and with it the ID, so that a queued prefetch was presented 868 cycles
  after the beat, and a late last beat put the first prefetch address one
  cycle past its bound.
* After a fabric reset alone no fetch is allocated until a copy with
  ``CTRL.ENABLE`` set has arrived (one register), so that no fetch uses the
  reset value of ``WEIGHT_BASE``.
* The victim search's spare also takes a slot tied with the held count in the
  cycle after a landing, which took a first prefetch address from 26 cycles
  to 23.
* The victim search ranks the predicted flags that a landing leaves from the
  landing cycle on, and its spare takes the last stage's first result on them
  in the second cycle after the landing with its slot's tag. A prediction
  that made the held slot and the next-ranked slot predicted, with no slot tied
  with their count, had put its first prefetch address at 26 cycles (50 at 8
  lanes); it is now at 24 (48), also with a READ of another tile in the
  spare's first cycle, which had blocked any spare.
* The victim search leaves a slot that a READ has hit out of its keys from the
  cycle after the READ's compare, checks each result against the in-use and
  hit state before it replaces the held result, and keeps the runner-up of
  the landing's ranking beside its spare. A READ that hit the spare's slot 3
  to 7 cycles before the bound had put the first prefetch address up to 5
  cycles past it, and a result ranked before a READ hit the held slot could
  replace the held runner-up and let an allocation take a slot of higher
  count.
* The replaced count leaves out the entry that the landing's cancel clears in
  the same cycle, so that no entry counts in both ``PREFETCHES`` and
  ``PREFETCH_REPLACED``.
* The slice bus row has a clock gate of its own that opens only on a gate-row
  write, so that it never samples the fabric's hold register on a sketch.

The top's layout runs from ``ewc_top_grt_45`` on carry the first five, and
from run 53 of ``ewc_top_grt_50`` on all six. The RTL of commit ``12c4ea4``
has 8,755 flip-flops and 210 clock gates in the top, as the flow's synthesis
maps them. The RTL of commit ``1877ba1`` had 8,611, the same count as a flat
generic synthesis (Yosys ``synth -flatten``) with the slices as black boxes;
that comparison has not been repeated on the present RTL.

The slice outline follows from the slice's routed area on the frozen RTL (run
``ewc_slice_signoff_4``), counted as the flow counts it, with taps and without
fill.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Cells and taps
     - 2,456.9
   * - Five SRAMs
     - 4,365.1
   * - Routed area
     - 6,822
   * - Core at exactly 53%
     - 6,822 / 0.53 = 12,872

The core's width is set by the SRAMs across it (33.25 + 2 x 16.72 um and the
centre), so it stays 96.012 um. A core of 12,872 um2 would be 134.06 um tall.
Rows come in steps of 0.27 um, so the nearest cores are 133.38 um (494 rows,
53.3%) and 134.19 um (497 rows, 52.9%). Both round to 53%. The slice keeps
the signed-off core of 96.012 x 133.38 um, which needs no new slice run, so its
outline is 97.2 x 134.46 um with the core inset by 0.594 um at the sides and
0.54 um at the top and bottom.

The top outline follows from the slice outline, the channels and the bands,
with slice positions on a grid of 0.432 x 2.16 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - Result (um)
   * - Lower row
     - south band of 66 um, rounded up to 2.16 um
     - 66.96
   * - Upper row
     - 66.96 + 134.46 + 10, to the nearest 2.16 um
     - 211.68
   * - Height
     - 211.68 + 134.46 + 20, rounded up to 2.16 um
     - 367.2
   * - Width
     - 1.3 x 367.2, to the nearest 0.432 um
     - 477.36
   * - Side bands
     - (477.36 - 4 x 97.2 - 3 x 9.936) / 2
     - 29.376

The outline is 477.36 x 367.2 um (1.300). The channels between slice columns
are 9.936 um and the channel between the rows is 10.26 um, both within 12 um.
These two outlines, the slice placements and the pins are the ones to add to
the limits, and the final revision keeps them.
