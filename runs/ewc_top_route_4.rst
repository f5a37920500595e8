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

One corner a session (``flow/ewc_top/report.tcl`` on the final database):

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
     - worst register clock slew
   * - SS, functional
     - -108.6 ps
     - -1,862 ps (24 endpoints)
     - -160.8 ps
     - -165,783 ps
     - 22.9 ps
   * - TT, functional
     - +86.2 ps
     - 0
     - -132.4 ps
     - -151,765 ps
     - 16.3 ps
   * - FF, functional
     - +193.4 ps
     - 0
     - -117.1 ps
     - -148,387 ps
     - 13.1 ps
   * - SS, shift
     - +472.4 ps
     - 0
     - -72.4 ps
     - -377 ps
     - 22.9 ps

The worst setup endpoints are the fill engine's entry data registers in the
north band (-108.6 ps). Hold fails on thousands of endpoints, the worst from the
fill data registers into slice 7's fill pins. No hold repair has been made
after the tree (the ECO stage is empty). On the extracted tree the worst
register clock slew is 16.3 ps at the typical corner, so the 178.8 ps read on
placement estimates (runs 12 and 13) came from the estimate, not the tree.

The final stage's own report, which reads the written SPEF, gave -373.2 ps of
setup at SS (the directory's slot valid to the victim search, through an
AOI21x1 driving 33 fF at 444 ps of slew) and -103.6 ps of hold at FF. Flat
timing (run ``ewc_top_flat_1``) and sign-off (run ``ewc_top_signoff_1``), which
extracts afresh, read the same figures. The one-corner report above, which
extracts inside its own session, does not see that path, and why its
extraction differs was not found. Its setup figures understate the misses and
are kept here only as read.
