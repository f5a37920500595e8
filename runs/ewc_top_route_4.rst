Top routed once from run 13's global route, to GDS
==================================================

Run 13's global route (265 overflow) was routed with ``flow/ewc_top/route.tcl``
of commit ``a08746a`` and ``ROUTE_ITERATIONS=0``, which stops the router after
its first round, at 14 threads. The ECO stage (no edits), the final views and
the GDS followed with the committed scripts, run by hand in the order that
``make top-gds`` runs them. This is a deliberately dirty database, made to get
the top's first sign-off run, flat timing and GDS. It is not a clean route.

Routing
-------

The round took 36 minutes at a peak of 25.7 GB and left 37,981 violations,
against 42,572 after the same round on run 12's packed placement (run
``ewc_top_route_3``). End-of-line keep-out on M2 is still the largest kind
(10,321). Violations in 40 x 25 um cells (``drc.rpt``, 33,594 markers):

::

    y\x      0    40    80   120   160   200   240   280   320   360   400   440
     50     26   106   744   906   963   896  1038   580   343   170   184     0
     25     36   413  1208  1348  2453  3354  2588  1647   776   257    97     0
      0     21    12   429   969  2886  2675  2161  1349   172    47     0     0

The spread placement moved violations out to x = 80 and 360 um, but the
band's centre still holds most of them. Run ``ewc_top_route_3`` showed that a
second round takes three quarters of such a count away. The ECO took 1.4
minutes, the final views 4.6 and the GDS 1 minute.

Timing on the extracted wires
-----------------------------

One corner a session (``flow/ewc_top/report.tcl`` on the final database, which
reads the final stage's SPEF as of this correction, see below):

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
     - worst register clock slew
   * - SS, functional
     - -373.2 ps
     - -155,207 ps (1,544 endpoints)
     - -128.4 ps
     - -11,735 ps
     - 339.1 ps
   * - TT, functional
     - -190.5 ps
     - -574 ps (16 endpoints)
     - -110.6 ps
     - -17,219 ps
     - 325.2 ps
   * - FF, functional
     - -125.8 ps
     - -233 ps (2 endpoints)
     - -103.6 ps
     - -28,692 ps
     - 321.6 ps

These equal sign-off's slack figures (run ``ewc_top_signoff_1``) and flat
timing's setup (run ``ewc_top_flat_1``). The worst setup path runs from the
directory's slot valid to the victim search, through an AOI21x1 driving 33 fF
at 444 ps of slew. Its capture register is clocked 143 ps before the launching
one, whose branch passes a clock gate. The worst hold paths run from the slices'
read data into the read return's column registers. No hold repair has been made
after the tree (the ECO stage is empty).

At the typical corner 931 register clock pins on 71 leaf nets are over the
60 ps limit, the worst 339 ps at the read return's column registers. Most of
those nets are leaves of the read return's column clocks, the merge's level
clocks and the fill engine's clock. The figure comes from a one-round route,
whose detours lengthen the leaf nets, so it shows where the tree is weakest
rather than what a finished route would give.

Correction
----------

The first version of this record gave -108.6 ps of setup at SS and a worst
clock slew of 16.3 ps at TT, from the same report. That session ran
``extract_parasitics`` but never read a SPEF, and OpenSTA takes wire parasitics
from SPEF alone, so those figures carried pin loads and no wire. The report now
reads the stage's SPEF (or writes one and reads it back) and lists unannotated
drivers. Rerun on the same database it gave the table above. The 179 ps of
clock slew that placement estimates showed for runs 12 and 13 was therefore not
an artifact of the estimate.
