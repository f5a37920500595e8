First sign-off run of the top
=============================

``signoff run signoff/ewc_top.toml -j 5`` ran on the final database and GDS of
run ``ewc_top_route_4`` (a route of one round, 37,981 routing violations) with
the configuration of commit ``41b4584``, which had no crossing, structure or
pending entries for the top's layout checks yet. The run is a first picture of
the top, not a candidate for sign-off.

Results
-------

Checks in the order they ended (time from the start of the run):

.. list-table::
   :header-rows: 1

   * - check
     - result
     - what failed
   * - lock, size, design, equiv, bench, placement, coverage, gatesim, grid,
       mutants, macros, parasitics, corners, power
     - PASS
     -
   * - antenna, rebuilt, frozen
     - N/A
     - no antenna rules in the kit, nothing listed
   * - structure (132 s)
     - FAIL
     - 24 constant outputs and 20 unread inputs not listed
   * - crossings (927 s)
     - FAIL
     - 380 crossings not listed
   * - rtl (2,085 s)
     - FAIL
     - 172 of 8,854 registers' next states differ from the RTL
   * - lvs (2,286 s)
     - FAIL
     - 1,830 shorts, VDD to VSS among them
   * - electrical (6,119 s)
     - FAIL
     - slew over 320 ps on 2,410 pins at SS (1.534 ns worst, at a merge input
       register), capacitance on 3 pins
   * - slack (6,124 s)
     - FAIL
     - setup -373.2 ps at SS (1,566 of 21,785 endpoints, -155.7 ns in all);
       hold -128.4, -110.6 and -103.6 ps at SS, TT and FF (339, 525 and 942
       endpoints)

Routing, drc, ir, clocks, sdc, constrained and exceptions had not ended after
110 minutes, when this record was written, and their verdicts were not read.
The worst slack in sign-off's timing reports, functional mode:

.. list-table::
   :header-rows: 1

   * - corner
     - worst setup
     - worst hold
   * - SS
     - -373.2 ps
     - -128.4 ps
   * - TT
     - -201.3 ps
     - -110.6 ps
   * - FF
     - -137.7 ps
     - -103.6 ps

The worst setup path at SS is the one that the final report and flat timing
show (the directory's slot valid to the victim search). At TT and FF the worst
setup path is the scan input from port ``scan_in[7]`` to slice 3, whose net the
tree stage now repairs. The worst hold paths run from the slices' read-data
outputs into the read return's column registers. The slew misses follow the
one-round route's detours.

Structure and crossings
-----------------------

Both failed only on entries that the configuration did not list yet. The
constant outputs are the AXI burst fields (ARLEN, ARSIZE, ARBURST), the ten
tile-aligned address bits and ARID[3]. The unread inputs are the AHB byte
address, HSIZE, HTRANS[0] and the request's reserved bits 23:10. The crossings
are the three toggle handshakes of the configuration, gate-row and
register-read paths, the data they qualify and the two reset synchronisers.
Commit ``f30c5fb`` lists them with their reasons, and ``signoff run --only
structure`` and ``--only crossings`` on the same database then passed.

RTL comparison
--------------

The ``rtl`` check compares the final netlist with the RTL register by
register. It found 133 registers that differ, 69 undecided and 39 without a
partner, all in the merge's second level (``level2_score_q``,
``level2_expert_q``), the victim search's last levels (``level16_q``,
``level4_q``) and the prediction outputs (``pred_experts``). Synthesis kept 41
of the 48 ``level2_expert_q`` bits. ``equiv`` (final netlist against the
synthesized one) passed, and the bench passed on the RTL and, in ``gatesim``,
on both netlists. The cause was not found in this run: it may be a register
equivalence that synthesis used and that the comparison from arbitrary
matching states does not see, or a real difference that the bench does not
reach.

LVS
---

The kit has no LVS deck, so the check traced the GDS's metal to the cells'
pins. The 1,830 shorts are what one routing round leaves (3,395 shorts on M2
alone in the router's own count), VDD to VSS among them. They say nothing yet
about the flow beyond routing.
