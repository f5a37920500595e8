Run 57: the base top rebuilt from an empty build folder, and useful skew on the final top's tree
================================================================================================

Run 57 rebuilt the slice and both tops from an empty build folder, on the
RTL of ``c78aff4`` with the flow of ``741f575`` up to the detailed route. The
ECO stage carries the mends of ``0e6f4bf`` (the route report's nets taken by
their drivers before the repairs), and the route stage's reports read the
extraction session's SPEF (``f5d7f05``). The slice came out as before and
signed off again (record ``ewc_slice_signoff_9``).

Base top
--------

``make top-final THREADS=8``. Stage times: synthesis 60 s, floorplan 26 s,
placement 380 s, clock tree 1,071 s, its hold repair 361 s, global route with
its setup repair 3,031 s, slew repair 232 s, hold repair on the global route
594 s.

The tree stage repeated run 56's figures, but the global route did not::

    clock: after setup repair, setup -48.3 ps                      (run 56: -48.3 ps)
    clock: after hold repair, setup -45.8 ps, hold -8.5 ps         (run 56: -45.6 ps, -8.6 ps)
    grt: overflow 6                                                (run 56: 0)
    grt: setup -234.2 ps, hold -26.2 ps                            (run 56: -175.8 ps)
    grt: after the setup repair, setup -136.3 ps                   (run 56: -48.8 ps)
    grt: after the repair's routes, setup -243.5 ps                (run 56: -88.0 ps)
    grt: after the hold repair's routes, slow setup -236.3 ps, hold 14.3 ps;
         typical setup 97.0 ps, hold 15.7 ps; fast setup 159.2 ps, hold 9.2 ps

The same inputs at the same thread count gave a tree-stage hold repair that
differs by 0.2 ps, and from there a global route with 6 overflows where run 56
had none, and a setup figure 148 ps worse after the repairs. The flow is
therefore not repeatable from the hold repair on, and a single run's global
route figure does not show what the flow gives. The worst endpoints after the
hold repair are the victim search's first stage, as in every run since 53::

    grt:     u_tile_control.u_victim_search.level16_q[1][64]$_DFF_P_/D -136.3
    grt:     u_tile_control.u_victim_search.runner16[43]$_DFF_P_/D -135.8
    grt:     u_tile_control.u_victim_search.runner16[38]$_DFF_P_/D -134.3

(setup before the repair's routes, as the global route's list prints it).

Detailed route
--------------

The detailed route took 7,440 s at 8 threads, 20 rounds (51,421 violations
after round 0, 12,245 after round 1, 537 after round 3, 7 after the last). The
7 left are five shorts of ``slice_sk_data_217__column22261`` into slice 2 on M2
to M6 and one M6 short of ``slice_sk_data_212__column22241`` there, both at
x = 243.7 um, and one M6 spacing marker of ``net24920`` beside slice 2. The
antenna check found nothing.

.. image:: ewc_top_route_57.png

*Run 57 after the detailed route: the eight slices as frames, the top's logic
in the south band.*

The route stage's reports now read the SPEF of the extraction session (70 s),
the same that the ECO reads, and give the ECO's own first figures::

    report: ewc_top route, func mode, corner slow      setup_wns -280.2  setup_tns -67351.4  hold_wns -12.6  setup_violations 1288
    report: ewc_top route, func mode, corner typical   setup_wns 44.8    hold_wns -8.0
    report: ewc_top route, func mode, corner fast      setup_wns 159.9   hold_wns -18.2
    report: ewc_top route, shift mode, corner slow     setup_wns 118.4   hold_wns -12.6
    report: clock_slew_max 236.6 at g_slice_reset[3].reset_copy_q$_DFF_P_/CLK, over 9412 register clock pins (SS; 230.1 at TT)
    eco: routed wires, setup -280.2 ps at the slow corner, hold -12.6 ps at the slow, -8.0 ps at the typical, -18.2 ps at the fast corner

The worst setup path no longer ends in the victim search. It runs from the
merge's ``level2_score_q[58]``, clocked at 882.9 ps, to ``pred_experts[21]``,
clocked at 757.9 ps: 125 ps of skew against the path, a 196.6 ps wire buffer
(``wire18551``, BUFx16f into 15.3 fF) and an AOI21x1 whose output slews 249 ps.
The clock slew at the slices' reset copies (236.6 ps) is over sign-off's 60 ps
at TT, as on run 49's route.

ECO
---

The ECO took the route report's three nets by their drivers before its
repairs, and after them found the two nets shorted into slice 2 again by
their drivers (the lookup by name had stopped run 56's ECO here)::

    eco: 3 nets with routing violations, 2 of them shorted into a slice
    eco: routed wires, setup -280.2 ps at the slow corner, hold -12.6 ps at the slow, -8.0 ps at the typical, -18.2 ps at the fast corner
    eco: delay cell pass 1, 21 endpoints short
    eco: after repair, new nets estimated, setup -51.7 ps at the slow corner, hold 2.5 ps at the slow, 4.1 ps at the typical, 0.8 ps at the fast corner
    guides: slice_sk_data_217__column22261 split ahead of u_slice2, 1 loads on a buffer at 238.6 206.4
    guides: slice_sk_data_212__column22241 split ahead of u_slice2, 1 loads on a buffer at 238.6 206.4
    eco: 2 nets shorted into a slice, 2 split ahead of it
    eco: 1888 new or changed cells, 2678 nets torn up

The slew repair put in 223 buffers, and the setup repair (143 buffers, 659
resizes, 586 of them to a lower Vt) ended at +0.3 ps with the new nets
estimated. The hold repair (42 buffers, 940 endpoints at the start, RSZ-0064
at -12.6 ps) and the 21 delay cells in front of the endpoints it left then
brought setup back to -51.7 ps. The first pass of delay cells checks no setup
slack at its endpoints, and on run 56's route the same steps had kept setup at
+0.1 ps; which endpoints lost it here was not read.

The stage then stopped at its overflow gate, after the incremental global
route, and wrote no database::

    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    eco: overflow unknown (congestion without a report) on the incremental global route
    guides: after the incremental global route, 42 guides inside a slice on 16 nets
    Error: eco.tcl, 15 eco: overflow unknown (congestion without a report) left on the incremental global route

The 16 nets with M6 guides inside a slice are seven read-data nets
(``slice_rd_data[1234]``, ``[1246]``, ``[1271]`` and ``[1278]`` inside slice 0,
``[1510]``, ``[1511]`` and ``[1530]`` inside slice 1) and nine new nets of the
repairs (``net26518`` to ``net26605``, inside slice 0). The routed database had
no guide inside a slice before the ECO. As in run 49's ECO, the incremental
route of the repairs' cells found no room over the lower slices for nets that
the repairs had moved, and the flow gives no report of where. Which repair
made those nets, and whether a gate on the read-data nets' repair (they are
left untouched on the global route) would keep them, was not examined.

Final top: tree stage and a useful-skew trial
---------------------------------------------

``make final-cts THREADS=6`` (floorplan held to run 57's) repeated the final
revision's earlier tree stage exactly: port registers -28.1 to +30.7 ps from a
mean of 796.4 ps, -181.9 ps after the setup repair (stuck on
``runner16[12]``), -178.2 ps setup and +7.9 ps hold in the functional report,
1,537 endpoints. Its global route was not run again.

The mean clock arrival is 796.4 ps against 717.3 ps in the base top, and the
worst paths start at registers clocked late and end at registers of the
victim search's first stage clocked early. A scratch script, outside the
repository, delayed the clock of each register whose input still missed setup
after the tree stage's setup repair, where the paths that the register
launches had room and its own hold slack allowed it. It used the port
balance's delay chains (BUFx2, 15 ps a stage, one chain for the delayed
registers of a leaf, up to 8 stages), kept 15 ps of room on each side, and
left port registers alone. On the tree stage's database after its setup
repair::

    trial: before: worst_slack_cmd -178.2, paths worst -178.2, 1258 failing, TNS -67750.3
    skew: pass 1, 1258 endpoints short, 986 registers on 264 leaves delayed by 612 buffers, 272 left as they are
    skew: pass 2, 635 endpoints short, 281 registers on 114 leaves delayed by 166 buffers, 354 left as they are
    skew: pass 3, 476 endpoints short, 99 registers on 54 leaves delayed by 73 buffers, 377 left as they are
    trial: after skew: worst_slack_cmd -168.6, paths worst -168.6, 410 failing, TNS -23212.7

The worst slack as the timer reports it now agrees with the worst path, unlike
the trial of run 56. The skew took two thirds of the failing endpoints and TNS,
but the worst path barely moved: it runs from ``ev_read`` through 20 cells to
``level16_q[1][79]``, whose clock was not delayed, the last 117 ps a
wire buffer driving 40.9 fF to a register input with a 354 ps slew. A setup
repair started after the skew made no step in 50 minutes (one line at
-168.6 ps, the timer busy in its required-time search) and was stopped. The
trial ran on placement estimates, without the hold repair, and did not look at
the new chains' clock slew; it is not in the flow.

Not run
-------

The final top's global and detailed route, and any sign-off run of either top.
