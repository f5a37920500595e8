Hold repair on the global route, the first detailed route of the present flow, and the read channel's pins
==========================================================================================================

Run 36 starts from run 33's tree (record ``ewc_top_cts_31``; run 34 used the same
tree) and repeats the global route with the setup repair left without buffer
removal (commit ``5b930b8``), then adds a hold repair on the global route
(commits ``62f46f1`` and ``68d435a``) and routes in detail. Run 37 is a trial
from the floorplan on a branch. All runs are at 8 threads.

Run 36: global route without buffer removal
-------------------------------------------

The setup repair's incremental route passed this time, with no overflow left::

    grt: overflow 2
    grt: setup -124.1 ps, hold -4.2 ps
    [INFO RSZ-0040] Inserted 119 buffers.
    [INFO RSZ-0051] Resized 117 instances: 117 up, 0 up match, 0 down, 0 VT
    grt: overflow 0 after the repair's routes
    grt: after repair, setup -140.3 ps, hold -14.0 ps
    grt: 361 slew and 1 capacitance misses on the global route
    grt: overflow 0 after the slew repair's routes
    grt: 0 slew and 0 capacitance misses after the repair, 5015 slice nets freed for it
    grt: slow setup -118.1 ps, tns -1361.4 ps, hold -14.0 ps

The two sessions took 1,037 s and 232 s. Against run 34 on the same tree, setup
on the global route went from -141.0 to -118.1 ps and TNS from -2,409 to -1,361
ps. The setup figure still reads worse after the setup repair's incremental
route than before it (-124.1 to -140.3 ps), and the slew repair's session then
reads it better; this is not traced.

Hold repair on the global route
-------------------------------

The tree stage repairs hold on the placement's estimates, and on run 30's global
route 476 endpoints still missed hold at FF. An ECO that mended such misses on run
28's detailed route grew to 3,163 changed cells and did not finish its
incremental route (record ``ewc_top_cts_31``). A new stage, ``grt_hold``
(``flow/ewc_top/global_route_hold.tcl``), repairs hold at SS and FF on the saved
global route in a session of its own, with the slice bus nets freed as for the
slew repair, routes the changes incrementally and holds the result to no
overflow. The detailed route starts from its database.

Its first run legalised with mirroring, as the tree stage does. That mirrored
22,624 cells under routes already made, and setup went from -118.1 to -131.2 ps
across the stage, so mirroring was taken out (commit ``68d435a``) and the stage
was run again::

    grt: hold repair's start, slow setup -118.1 ps, hold -14.0 ps; fast setup 115.8 ps, hold -17.4 ps
    [INFO RSZ-0046] Found 394 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 107 hold buffers.
    grt: overflow 0 after the hold repair's routes
    grt: after the hold repair's routes, slow setup -118.1 ps, hold 12.3 ps; fast setup 115.8 ps, hold 10.0 ps
    grt: 0 slew and 0 capacitance misses after the hold repair

It took 237 s. TNS at SS stayed at -1,360 ps.

The worst endpoints on its database, at SS on the global route's wires::

    -118.1  ev_orphan_beat -> u_counters.g_counter[*].u_high_gate.u_icg/ENA
    -109.3  axi_rid[*] -> u_tile_control.u_fill_engine.issued[*] (5 endpoints)
     -89.6  ev_axi_error -> u_counters.g_counter[*].u_high_gate.u_icg/ENA
     -78.4  u_slice*/scan_out -> scan_out (3 endpoints)
     -22.7  victim search held_tag -> directory tag clock-gate enables (25 endpoints)
     -18.9  slice_rd_valid -> fill engine clock-gate enable (2 endpoints)

* The event registers' paths are run 34's: their leaf is fed from the south band
  through wire repeaters.
* ``axi_rid`` enters at the west end of the north edge (x = 7 to 12 um), with
  the first half of the read data, and the burst table ``issued`` stands at the
  centre of the north band (x = 240.7 um). The path spends 207 ps in port
  buffers and 170 um of wire before seven gates of logic.
* ``scan_out[15]`` leaves slice 7, the east end of the upper row, at 924.8 ps
  and crosses the die along the middle channel to the west edge through ten
  repeaters, 587 ps of wire and buffers against a budget that leaves about 509
  ps for them.

Run 36: detailed route
----------------------

The detailed route took 8,584 s at 8 threads and converged to one violation::

    [INFO DRT-0199]   Number of violations = 6427.   (round 1)
    [INFO DRT-0199]   Number of violations = 4675.   (round 2)
    [INFO DRT-0199]   Number of violations = 147.    (round 3)
    [INFO DRT-0199]   Number of violations = 36.     (round 4)
    [INFO DRT-0199]   Number of violations = 1.      (rounds 7 to 20)
    route: 1 violations after detailed routing

    violation type: Short
        srcs: net:slice_sk_data_254__column32424 inst:u_slice3
        bbox = (350.8210, 115.2000) - (350.8910, 115.2320) on Layer M6

The short is a sketch column net routed into slice 3, the kind of violation that
run 28 left at slice 2. The stage's reports on the extracted route, in
functional mode unless named, as they read it with the constraints read before
the SPEF (the port paths' figures are corrected below):

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
   * - SS
     - -104.1 ps (200 endpoints)
     - -4,326.1 ps
     - -5.2 ps
     - -10.3 ps
   * - TT
     - +60.7 ps
     - 0
     - -49.7 ps
     - -9,097.0 ps
   * - FF
     - +159.2 ps
     - 0
     - -30.1 ps
     - -1,950.4 ps
   * - SS, shift mode
     - +159.5 ps
     - 0
     - -29.6 ps
     - -93.3 ps

The stage's reports read the constraints before the SPEF (``flow/ewc_top/report.tcl``
until commit ``4762f5c``). The constraints choose the register that the port
budgets count from by its clock arrival when they are read, so the reports
counted port paths from a register chosen by arrivals without wires, about 40
ps early at TT. A session on the same route and SPEF with TT alone showed it::

    constraints read after the SPEF:   hold at TT -19.6 ps (sk_valid into sk_valid_q -10.6 ps)
    constraints read before the SPEF:  hold at TT -49.7 ps

So the routed hold is -5.2, -19.6 and -30.1 ps at SS, TT and FF, as the ECO's
session (SPEF first) reads it below, and the reports' TT and shift-mode figures
above overstate the port paths' misses. The reports now read the constraints
last. Every repair stage of the flow reads them before it estimates its wires
(the tree, the global route's sessions and the hold repair on it), so its port
budgets count from such a register as well; that is not changed yet. TT hold is
still a miss, and the ECO now repairs at TT as well (commit ``39ec11a``).

Run 37: the read channel's control pins at the centre (trial, not kept)
-----------------------------------------------------------------------

Run 37 ran on a branch from the floorplan at 8 threads, with three changes
against run 36's flow:

* the read channel's control pins (``axi_rvalid``, ``axi_rready``,
  ``axi_rid``, ``axi_rresp``, ``axi_rlast``) moved from the west end of the
  north edge to its centre, beside the read address pins, above the fill
  engine's control registers; the read data keeps both sides;
* run 35's change to the tree stage: registers more than 100 ps behind the mean
  join the port register balance;
* the hold repair on the global route, as in run 36.

.. list-table::
   :header-rows: 1

   * - figure
     - run 36 (run 33's tree)
     - run 37
   * - core_clk registers' mean arrival after the tree (SS)
     - 748.9 ps (port registers' mean on the global route)
     - 810.9 ps
   * - tree stage's hold repair
     - 2,284 buffers (run 30), setup -105.0 ps, hold +0.2 ps
     - 2,834 buffers, setup -137.0 ps, hold -7.2 ps
   * - first global route: overflow, setup, hold at SS
     - 2, -124.1 ps, -4.2 ps
     - 0, -184.6 ps, -112.1 ps
   * - after the setup and slew repairs
     - -118.1 ps, TNS -1,361 ps
     - -142.9 ps, TNS -2,835 ps
   * - after the hold repair on the global route
     - -118.1 ps, TNS -1,360 ps; 107 hold buffers; hold +12.3 ps (SS), +10.0 ps (FF)
     - -141.7 ps, TNS -3,571 ps; 373 hold buffers; hold +10.5 ps (SS), -9.4 ps (FF)

Its worst endpoints on the hold repair's database::

    -142.9  u_slice*/scan_out -> scan_out (4 endpoints)
     -89.2  merge input score -> level-1 second_expert (3 endpoints)
     -68.0  axi_rid[*] -> u_tile_control.u_fill_engine.issued[*] (5 endpoints)
     -50.5  merge input score -> level-1 second_key (23 endpoints)
     -45.8  directory valid_q -> slot clock-gate enables (11 endpoints)
     -33.9  ev_demand_fetch, ev_prefetch -> counters' upper-half clock gates

* The event registers' paths into the counters' clock gates went from -118.1
  and -89.6 ps to -33.9 and -21.7 ps, as in run 35.
* ``axi_rid`` now reaches the burst table without the 170 um of wire, but the
  path still misses by 68.0 ps: the hold repairs put a BUFx2 and an
  ``HB4xp67`` delay cell on the port's net ahead of all six loads, 149 ps on
  the setup path. The hold repair on the global route added 735 ps of TNS at
  SS in this run, against none in run 36.
* Slice 7's scan output misses by 142.9 ps. The tree target for the slice pins
  rose with the mean (579.1 ps), so slice 7's clock pin arrived 61 ps later than
  in run 36, while the scan output's 40% budget counts from the mean.
* The merge's level-1 paths and the directory's clock-gate enables, which met
  or nearly met on run 36's tree, miss by 45 to 89 ps here: the new placement
  and tree moved them.

The trial is worse overall, and the pin change cannot be judged apart from the
new placement and tree that came with it. It is kept on its branch and not in
the flow. What it shows: the event registers' paths are mended by the late
register balance, the read ID path needs its hold delay off the shared port
net as well as the shorter wire, and the scan outputs of the far slices need
about 80 to 140 ps that a repeated wire across the die cannot give within the
40% budget of the specification's pin plan.

Run 36: ECO on the routed database
----------------------------------

The ECO stage first ran with hold at SS and FF, as before, and was stopped in its
setup repair once the routed reports above showed the TT misses; it was started
again with TT loaded as well (commit ``39ec11a``). With three corners loaded, the
ECO's own view of the routed wires reads TT hold at -19.6 ps, where the stage's
report read -49.7 ps with its constraints read before the SPEF (see above);
read after it, TT alone reads -19.6 ps too::

    eco: routed wires, setup -104.1 ps at the slow corner, hold -5.2 ps at the slow, -19.6 ps at the typical, -30.1 ps at the fast corner
    [INFO RSZ-0034] Found 266 slew violations.
    [INFO RSZ-0038] Inserted 272 buffers in 265 nets.
    [INFO RSZ-0094] Found 156 endpoints with setup violations.
    [INFO RSZ-0051] Resized 115 instances: 11 up, 0 up match, 0 down, 104 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 886 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1124 hold buffers.
    eco: 43 delay cells in front of endpoints still short, 0 left
    eco: after repair, new nets estimated, setup -8.6 ps at the slow corner, hold 23.3 ps at the slow, 14.0 ps at the typical, -11.0 ps at the fast corner
    eco: 1544 new or changed cells, 1483 nets torn up
    eco: 1 nets with routing violations torn up
    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    eco: overflow 0 on the incremental global route

The repair took setup from -104.1 to -8.6 ps on estimated new nets, with 272 slew
buffers, 104 threshold swaps and 1,124 hold buffers. Legalisation moved one cell
47.5 um.

The incremental global route warned of congestion, yet the gate read no
overflow: the router writes no congestion report in its incremental mode, and
the gate took a missing report for none. The same warning stands in run 36's
global route session after its setup repair's incremental route, whose gate
line also reads 0; the slew and hold sessions, whose gates passed run 36 to the
detailed route, gave no such warning. Commit ``f4834b5`` keeps each incremental
route's output beside its report and counts the warning without a report as
overflow of unknown size, which stops the stage; the self-test has a case for it.

The ECO's detailed route then ran its first round over the die (about 65
minutes), which ended with 19,150 violations; the second round left 876, and the
third stood at 769 at 40% of it when this record was written, about 110 minutes
into the route. Run 28's ECO route stood at about 710 from its fifth round. The
session ended before the route did, so its result, and a sign-off run on it,
are left to the next session.

Read later from the stage's logs: the router stopped right there, at 40% of its
third round, with DRT-1231 on ``u_tile_control.u_victim_search.level16_q[58]``'s
SI pin, and the stage had started its second route when the session ended. The
ECO was run again to its end as run 39 (record ``ewc_top_eco_39``).

What was not run
----------------

* No sign-off run on run 36: the ECO's route had not ended.
* The hold repair on the global route with TT loaded (commit ``f4834b5``) ran
  once outside the flow, at 4 threads on run 36's global route, as a check of
  the stage: it found the same 394 endpoints, inserted the same 107 buffers
  and read TT hold from -13.8 to +16.0 ps, setup unchanged.
* The final revision's global route and everything after it.
