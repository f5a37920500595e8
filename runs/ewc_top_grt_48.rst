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

Not checked in this record: the detailed route, extraction and sign-off, and
the cause of the first route's overflow at slice 2's west edge.
