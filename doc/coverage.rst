Toubkal-EWC code coverage
=========================

Code coverage is measured on the RTL by the sign-off command, from the same
testbench runs that ``signoff run ... --only bench`` makes. The top level takes
the twelve runs of ``designs/ewc_top.json`` and counts every module of the block.
The slice level takes the eleven runs of ``designs/ewc_slice.json``, in which the
slices are tested where they stand in the top, and counts only the slice's
modules. Each module counts once however many instances it has. A line counts
when some run executes it, and a branch when some run takes it (both arms of
every ``if`` and ``?:``, and every ``case`` item). Both figures must reach 90% at
each level.

Running it
----------

Run both levels from the repository with ``make coverage``, or one level with::

    signoff run signoff/ewc_top.toml -j 3 --only coverage --out build/signoff/ewc_top.coverage
    signoff run signoff/ewc_slice.toml -j 3 --only coverage --out build/signoff/ewc_slice.coverage

The points that no run reached are listed in ``coverage/uncovered.txt`` under
the ``--out`` folder, one a line with the file, line, module and kind of point.
Most of the time goes into the Verilator build with coverage, which uses as many
jobs as ``-j`` gives, while the runs take a few seconds.

Results
-------

Measured at 32 lanes with the exclusions below: the top on commit ``741f575``
(``signoff run signoff/ewc_top.toml -j 2 --only coverage`` in ``make ci``), the slice
on the RTL of commit 03989b7 (``--only bench,coverage`` run ``tb2_slice``),
whose slice modules have not changed since. The slice's wall times are from
the earlier runs on commit 00f0502.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Points excluded
     - Points not reached
     - Wall time at ``-j 3``
   * - ``ewc_top``
     - 1,347 of 1,349 (99.9%)
     - 465 of 466 (99.8%)
     - 3 points
     - 2 lines, 1 branch
     - 3 min 56 s at ``-j 2``
   * - ``ewc_slice``
     - 141 of 141 (100%)
     - 54 of 54 (100%)
     - 2 lines, 2 branches
     - none
     - 2 min 40 s to 3 min 0 s

Exclusions
----------

Each exclusion is written with its reason under ``[[coverage.exclude]]`` in the
level's sign-off configuration, and the check fails if one matches nothing.

.. list-table::
   :header-rows: 1

   * - Module and line
     - Levels
     - Why no run can reach it
   * - ``ewc_scorer``, ``end else if (mult_valid)``
     - top, slice
     - At 32 lanes ``ROW_CYCLES`` is 1 and the one-bit phase counter stays at
       ``LAST_PHASE`` (0), so the arm that steps it is used only at 8 and 16
       lanes. Remove the exclusion if ``LANES`` changes.
   * - ``ewc_counters``, ``default: read_value``
     - top
     - The AHB-Lite slave starts a core-side read only for word indices 0 to 11,
       and the core loads the read index only with such a read. The index
       register holds its power-up value before the first read, but nothing
       takes the mux output then.

Point left open
---------------

One point at the top is not reached and not excluded: the branch in
``ewc_prefetch_queue`` that clears a queued prefetch when the allocator drops it
for want of a victim (``PREFETCH_DROPS``). A prefetch is dropped only when every
slot that is neither filling nor in use is predicted. At most 32 of the 64 slots
are predicted (tile 0 of four experts in each of eight layers), and fewer than
ten are filling or in use (at most five fills are outstanding and READs come one
tile time apart), so no legal traffic reaches it. It stays in the count because
this argument rests on the directory, the allocator and the request rule
together rather than on the module's own code, and a change to any of them
should show up here.

What the figures do not show
----------------------------

Line and branch coverage say that code ran, not that a value was reached or
checked. The ``replacement`` run therefore also reads the lowest-count slot until
its use count saturates at 255 (a count that wrapped would be 0 and make the slot
the next victim), sends a miss, and then reads every tile that the reference
model holds, each of which must hit. ``tests/cases/use_count_wraps.patch`` makes
the count wrap. It is a ``[[fault]]`` of the top's configuration, so the full
sign-off run plants it in a copy and requires the ``replacement`` run to fail on
it (``--only faults``).

Two behaviours of *Toubkal-EWC interface*, section "Directory", still have
covered code but no run that checks them:

* a halving and a use-count increment in the same cycle (``count / 2 + 1``),
  which no run aims at;
* ``PREFETCH_DROPS`` above zero, which every run expects to read 0 (see above).

Surviving mutants
-----------------

The sign-off mutants check passes its bars at the top, but each mutant that
survives gets a better test unless it changes nothing that you can see at the
pins or in a state that *Toubkal-EWC specification* defines. The survivors
below are those of the base top (``signoff run signoff/ewc_top.toml --only
mutants`` on commits ``bd71d07`` and ``0582271``) and of the final top (``make final-mutants`` on
commit ``7b2fb43``).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Mutant
     - What it changes
     - Test
   * - ``ewc_scorer.sv:50``, bit 7 of ``a & c`` stuck at 0 in
       ``u_slice5.u_scorer.g_stage1[0]`` (lanes 27 to 29, sketch bit 0)
     - The carry of that compressor is lost when the weight in lane 28 is
       negative, the weights in lanes 27 and 29 are not and the sketch byte is
       odd, so the score falls by 256.
     - ``scoring``: ties between rotated rows. Each row of layer 2 holds the
       same 24 bytes of alternating sign in lanes 8 to 31, rotated by its
       expert number, and the slice flags stand in lanes 0 to 7. The older tie
       tests keep lanes 24 to 31 at 0 or 64.
   * - ``ewc_tile_control.sv:176``, ``token_count[15]`` inverted
     - Bit 15 then toggles in every cycle, and a sketch accepted while it
       reads 1 halves the counts at once. While idle, ``sk_ready`` is high
       every other cycle, so sketches sent from idle are always accepted an
       even number of cycles apart and never met the odd phase.
     - ``replacement``: sketches 2 and 3 are accepted an odd number of cycles
       after the sketch before. The bench moves the phase of ``sk_ready`` by
       clearing and setting ``CTRL.PREDICT``.
   * - ``ewc_counters.sv:75``, the low half's carry term stuck at 1 in
       ``g_counter[9]`` (``RESERVED_OPS``)
     - The upper half steps in every cycle in which the low half holds
       0xFFFC or more, with or without an event, so the count gains 0x10000
       a cycle once 65,532 reserved opcodes have been counted.
     - ``registers``: 65,533 reserved opcodes in consecutive cycles, a read
       of ``RESERVED_OPS`` at 0xFFFD, 7 more and a read of 0x0001_0004. The
       request rule lets reserved opcodes follow one another in consecutive
       cycles (*Toubkal-EWC interface*, section "Request rule"), since
       65,532 of them 32 cycles apart would take about 150 s to simulate.
   * - ``ewc_directory.sv:47``, ``valid_slots[s] || filling_slots[s]`` stuck
       at 1 in ``layer_match`` (slot 24)
     - An invalid slot whose old tag is tile 0 of a predicted expert counts
       as holding it, so that expert gets no prefetch and the invalid slot is
       flagged predicted. A core reset leaves the old tag in every slot, and
       a fill that ends with an AXI error leaves it in its own slot.
     - ``reset_core``: 16 predictions fill all 64 slots with tile 0 of layer
       0, the core is reset, and the same sketches are sent again in the
       same order with the reference model on. Each prediction names the old
       tags of the four lowest invalid slots, so the mutant loses a prefetch
       in whichever slot it stands.
   * - ``ewc_tile_control.sv:498`` (final), ``commit_lists[162]`` stuck at 0,
       bit 0 of the fourth expert of layer 6
     - A READ of an odd expert listed fourth no longer counts.
     - ``model_cases``: ``commit_use_counts`` now also reads the experts listed
       third and fourth, and the reference model's victims decide their
       outcome.
   * - ``ewc_allocator.sv:189`` (final), ``list[23:18] == expert`` stuck at 0 in
       ``candidate_dropped``
     - A COMMIT that lists the waiting candidate as its fourth expert clears
       the candidate, and a later-ranked prefetch of the layer issues first.
     - ``model_cases``: ``commit_lists_waiting_candidate`` lists all four
       queued experts, the waiting candidate last, while every prefetch ID is
       busy, and checks that they issue once each in rank order.
   * - ``ewc_directory.sv:86`` (final), ``!rst_n`` stuck at 1 in the enable of
       ``g_slot[29].u_clock_gate``
     - The slot's clock gate stays open. The slot's registers choose on their
       D side and hold their value when nothing writes them, so only power
       changes.
     - None possible.
   * - ``ewc_victim_search.sv:487``, ``spare_age[1]`` stuck at 1 in the hold
       arm
     - The age is changed only in cycles in which the spare is used or has
       aged out, and in both the spare is invalid afterwards. Every load of
       the spare sets the age, so the changed value is never read.
     - None possible.
   * - ``ewc_allocator.sv:349`` (final), ``fire`` stuck at 0 in
       ``spare_used``
     - The spare is no longer cleared when an allocation takes it, so it stays
       valid for at most two more cycles. Its slot is filling from the edge
       after the allocation, and ``spare_ok`` rejects a filling slot, so no
       second allocation can take it. Only the slot's clock gate stays open.
     - None possible.
   * - ``ewc_victim_search.sv:210``, ``recent_valid`` stuck at 0 in
       ``result_usable``
     - In the cycle after an allocation from the spare or the freed list, a
       search result that names the slot just taken may replace a good held
       result. The state check rejects it one cycle later, so at most a later
       allocation of the same burst of allocations is made a few cycles late.
       Which slot is taken, and whether a prefetch issues, do not change.
     - Not killed. The specification bounds only the first prefetch address
       of a token, which follows the prediction's own spare. A comparison of
       every AR handshake, ``req_stall`` edge, accepted sketch and last read
       beat in all twelve runs of the final bench, with and without this
       mutant, showed no difference.

   * - ``ewc_victim_search.sv:305``, ``tied_slots[23]`` stuck at 0
     - Slot 23 is never taken as a spare tied with the held count. A
       landing that makes the held slot and the runner-up predicted, with
       slot 23 the only other unpredicted slot of that count, then takes the
       search's first result on the new flags a cycle later, and the first
       prefetch address comes 24 cycles after the sketch instead of 23. The
       bound (24 at 32 lanes) is still met, so a check of the bound alone
       let this mutant survive once the search's result became a spare.
     - ``replacement``: the tied-spare case runs one round for each of
       slots 6 to 63. Experts 0 and 2 of layer 3 sit at count 1 in slots 0
       and 1, and in round k slot k is the only other unpredicted slot at
       count 1, so a prediction of experts 0 and 2 with one miss needs the
       tied spare. Each round checks that the first prefetch address leaves
       at edge 23 (47 at 8 lanes), as *Toubkal-EWC specification*, section
       "Top units", gives it, and the reference model checks that slot k is
       taken.

The comparison for the ``recent_valid`` row was made with a copy of the bench that prints
those events, built against the mutated netlist of the final run. That copy is
not part of the repository.

With these tests, ``signoff run signoff/ewc_top.toml --only mutants -j 2`` on
commit ``741f575`` (in ``make ci``) catches all 30 mutants drawn over all modules and 19
of the 20 in control logic. The survivor is ``ewc_victim_search.sv:487``, for
which the table above gives no possible test. On commits ``0167925`` and
``44dd4d7`` a mutant of the victim search's runner-up survived:
``!key.valid`` stuck at 1 where the second stage shortens the key of the first
stage's winner of slots 20 to 23, so that a runner-up there was never taken
and the prefetch took a later slot of the same count. ``replacement`` now
sweeps the victim and its runner-up over the slots (``victim_read_sweep``); a
scratch copy of the RTL of ``5afac7a`` with that key marked unusable fails the round with the
victim in slot 16 and the runner-up in slot 20, and passes the others. On
commit ``d54010e``, before the runner-up, the run caught 29 of 30 and 19 of 20,
with ``ewc_victim_search.sv:210`` (``recent_valid``, in the table above) also
surviving; the tied-spare mutant at line 305 of that commit is caught by
``replacement``.

With ``tied_slots`` forced to 0 one slot at a time in a scratch copy of the
RTL of commit ``cd2e690``, before the search's result became a spare,
``replacement`` failed for slot 2 (the re-predicted victims case) and for
slots 6 to 63, and passed for slots 0, 1 and 3 to 5. Slots 3 to 5 hold the
withheld prefetches of the tied-spare case. Slot 0 or 1 ties with the held
count only if its state changed inside the search window, because it would
otherwise rank ahead of the held slot or be the runner-up, and no case sets
that up. On the present RTL only slot 23 was forced so (it fails at 24
cycles); the re-predicted victims case checks the bound alone and would now
pass without its tie.

``make final-mutants SIGNOFF_JOBS=2`` on commit ``9252cfc``, before the five
repairs of *Toubkal-EWC specification*, section "RTL freeze and outlines",
caught 28 of 30 and 18 of 20, with the four survivors for which the table
gives no test: ``ewc_allocator.sv:349``, ``ewc_victim_search.sv:178``,
``ewc_directory.sv:86`` and ``ewc_victim_search.sv:282`` (line numbers of that
commit). It has not been run on the repaired RTL.
