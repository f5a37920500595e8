Top clock leaves split by distance, not kept
============================================

Run 14 repeated run ``ewc_top_cts_13``'s clock-tree stage on its placed
database, in a scratch checkout at 8 threads, with one change to
``flow/ewc_top/clock.tcl``. The change is not in the committed flow.

Cause
-----

At the typical corner 289 register clock pins on 49 leaf nets read over
sign-off's 60 ps for ASAP7 in run 13. The tree builder reports clusters of up
to 20 registers within 40 um (CTS-0204), but where the floorplan fixes
registers in strips, such as the read return's column and output registers,
one leaf reached 127 um, and its own net repair then strung BUFx16f cells
along the longest leaves.

Change tried
------------

The tree was built without its net repair. Every ``clkbuf_leaf_*`` net whose
registers spread over more than 40 um (x and y extent added) was split into
groups of neighbouring registers, each driven by a BUFx4 at its centre, and
``repair_clock_nets`` ran afterwards. All groups of a split leaf got a buffer,
so that the leaf's own registers stay level.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - run 14
   * - leaves split, buffers
     - none
     - 93, 263
   * - register clock pins over 60 ps at the typical corner
     - 289 on 49 nets
     - 58 on 32 nets
   * - worst register clock slew at the typical corner
     - 178.8 ps
     - 164.2 ps (``ev_demand_fetch``)
   * - free registers' mean arrival at SS
     - 755.3 ps
     - 788.7 ps
   * - cells added by hold repair (the tool's own count)
     - 1,968 (77)
     - 2,422 (2,166)
   * - functional report at SS, placement parasitics
     - -119.4 ps, TNS -6,038 ps, 145 endpoints
     - -165.0 ps, TNS -13,524 ps, 200 endpoints
   * - setup at the typical corner
     - +14.1 ps
     - -32.3 ps

The split took most of the slew misses away, but the split leaves came about
one buffer later than the leaves beside them. Hold repair then put in 2,422
cells, 454 more than in run 13, and the failing endpoints moved to the fill engine's issue register,
the directory's slot counts and the AXI address registers (-150.8 ps). The
change was therefore left out. The groups that still miss hold three registers
or fewer each. Splitting only where a leaf misses the slew limit, or giving
every leaf of a tree the same added stage, are the next things to try.

Correction
----------

This record first compared 2,166 hold buffers with run 13's 77, the counts that
hold repair prints (RSZ-0032). Those counts are not the cells that it adds:
the cell count before and after the hold session rose by 1,968 in run 13,
2,422 in run 14 and 2,490 in run 12 (which printed 534). The split therefore
cost 454 hold cells, not 2,089, and its 46 ps of setup is the figure that
decided against it.
