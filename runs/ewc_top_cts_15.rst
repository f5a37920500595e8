Top leaves of eight, wires split at 100 um, setup repair on the global route
============================================================================

Runs 15 and 16 repeated run ``ewc_top_cts_13``'s tree and global route on its
placed database, each in a scratch checkout at 8 threads. Both used
``clock_cluster_size`` 8 in place of 20 and a global-route stage that ran
``repair_timing -setup`` on the global route's parasitics, inside
``global_route -start_incremental`` and ``-end_incremental``, with the slow
corner alone. Run 16 also gave the tree stage's ``repair_design`` a maximum
wire length of 100 um. A first trial on run 13's own tree also ran
``repair_design`` at the global route.

Cause
-----

Run 13's global route read 983 register clock pins over 60 ps at the typical
corner, on leaves of 15 to 20 registers that span up to 127 um of a fixed
register strip, and -291.9 ps of setup at SS against -119.4 ps on placement
estimates. The worst endpoints were slice 3's and slice 7's scan inputs, whose
nets run 400 um from their port buffers at the west edge to pins at
x = 396 to 400 um (92 fF, 2 ns of slew on the global route).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - run 15
     - run 16
   * - cells after the tree, after setup repair, after hold repair
     - 48,968 / 50,936 (one step)
     - 48,976 / 49,395 / 51,614
     - 48,976 / 51,554 / 53,771
   * - setup at SS after hold repair, placement parasitics
     - -119.3 ps
     - -146.2 ps (counters' gate enable from ``ev_orphan_beat``)
     - -103.7 ps
   * - setup at SS on the global route, before its repair
     - -291.9 ps, TNS -63,332 ps, 1,066 endpoints
     - -507.6 ps, TNS -146,379 ps, 1,491 endpoints (slice 3's scan input)
     - -365.0 ps, TNS -194,091 ps, 1,568 endpoints (allocator)
   * - setup repair on the global route
     - ``repair_design`` had printed no pass after 45 min, stopped
     - stayed at -458.8 ps from pass 20 for 25 min, stopped
     - printed no pass after pass 0 in 10 min, stopped

The global-route stage writes its database only after its repair, so runs 15
and 16 left no global-route database, and their clock slew on the global
route's wires was not read. Run 16's wire limit removed slice 3's scan input
from the worst paths, but its 2,150 more buffers came with a worse global
route.

Kept and not kept
-----------------

Repair on the global route's parasitics is too slow at this size: none of the
three trials finished. The likely cause, not confirmed, is that each change
makes the incremental router rework the overflowing band. The committed
global-route stage therefore repairs nothing, as before. Leaves of eight and
the 100 um wire limit went into commit ``bcd5deb`` together with the merge
pair's RTL change, so that one rebuilt top (run 17) shows their global route
and clock slew. Whether the wire limit stays depends on that run's overflow.

At SS the three event registers that the placer puts in the north band
(``ev_prefetch``, ``ev_orphan_beat``, ``ev_demand_fetch``) are clocked 230 ps
after the mean, each alone on a long leaf of the free registers' tree, behind
four hold delay cells from ``axi_arready``. They set the worst setup path of
run 15 and the port-skew failure of sign-off (run ``ewc_top_signoff_2``), and
are not mended yet.
