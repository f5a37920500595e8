Repeaters kept off the slices, and a global route without overflow
===================================================================

Runs 48 and 49 rebuild the top from its tree stage on the RTL and floorplan of
commit ``4f6b188`` (run 47 of record ``ewc_top_grt_45``), with the flow
changes of commit ``130c8ca``. Synthesis, the floorplan and placement were
not run again, since their inputs had not changed. ``make top-grt THREADS=8``
was started on each.

Run 48: the tree stage
----------------------

Run 47's global route had overflowed on one net between two wire repeaters of
slice 3's fill strobe, which the legaliser had put 100 um apart in the column
channels on either side of slice 6. The slice's layout view blocks M1 to M6
and M7 runs vertically, so no horizontal wire can pass a slice. The tree stage
now looks for pin pairs whose two L-shaped routes both need a horizontal leg
across a slice, and moves the repeater of each to a free horizontal line (the
row channel or a band) on the shortest path through it
(``flow/ewc_top/channels.tcl``)::

    clock: after, core_clk at slow: 1244 port registers -30.0 to +34.5 ps from the mean of 739.5 ps, 2 beyond 30 ps, 0 beyond 55.6 ps
    channels: after the slew repair, pass 1, round 1: 2 blocked pin pairs, 2 repeaters moved
    channels: after the slew repair, legal: 0 blocked pin pairs
    clock: after setup repair, setup -108.5 ps
    channels: after the setup repair, legal: 0 blocked pin pairs
    clock: after hold repair, setup -105.5 ps, hold -4.3 ps

The two pairs were run 47's net (``wire16106`` at 242.0, 305.0 um to
``wire16105`` at 342.1, 281.7 um) and one more of the same kind beside slice
5. ``wire16105`` went to the row channel (241.5, 206.6 um). The same test on
run 47's placement found no such pair, so they come from the tree stage's slew
repair.

Run 48: the global route
------------------------

The first global route still overflowed by 7, this time without any net
across a slice. Each overflow was a hop of one routing cell from the column
channel between slices 1 and 2 into the cells that slice 2's west edge cuts
(x = 243.39 to 243.96 um), on sketch column nets and two north-band nets::

    grt: overflow 7
    grt: setup -121.4 ps, hold -14.1 ps
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The setup repair's incremental routes were started without
``-allow_congestion``, so each raised GRT-0232 on the overflow that the first
route had left, and the repair stalled as in run 47. The run was stopped. A second try routed the overflowing nets again ahead of the
repair, three rounds of 25 nets, and left the same 7 overflow. That step was
taken out again.

Run 49
------

Run 49 starts the repair's incremental routes with ``-allow_congestion`` (the
gates after the repair are unchanged) and routes with a layer adjustment of
0.18 on M2 to M6 instead of 0.22 in all three global route sessions::

    channels: ahead of the global route: 0 blocked pin pairs
    grt: overflow 13
    grt: setup -103.7 ps, hold 1.3 ps
    grt: after the setup repair, setup -42.5 ps, tns -600.7 ps
    grt: the incremental route warned of congestion (GRT-0115) and wrote no report of it
    grt: after the repair's routes, setup -65.7 ps, tns -1990.7 ps
    grt: 549 slew and 0 capacitance misses on the global route
    grt: overflow 0 after the slew repair's routes
    grt: 0 slew and 0 capacitance misses after the repair, 4999 slice nets freed for it
    grt: slow setup -60.1 ps, tns -1359.8 ps, hold -41.7 ps
    grt: after the hold repair's routes, slow setup -57.1 ps, hold 16.8 ps; typical setup 67.1 ps, hold 15.7 ps; fast setup 143.7 ps, hold 8.9 ps

The lower adjustment did not lower the first route's overflow (13 against 7),
but the repair now ran to its end. The worst setup endpoints after the
repair's routes::

    -65.7  scan_out[15]
    -58.8  u_tile_control.u_directory.g_slot[37].u_tag_gate.u_icg/ENA
    -52.6  u_tile_control.u_directory.g_slot[31].u_tag_gate.u_icg/ENA
    -49.4  scan_out[14]

.. list-table:: Global route after the hold repair, against run 46 (same RTL, before the pin move)
   :header-rows: 1

   * - Figure
     - Run 46
     - Run 49
   * - Setup at SS
     - -185.5 ps
     - -57.1 ps
   * - Hold at SS, TT, FF
     - +20.5, +15.4, -8.0 ps
     - +16.8, +15.7, +8.9 ps
   * - Slew misses after the slew repair
     - 5
     - 0
   * - Overflow at the gates
     - 0
     - 0

Guides inside a slice
~~~~~~~~~~~~~~~~~~~~~

The slew and hold sessions read no overflow, but they start from the saved
route, and the routing session's last incremental route had warned of
congestion without a report. A count of the saved guides found two nets with
an M6 guide inside slice 2, 2.6 um from its west edge
(``flow/ewc_top/guides.tcl``)::

    guides:     slice_sk_data_208__column22221 on M6 inside u_slice2 at (246.24 107.73) to (246.81 108.30)
    guides:     slice_sk_data_204__column22205 on M6 inside u_slice2 at (246.24 113.43) to (246.81 114.00)

Both are sketch column nets. Their route leaves the south band on M7 in the
routing cells over slice 2's west edge, jogs three cells east on M6 inside the
slice at y = 108 and 114 um, and goes on up on M7. M7 over the slice's sketch
pins (x = 246.6 to 271.1 um) carries the column's 256 sketch nets and the
upper slices' read data. Routing the two nets again in an incremental route of
their own, with the 186 nets on M7 within 15 um of them, gave the same guides
in three rounds, and that step is not in the flow. The detailed route was
started on this database with the two guides in it.

Run 49: the detailed route
--------------------------

``make top-route THREADS=8`` took 7,844 s and 20 rounds::

    [INFO DRT-0199]   Number of violations = 43803.
    [INFO DRT-0199]   Number of violations = 10958.
    [INFO DRT-0199]   Number of violations = 658.
    [INFO DRT-0199]   Number of violations = 123.
    route: 24 violations after detailed routing

.. list-table:: Violations left
   :header-rows: 1

   * - Kind
     - Count
     - Nets
   * - Short into slice 2 (M2 to M6)
     - 13
     - ``slice_sk_data_204``, ``205`` and ``208`` of column 2
   * - Metal spacing and end-of-line spacing on M6 against a slice
     - 11
     - five nets along the east edges of slices 2 and 3, and the supplies

The three shorts are the two nets with guides inside slice 2 and a third whose
guide stood in the cell that the slice's edge cuts. The flow's reports on the
extracted wires (``route/reports``)::

    func, slow:    setup_wns -85.0  setup_tns -5776.1  hold_wns -10.5  setup_violations 262
    func, typical: setup_wns 124.6  hold_wns -20.6
    func, fast:    setup_wns 179.5  hold_wns -28.8
    shift, slow:   setup_wns 93.2   hold_wns -561.6  hold_tns -1334588.0
    clock_slew_max 220.4 at slice_sk_valid[6]$_SDFF_PN0_/CLK (typical)

Shift mode
~~~~~~~~~~

Every shift-mode hold miss came from ``scan_en``, whose minimum input delay
was 0 against both clocks. Against ``fabric_clk``, whose tree arrives at
220 ps in this mode, the arrival reaches core flops clocked at about 880 ps::

    Startpoint: scan_en (input port clocked by fabric_clk)
    Endpoint: u_read_return.column_q[90]$_SDFF_PN0_
      220.0  220.0   clock network delay (propagated)
      332.3   data arrival time
      879.3  879.3   clock network delay (propagated)
     -561.6   slack (VIOLATED)

With the minimum taken against ``core_clk`` alone (commit ``68683b2``) the
same route reads -31.4 ps of hold in shift mode (TNS -64.2 ps): one test
enable pin of a register clocked 129 ps after the mean, and slice 5's result
scores into the merge's input registers (-10.5 ps), which miss in functional
mode too. The flow's repairs give the test enables the functional budget of
444 ps at both limits, so none of them repairs the first.

Run 49: the ECO
---------------

``make top-eco THREADS=8`` repaired the route's misses on estimated new nets
and split the three shorted nets::

    eco: routed wires, setup -85.0 ps at the slow corner, hold -10.5 ps at the slow, -20.6 ps at the typical, -28.8 ps at the fast corner
    eco: after repair, new nets estimated, setup 0.2 ps at the slow corner, hold 2.4 ps at the slow, 7.3 ps at the typical, 0.9 ps at the fast corner
    eco: 3 nets shorted into a slice, 3 split ahead of it
    eco: 1258 new or changed cells, 1327 nets torn up
    guides: after the incremental global route, 71 guides inside a slice on 30 nets
    Error: eco.tcl, 15 eco: overflow unknown (congestion without a report) left on the incremental global route

The incremental route of the 1,327 torn-up nets warned of congestion, and 30
nets got M4 or M6 guides in the cells within 3.5 um of a slice's east or west
edge: 19 of the ECO's own new nets, ten read data nets and one result net. The
three split sketch nets had none. Routed again alone in a session of their
own, on the routed database, the eleven read data and result nets got no such
guide, so the ECO's guides come from the congestion of its own incremental
route. The unsplit sketch nets kept theirs there too. The stage stopped at its
gate, as it should.

Not checked in this record: sign-off of any of these databases, the cause of
the first route's overflow at slice 2's west edge, and an ECO route that
passes its gate.
