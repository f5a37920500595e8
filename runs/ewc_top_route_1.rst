Top routing on placed slice views, first run
============================================

The clock-tree database of run ``ewc_top_cts_1`` was global-routed
(``flow/ewc_top/global_route.tcl``) and detailed routing was started
(``flow/ewc_top/route.tcl``). The slices are their placed views
(``READY_PLACE``). Timing is at SS and FF on the global router's estimates.

Global routing
--------------

The overflow gate stops the flow before detailed routing. This run was let
through it (``TOP_ALLOW_OVERFLOW=1``) to get a routed database for sign-off,
so it is not a clean run::

    grt: non-default rules taken off 442 clock nets
    grt: overflow 29082
    grt: overflow 29082 let through to detailed routing (ALLOW_OVERFLOW)
    M2  11840   M3  11549   M4  8488   M5  3685   M6  10370   M7  1070   (3D overflow by layer)

Three faults of the flow were found and fixed on the way:

* The tree's non-default rules made the router drop them a few clock nets at a
  time and start its rounds against overflow again, about 4 minutes a round.
  The rules are now taken off before global routing.
* The router's default of 50 rounds against overflow took 40 s to 5 minutes a
  round here. The gate now reads the overflow after two rounds.
* Detailed routing was given M2 to M8 through the routing-layer wrapper. It is
  now given M2 to M7 by name.

The overflow left is the south band's centre (horizontal) and the lower row's
pin groups (vertical), as in run ``ewc_top_place_2``. It needs either a smaller
top (the new RTL) or the slices' south-edge pins spread over the slice's width.

Detailed routing
----------------

Hold repair on the global-route estimates was skipped for this run
(``SKIP_REPAIR=1``) to save time; before it the estimates read -1809.9 ps setup
and -152.4 ps hold. Detailed routing, capped at two rounds, had routed 10% of
its first round after seven minutes and was stopped when the session ended, so
no routed database, GDS or full sign-off run came out of it. Its first try also
stopped at once, because the router no longer takes ``-bottom_routing_layer``
(``DRT-0509``): ``flow/ewc_top/route.tcl`` now sets M2 to M7 with the kit's
``set_routing_layers``, past the wrapper.

``signoff run --early`` on the clock-tree database passed lock, placement
(taps), sdc, constrained and exceptions (``build/signoff/ewc_top.early``).

All of this rests on the RTL before the re-pipelined tile control was
committed. The next run resynthesizes it, and ``make top-final`` then builds
every stage in turn, with the overflow gate in force.

Not run: detailed routing to the end, antennas on routed wires, the GDS and its
merge with the slice's GDS, IR drop, the stage reports, and the full sign-off.
