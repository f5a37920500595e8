Toubkal-EWC design review
=========================

The plan was reviewed before any design work by reviewers who had no part in it
and who were given only the requirements and the plan. Each finding below comes
with a case worked step by step through the plan, and the plan was fixed before
the RTL was written. A second review found six further cases, whose fixes are as
*Toubkal-EWC interface* now states them.

A finding is serious when legal traffic or a legal reset breaks the function or a
required figure, and minor when a figure is wrong without a failure behind it.
Bench runs are named by their ``+test=`` argument.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Two hits are sent one cycle apart. The first streams its beats in cycles
       8 to 39, so the second's first beat cannot leave before cycle 40, which
       is 39 cycles after its request against a bound of 9.
     - serious
     - Requests are spaced at least one tile time apart, and none is sent while
       ``req_stall`` is high. The spacing was later raised to 32 cycles
       (second review, case 4).
     - ``hits``, ``workload``: the cluster model asserts the rule
       and every hit's latency is checked
   * - 2
     - A READ misses on tile T, and a second lookup of T (another READ or a
       prediction) comes before T's slot is allocated. It misses too and a
       second burst is issued. Two entries then hold T, and the next hit vector
       is two-hot, which an OR encoder turns into the number of a third slot.
     - serious
     - A slot is allocated, with its tag written as filling, in the cycle
       before its address is issued, so every later lookup hits the filling
       entry.
     - protocol model (no two entries with one tag), ``hits``
       (repeated READs of one missing tile) and a one-hot assertion on every
       hit vector
   * - 3
     - The victim result was computed before a hit raised that slot's in-use
       count. A miss then takes the slot and overwrites it while the hit waits
       behind the miss, so the hit streams the new tile's data as its own.
     - serious
     - In the allocation cycle the victim's state, in-use count and predicted
       flag are read again with the hit vectors in flight, and a changed victim
       is rejected.
     - protocol model of the directory pipeline and ``directory`` (the
       lowest-count slot is hit just before a miss allocates)
   * - 4
     - The cluster reads all 16 tiles of each of the four predicted experts. If
       every tile of a predicted expert counts as predicted, all 64 slots are
       predicted, and every later prefetch finds no victim for good.
     - serious
     - Only a slot holding tile 0 of an expert in the latest prediction for its
       layer is predicted, so at most 32 are.
     - ``directory`` (every slot filled with tiles of predicted experts, then
       the next token's prefetches must issue)
   * - 5
     - At 16 lanes a token every 16 cycles can ask for four tiles, which is 128
       cycles of read data. Unthrottled prefetches queue hundreds of beats, and
       at an in-order subordinate a demand miss waits behind all of them.
     - serious
     - Demand fetches use their own ID and are presented ahead of every queued
       prefetch, and the prefetches outstanding are limited. The limit of two
       was later replaced by four with a queue (second review, case 3).
     - ``all_miss`` (all predictions miss, in-order AXI model, worst demand
       stall printed, drop and replacement counters checked)
   * - 6
     - Both ends of a toggle handshake stand at 1. The fabric resets alone, its
       request flop falls to 0, and the core takes that as a new gate-row write
       of reset data. Or the core resets alone, and an AHB-Lite counter read
       completes at once with a stale value.
     - serious
     - Each reset is synchronized into the other domain, and both ends of every
       handshake are held clear while either domain is in reset. A core-side
       register access during a core reset gets ERROR, and the configuration is
       sent again after a core reset.
     - ``reset_core``, ``reset_fabric`` and ``reset_both`` (each reset alone in each cycle of a crossing transfer and in
       mid-traffic, an access in the first cycle after each reset, both resets
       together, at 20 ns, from a random start)
   * - 7
     - The core resets alone while a burst is outstanding. The interconnect
       returns its beats later under an ID that a new burst now uses, so they
       fill the wrong slot, or beats with no owner block the R channel.
     - serious
     - The AXI subordinate's port is reset with ``core_rst_n``, as the
       interface states. A beat whose ID has no burst outstanding is accepted,
       discarded and counted.
     - ``reset_core`` (core reset in mid-burst, with the AXI model reset alongside) and
       ``axi`` (beats with no burst outstanding)
   * - 8
     - 144 mW of SRAM power over about 0.115 mm2 is 1.25 W/mm2 before logic. A
       grid of this kit fed at one point a bump, bumps 50 um apart, dropped 2.7%
       at 1.6 W/mm2. Scaled, that is about 2.1%, over the 2% then planned for
       the top, while a block's own drop was seen near 0.2%.
     - serious
     - The 3% limit is shared as 2.4% for the top's grid and 0.6% inside a slice,
       and both are locked. Each bump is modelled as a group of points on the
       M9 straps under its 16 um pad, each rail's bumps 50 um apart.
     - sign-off IR check on ``ewc_slice`` and on ``ewc_top``, with the bump
       model in the top's power sources. The slice read 0.37% on its routed
       database before the ECO (run ``ewc_slice_signoff_1``). The routed top's
       VSS read 2.50% (run ``ewc_top_signoff_2``), which layout finding 1
       traces to the grid's via stacks.
   * - 9
     - Two rows of 135 um slices and a 10 um channel make 280 um, not 278, so
       the top missed 1:1.3 by 2%. The 64x256 SRAM has 521 signal pins, not 520.
     - minor
     - The slice is drawn 96 um by 133 um and the top 414 um by 318 um. The pin
       count is corrected.
     - floorplan check script (aspect ratio, channels, utilization). The slice
       reads 52.6% (run ``ewc_slice_route_1``) and the channels 9.94 and 10.26 um;
       the top's aspect is 1.242 since its south band was raised to 45.36 um
       (run ``ewc_top_place_2``), which the check fails.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The core resets alone. The first READ after it is served before the
       fabric side has sent the configuration again, so the tile is fetched from
       the reset value of ``WEIGHT_BASE``.
     - serious
     - ``req_stall`` stays high and ``sk_ready`` low until the whole
       configuration has been copied into the core (interface, "Configuration
       copy" and "Resets").
     - ``reset_core`` (a READ in the first cycles after a core reset)
   * - 2
     - A prediction looks up tile 0 of an expert and misses. A demand miss on
       the same tile then allocates a slot before the prefetch does, and the
       prefetch allocates a second slot with the same tag.
     - serious
     - Allocation looks the tile up again in its own cycle, allocations in
       flight included. The prefetch is then cancelled, or a demand fetch waits
       for the slot that already holds the tile.
     - protocol model (no two entries with one tag) and ``hits`` (a READ of a
       predicted tile between the prediction's lookup and its allocation)
   * - 3
     - With at most two prefetch bursts in flight and a rule to drop a prefetch
       that could not issue in time, a stream of tokens whose predictions miss
       discarded most of its prefetches.
     - serious
     - Up to four prefetches are outstanding. Missed experts wait in a queue
       until they issue or a newer prediction of their layer replaces them,
       which is counted. The 32-cycle bound holds while fewer than four are
       outstanding and no demand fetch is waiting.
     - ``all_miss`` (sustained all-miss predictions, ``PREFETCH_REPLACED``
       checked) and ``workload`` (``prefetch_cycles``)
   * - 4
     - Requests 31 cycles apart were allowed. The previous tile then still
       holds the read bus for one cycle, so each hit in a row starts one cycle
       later after its request than the one before, and the third gets its
       first beat 10 cycles after its request.
     - serious
     - The minimum spacing is 32 cycles, so every hit's first beat leaves 8
       cycles after its request.
     - ``hits`` (hits at the minimum spacing, every latency
       checked)
   * - 5
     - A hit sent just after a miss's ``req_stall`` fell had to wait behind the
       whole missed tile, so its first beat left up to 37 cycles after its
       request.
     - serious
     - After a stalled READ the next request is sent no earlier than 32 cycles
       after ``req_stall`` fell, and the missed tile's beats start 5 cycles
       after the fall.
     - ``hits`` (a hit at the earliest cycle after a stall)
   * - 6
     - The outcome of an AXI read error was not defined, so neither the slot's
       state nor the waiting READ's data could be checked.
     - serious
     - The burst is taken whole, the slot becomes invalid, ``STATUS.AXI_ERROR``
       is set and ``AXI_ERRORS`` counts once. A waiting READ gets 32 beats of
       zero data.
     - ``axi``

After RTL freeze
----------------

These findings come from the synthesized and laid-out top rather than from a
review of the plan. Figures name the run that made them.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The top's registers arrived at about 750 ps at SS (run
       ``ewc_top_cts_13``), behind chains of delay buffers that the tree
       builder added to match branches under clock gates whose registers span
       up to 464 um of a band. 329 register clock pins read over 60 ps of slew
       on the global route (run ``ewc_top_cts_17``, where run
       ``ewc_top_clock_1`` reads 329 at SS and 253 at TT), and the port registers were
       205 ps apart at SS in sign-off's clocks check (run
       ``ewc_top_signoff_2``), with three north-band event registers 170 to
       230 ps late. The 5% derate on that insertion takes about 37 ps from every
       port path, and the skew fails the clocks check.
     - serious
     - One target insertion, 525 ps at SS, for the top's registers and for the
       middle of each slice's registers. Every clock gate whose registers
       spread over more than one 40 um tile is split into a copy for each tile,
       and leaves hold at most 8 registers. On the global route 4 of 8,594
       register clock pins then read over 60 ps at SS (run 26 of
       ``ewc_top_cts_25``). The insertion target is not met: the free
       registers still arrive at 797.5 ps behind single-load buffers, and the
       port registers lie up to 225.2 ps from their mean. The tree stage now
       balances the port registers to the mean of all registers (within 30 ps
       at SS, TT and FF, run ``ewc_top_clock_2``). Sign-off on run 28's
       detailed route, which predates that balance, read 4 register clock pins
       over 60 ps at TT and 210 ps of port-register skew at SS (run
       ``ewc_top_signoff_4``).
     - ``make clock-groups`` (``scripts/clock_groups.tcl``), which reports
       insertion and skew by group, leaf widths and slew at TT. Run
       ``ewc_top_clock_1`` gives the present tree's figures.
   * - 2
     - The top's own logic synthesizes to 47,351 cells (``make top-synth`` at
       commit ``c128416``) against the plan's estimate of 16,000 and a limit
       of 48,000 (1.5 times the locked 32,000). The bands sized for 16,000
       cells overflowed, and the global route still overflows by 425 in the
       south band's centre between x = 200 and 320 um (run
       ``ewc_top_cts_17``), where the directory and victim search sit and every
       register is a scan flop with its own clock pin. In the flat netlist 15
       victim-search registers (``level16_q``) have a tie cell as their input.
     - minor
     - The specification plans the top at its measured count and gives the
       cells and registers of each module (specification, "Cells and area").
       The bands were widened to 66 and 20 um (run ``ewc_top_cts_10``). The
       victim search's lowest-of-four function selects its slot by a priority
       chain, as the merge pair does, which removes the 15 constant registers
       and three more of the second stage whose value is constant (8,612 to
       8,594 registers). The victim search is among the files that the
       slice's bench compiles, so the slice's sign-off is repeated on it.
     - ``make cell-table`` (registers with a constant input in the flat
       netlist: 15 before the change, none after it)
   * - 3
     - ``ewc_read_return`` instantiates 512 kit cells
       (``OR2x2_ASAP7_75t_L``) in functional RTL, while every other kit cell
       sits behind a wrapper. The cell name, with its drive and Vt, is then
       spread through a functional module.
     - minor
     - The two ORs of each bit stand in a wrapper of their own
       (``ewc_or_gate``) with the kit's gate inside, so that ABC still cannot
       merge the chain into one wide OR.
     - ``make check-or-chain`` (each ``rd_data`` bit joins columns 0, 1, 2 and
       3 in that order, one column a cell, in the synthesized top)
   * - 4
     - The sign-off IR check of the routed top read 2.50% on VSS against the
       top's 2.4%, at a fill-bus column buffer in the north band (run
       ``ewc_top_signoff_2``). The grid's M5 straps ended short of the slices'
       M5 edge pins by the placement halo and about 0.1 um more, so the lowest
       VSS rail of each band had no via stack over a pin field. In the north
       band 66 column buffers on that rail were fed along its 18 nm M1 and M2
       from stacks 32.4 um apart.
     - serious
     - The grid keeps 0.9 um rather than 1 um from the slices' north and south
       edges, so every M5 strap reaches that rail with a via stack.
     - sign-off IR check on the routed database with its grid rebuilt (run
       ``ewc_top_ir_1``): VSS 2.04% and VDD 1.82%, against 2.50% and 1.82% on
       the old grid rebuilt the same way. On run 28's detailed route, built
       with that grid, sign-off reads VSS 0.97% and VDD 0.70% (run
       ``ewc_top_signoff_4``)
   * - 5
     - The top's global route overflowed by 425 in the south band's centre
       (run ``ewc_top_cts_17``), and one router round left about 38,000
       violations there (run ``ewc_top_route_4``). The congestion report named
       the slices' read data first, although those wires need no horizontal
       track: the floorplan fixed three in four read-return column registers
       under another column, because it took their flattened index modulo 4 as
       the column.
     - serious
     - Each column register stands under its own bit's read-data pins and the
       output register above its own pin, and the top's units are placed by
       their pins and partners (specification, "Placement by unit"). The
       south band's overflow went from 425 to none (run ``ewc_top_cts_19``),
       and the present flow leaves 38 in the row channel beside the pin blocks
       of columns 2 and 3 and at the read address pins (run 26 of
       ``ewc_top_cts_25``). An upper row one pin block west cleared that
       channel but added more elsewhere (runs 23 and 27). A layer adjustment of
       0.22 left no overflow (run 30 of ``ewc_top_cts_28``). Run 28's detailed
       route ended after 2.4 hours at 8 threads with 10 violations, the shorts
       of two sketch nets that its global route sent through cells cut by
       slice 2's edge (run ``ewc_top_signoff_4``). Such cells overflow again on
       later trees (runs 32 to 34 of ``ewc_top_cts_31``), and the repairs'
       incremental routes clear them, so the gate now judges the routes after
       the setup and slew repairs: run 34 ends with no overflow. Run 36
       (record ``ewc_top_grt_36``) routed in detail in 2.4 hours with one
       violation left, a sketch net shorted into slice 3. A clean detailed
       route is still open.
     - ``make top-maps`` and the global route's overflow gate (runs
       ``ewc_top_cts_19``, ``ewc_top_cts_22`` and ``ewc_top_cts_25``)
   * - 6
     - Setup at SS on routed wires was -328.7 ps on the global route (run
       ``ewc_top_cts_17``) and -373.2 ps on the one-round route, and setup
       repair on the global route had not finished in three trials (runs 15
       and 16 of ``ewc_top_cts_15``).
     - serious
     - Open. The placement fix took the global route to -197.1 ps and the
       present flow reads -181.5 ps (runs ``ewc_top_cts_19`` and 26). Repair
       inside an incremental global route took run 19's saved route to
       -88.7 ps in under 8 minutes, but on run 26's route it did not pass its
       first report in the routing session and stopped with GRT-0228 in a
       session of its own, so the flow does not run it. The worst path is the
       merge's third level into the prediction register, with 127 ps of clock
       skew between the second level's gated registers and the prediction
       register.
     - the global-route stage's timing lines and run ``ewc_top_cts_25``'s trial
   * - 7
     - The top had no ECO stage, and hold at FF was -103.6 ps on the one-round
       route (run ``ewc_top_signoff_1``).
     - serious
     - ``flow/ewc_top/eco.tcl`` extracts the routed wires, repairs slew, setup
       and hold at SS and FF, puts delay cells in front of any endpoint still
       short, legalises only the new cells and reroutes the torn-up nets. Its
       timing view read -373.2 ps setup and -128.4 and -103.6 ps hold on run
       ``ewc_top_route_4``'s database, as sign-off did. On run 28's route,
       which sign-off read at -156.3 ps of setup and -48.7 ps of hold at FF,
       its repair reached -46.3 ps and -28.1 ps on estimated new nets with
       1,100 new cells, and its incremental route stood at 710 violations from
       its fifth round (record ``ewc_top_cts_28``). The ECO now frees the slice
       bus nets for its slew repair, gives the nets that the route left with
       violations new guides, and stops on overflow in its incremental global
       route. On run 36's route it reads -104.1 ps of setup and -5.2, -19.6
       and -30.1 ps of hold at SS, TT and FF, and repairs them to -8.6 ps
       and +23.3, +14.0 and -11.0 ps on estimated new nets with 1,544 changed
       cells; it now loads TT as well, since sign-off times TT hold too
       (record ``ewc_top_grt_36``). Its route left 876 violations after
       its second round and had not finished when the session ended. The
       final database does not yet pass hold, and the ECO's route has not
       been seen to close.
     - the ECO stage's ``eco:`` lines, then sign-off's slack check
   * - 8
     - The prefetch figure leaves out tokens that saw four prefetches
       outstanding, and the first address waited up to 268 cycles in
       ``all_miss``. Predictions that miss at the full sketch rate hold all four
       prefetch IDs, so a later sketch's first miss waits for a burst to end or
       is replaced before it issues.
     - serious
     - Open after three attempts, none kept. Each made the bench hold every
       accepted sketch to the bound and paced ``sk_ready`` by the free prefetch
       IDs: an ID reserved for each sketch in flight, then a larger spare for
       the other prefetches, then the first attempt with the newest
       prediction's first miss ahead of a demand fetch that starts waiting
       during its allocation. The third met the bound at the bench's first seed
       (24 cycles worst) but missed it at others (26 cycles in ``scoring``
       under coverage, 55 in ``workload`` at seed 3 on the netlists, run
       ``ewc_slice_signoff_6``), and the workload fell from 8.00 to 10.96
       cycles a sketch. The cause is four prefetch IDs, each busy for the
       subordinate's latency and 32 beats, against a new miss every 8 cycles.
       More IDs in the fill engine would serve both targets.
     - the bench's ``FIGURE prefetch_cycles``, now over every sketch whose
       prediction needs a fetch (812 cycles in ``all_miss`` on commit
       ``1877ba1``), and sign-off's goal on it

Final revision's drop
---------------------

The route commit design of the final revision was reviewed before its RTL was
written, in an independent review of the drop's design against the
requirements, *Toubkal-EWC specification* (section "Route commit"),
*Toubkal-EWC interface* (section "Final revision: route commit"), *Model
checking of the tile protocol* (section "Route commit model"), both route
commit models and the reference model. No case broke data, slot ownership or an
AXI ID, and none deadlocked. Each finding is minor: an outcome stated but not
produced, a wrong figure, or a loss of performance. Finding 1 was confirmed on a
copy of the pipeline model with a probe property. Edges count from the COMMIT
in cycle 0.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - B's prefetch is filling slot 11 and a COMMIT drops it. The next token's
       prediction of the same layer names B and lands at edge 3 or 4. Its
       lookup in cycle 2 or 3 still sees slot 11 filling and queues nothing,
       slot 11 is freed at edge 4, and B is never fetched again, so the next
       READ of B misses.
     - minor
     - A freed list keeps the dropped IDs from edge 4. In cycle 4 their
       experts are compared with the layer's bank when that bank was written
       at edge 3 or 4, and each match is queued again at edge 5.
     - ``ewc_pipeline_final`` ("an expert of the latest prediction is neither
       held nor queued"), which the broken copy
       ``model_commit_no_requeue.patch`` fails, and ``commit_during_merge``
       (S = -17 and -16)
   * - 2
     - A prediction that lands at edge 4 sets the predicted flag of slot 11
       while the COMMIT frees it, and no priority was stated. An invalid
       predicted slot would never be given to a prefetch.
     - minor
     - The free wins: cycle 3's decode of the freed slots masks the flag
       write. An assertion checks that no invalid slot is predicted.
     - ``ewc_pipeline_final`` ("an invalid slot is not predicted") and
       ``commit_during_merge`` (S = -16)
   * - 3
     - Four prefetches of layer L are queued with every ID busy, and the next
       prediction of L lands at edge 3. The specification counted four in
       ``PREFETCH_REPLACED`` and the interface three.
     - minor
     - A prediction that lands at edge 3 replaces and counts all of the old
       entries, and one at edge 4 or later counts those left after the
       removal. Both documents now say so.
     - ``commit_queue_replaced``
   * - 4
     - The worked case of a COMMIT during the merge put the bank write at
       S + 19, one edge early at 32 lanes, and the prediction table let the
       bank and the queued misses land on different edges, so a COMMIT could
       count against a prediction whose misses it does not remove.
     - minor
     - A prediction lands at one edge (27 at 16 lanes, S + 20 at 32 lanes):
       bank, ``PREDICTION``, predicted flags and queue entries. The worked
       case uses S + 20.
     - ``commit_during_merge`` (S from -19 to -15)
   * - 5
     - Hits one tile time apart on slice 2 hold back the last beat of B's
       prefetch, accepted in cycle -95, until cycle 3. B is dropped although
       the interface said a last beat before cycle -40 is always kept.
     - minor
     - The bound is removed. A tile is kept exactly when it is valid by edge
       3, which READs of the same slice can delay without limit. The bench
       decides from a READ of the tile after edge 4.
     - ``commit_on_last_beat`` (a run with hits on the same slice holding the
       beats back)
   * - 6
     - Sketches of layer L for tokens t and t + 1 come before the COMMIT of L
       for token t. The COMMIT is counted against t + 1's prediction and drops
       its prefetches off t's list.
     - minor
     - The block has no token number and no pin to carry one. The interface
       now requires the COMMIT of layer L for a token before the sketch of L
       for a later token, and states the outcome when the order is broken.
     - cluster model assertion in the bench and ``commit_after_next_sketch``
       (order broken on purpose, outcome checked)
   * - 7
     - A COMMIT frees slots 10 and 40. Only the lowest went ahead of the
       search, so an allocation in cycle 5 took the held result and evicted a
       valid tile while slot 40 stood empty.
     - minor
     - The freed list offers every freed slot through cycle 7, ahead of the
       held result, until the search has seen edge 4.
     - ``commit_frees_two_slots``
   * - 8
     - Dropped allocations still in the fill engine's issue queue are
       presented ahead of a later demand fetch, and their beats are discarded.
     - minor
     - Not fixed. At most three dropped addresses stand ahead, as the same
       prefetches would without the COMMIT. Deleting them needs a second
       report path that frees an ID with no last beat. The interface now
       states the outcome in a row of its own.
     - ``commit_drops_unpresented``
   * - 9
     - The specification counted about 330 added flip-flops, which sum to 342,
       and left out the pipeline's own registers.
     - minor
     - About 410 flip-flops, the freed list and landing flag included, given
       by group. The 3,000-cell estimate holds.
     - ``make cell-table`` on the final revision's synthesized top
   * - 10
     - The interface said a dropped slot is never in use, while its
       directory definition counts every filling slot as in use.
     - minor
     - Both documents now say that no READ holds a dropped slot (in-use count
       0).
     - ``ewc_messages_final`` and ``ewc_pipeline_final`` ("a dropped slot is
       not in use")
   * - 11
     - The pipeline model let a READ follow a COMMIT after 2 cycles, not the
       model's 3, so it could show a false counterexample.
     - minor
     - The COMMIT sets the gap after the count-down, as a READ does.
     - ``ewc_pipeline_final``

The cases that held were a burst dropped in mid-flight with its slot and ID
taken again, the notice against an issue, a COMMIT while a READ waits (and in
the legal order), a layer with no prediction, a prefetch address and a last
beat in the COMMIT's cycles, a core reset and a fabric reset, the counter read
during an add and at its wrap, the timing of the added logic, the prefetch
bound with no cycle to spare, repeated or absent experts, back-to-back COMMITs,
decay on the free edge, an allocation in cycle 3, and the sizes of the lists,
the table and the compares.
