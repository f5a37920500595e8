Top rebuilt on the merge pair's new select, leaves of eight, wires split at 100 um
==================================================================================

Run 17 built the top from synthesis to global routing with ``make top-grt
TOP_ALLOW_OVERFLOW=1`` at commit ``bcd5deb``, in a scratch checkout at 8
threads. Against run 13 it has the merge pair's priority-chain expert select,
clock leaves of eight registers rather than 20, and a 100 um wire limit in the
tree stage's ``repair_design``. The global-route stage repairs nothing, as in
run 13.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 13 (``ewc_top_cts_13``)
     - run 17
   * - cells after placement, after the tree stage's repairs, after hold repair
     - 46,973 / 48,968 / 50,936
     - 46,940 / 51,465 / 54,332
   * - setup at SS after hold repair, placement parasitics
     - -119.3 ps
     - -129.6 ps
   * - register clock arrival at SS (5% to 95%)
     - 725.5 to 800.3 ps
     - 729.9 to 798.2 ps
   * - global-route overflow after ten rounds
     - 265
     - 425
   * - setup at SS on the global route
     - -291.9 ps, TNS -63,332 ps, 1,066 endpoints
     - -328.7 ps, TNS -82,335 ps, 1,158 endpoints
   * - hold on the global route, SS and FF
     - -123.2 ps (SS)
     - -106.0 and -119.9 ps
   * - register clock pins over 60 ps at TT, global route's wires
     - 983 on 76 nets
     - 329 on 58 nets (290 ps worst)

The wire limit took the slices' scan inputs out of the worst paths. The worst
setup path now runs from the merge's input registers under slice 6 to the
second level's keys, through AO221 gates driving 16 to 30 fF of wire at about
100 ps each, and its capture register is clocked 73 ps before the launching
one. The overflow sits in the south band's centre (x = 200 to 320 um,
y = 25 to 75 um), as before, with about 3,400 more cells than run 13.

Leaves of eight cut the slew misses to a third, but the tree builder still
makes some leaves of eight registers 100 to 124 um wide in the fixed strips of
the merge's second level, the read return and the fill engine, so its cluster
diameter does not hold there. A split by distance after the tree (as tried in
run ``ewc_top_cts_14``) is still needed for those.

Run 18: the wire limit on the scan inputs alone
-----------------------------------------------

Run 18 repeated run 17's tree and global route from its placed database, with
the 100 um limit applied only to the 16 nets from port buffers to slice pins
(every other net held by dont_touch during that ``repair_design``, then a plain
``repair_design``). It is a trial, not in the committed flow.

.. list-table::
   :header-rows: 1

   * - figure
     - run 17
     - run 18
   * - cells after the tree stage's repairs
     - 51,465
     - 49,271
   * - setup at SS after hold repair, placement parasitics
     - -129.6 ps
     - -162.7 ps
   * - global-route overflow
     - 425
     - 433
   * - setup at SS on the global route
     - -328.7 ps, TNS -82,335 ps
     - -365.8 ps, TNS -70,359 ps
   * - hold on the global route, FF
     - -119.9 ps
     - -93.9 ps

The 2,200 buffers of the general wire limit do not cause the added overflow,
and they gain 37 ps of worst setup, so the limit stays in the flow. The
overflow's rise from run 13's 265 therefore comes with the leaves of eight or
with the placement of the new netlist; these runs do not tell which.

Not done
--------

No detailed route was started: the global route overflows and setup is
-328.7 ps. The three north-band event registers still arrive about 170 ps
after the mean (933 ps). Runtimes at 8 threads: synthesis 136 s, floorplan
54 s, global placement 878 s, placement 72 s, tree 574 s, hold repair 553 s,
global route 1,681 s.
