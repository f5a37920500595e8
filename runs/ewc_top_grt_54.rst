Victim search's runner-up, scan ports on the east edge, and run 53's detailed route
===================================================================================

This record holds the detailed route of run 53 (record ``ewc_top_grt_50``),
run 54, which lays the top out again on the victim search that leaves a
READ's slot out and keeps a runner-up beside its spare (``0167925``), and run
55, a trial of the scan ports of the eastern slices on the east edge. Figures
are the flow's own reports at SS unless a corner is named; no sign-off run was
made of any of these databases.

Run 53: detailed route, stopped
-------------------------------

``make top-route THREADS=8`` on run 53's global route (RTL of ``12c4ea4``,
flow of ``d54010e``). Violations after each round::

    round 0   54,041
    round 1   17,322
    round 2   13,635
    round 3    3,505
    round 4    3,087
    round 5    3,034
    round 6    2,972
    round 7    2,970

It was stopped by hand in round 8 (about 2 h 20 min in), since it had stopped
converging and its RTL had been replaced. Of the 2,643 markers in the router's
report after round 5, 2,581 lie at x = 20 to 30 um and y = 40 to 210 um: in
the west band, along the west edges of slices 0 and 4 (x = 29.376 um). They
are mostly shorts and end-of-line spacing on M3 (910 shorts) and M5 (457) of
vertical wires on the last tracks before the slice's obstruction, and the
slice (``inst:u_slice0``) is one of the two sources of many of them. Run 49's
route on an older RTL (record ``ewc_top_grt_48``) had 44 violations after round
10 and 24 after round 20. The cause
in the global route (demand in the west band against tracks that the slice
edge makes unusable) was not examined further.

The endpoints of its global route after the hold repair (read again with
global-route parasitics; 300 listed, all missing)::

    -164.4  scan_out[15]
    -133.7  scan_out[7]
    -105.4  scan_out[6]
    -105.2  u_merge.g_level2[0].u_merge_pair.second_key[19]   101 second_key bits in all
     -98.7  pred_experts[20]                                  15 bits
     -78.4  u_tile_control.u_victim_search.level4_q[*]        15 bits; level16_q 40 bits

The merge path starts at a merge input register clocked at 805.7 ps (its gate
delayed by two of the tree stage's gate-balance buffers) and ends at a level-2
register clocked at 663.9 ps, through a hold buffer of 100 ps: 142 ps of skew
against it. The victim search's level-4 path has 69 ps of skew against it and
a hold buffer of 90 ps.

Run 54: RTL of ``0167925``
--------------------------

``make top-grt THREADS=8``, flow of ``5a1b5c5`` to the tree stage's hold
repair; the later stages ran with the setup file of ``e0c094a``, whose only
change is the pin sides that the floorplan check reads. Synthesis: 51,986
cells, 47,710 counted by ``signoff run --only size`` (bar 48,000)::

    clock: after setup repair, setup -121.7 ps          (scan_out[15]; 72 endpoints)
    clock: after hold repair, setup -116.2 ps, hold -11.6 ps
    grt: overflow 3                                    (GRT-0115 on the first route)
    grt: setup -250.9 ps, hold -34.6 ps                 (victim search, before the repair)
    grt: after the setup repair, setup -228.3 ps, tns -66690.2 ps

It was stopped in the repair's incremental route, since the RTL had changed
again. On the first global route (before the repair, read again with
global-route parasitics), 300 endpoints miss, led by the search's first
stage::

    -250.9  u_tile_control.u_victim_search.level16_q[1][83]    62 level16_q bits
    -244.6  u_tile_control.u_victim_search.runner16[59]        47 runner16 bits
            u_tile_control.u_request_pipe.wait_onehot_q[*]     55 bits
            u_tile_control.u_victim_search.first_onehot[*]     34 bits

The worst path starts at ``pred_experts[20]``, clocked at 874.7 ps, runs
through the directory's expert compare that gives the landing's predicted
flags, and ends at the first stage, clocked at 691.6 ps: 183 ps of skew against
it on top of about 1,135 ps of logic and wire. The repair's worst endpoint was
the first stage's runner-up register.

Run 55: scan ports of slices 2, 3, 6 and 7 on the east edge (trial)
-------------------------------------------------------------------

RTL of ``b075d42`` (that of ``0167925``), flow of ``a59e730``, 4 threads,
synthesis to the tree stage. The tree stage's setup repair ended at -114.5 ps,
41 endpoints, the worst the victim search's second-stage runner-up register.
On placement estimates after that repair::

    scan_out[13]   +2.7
    scan_out[11]  +34.4
    scan_out[10]  +76.1
    scan_out[12]  +77.0
    u_tile_control.u_victim_search.runner4_q[0]   -109.4   (the eight worst core_clk endpoints are runner4_q bits)

So ``7ad2b99`` registers the runner-up's two candidates and compares them in
the third stage, and ``c78aff4`` keeps only their low slot bits (47,836 cells
counted, bar 48,000). Neither has been laid out.

Run 56: the present RTL and flow
--------------------------------

``make top-grt THREADS=8`` on ``741f575`` (RTL of ``c78aff4``, scan ports of
``e0c094a``)::

    clock: after, core_clk at slow: 1264 port registers -29.8 to +220.0 ps from the mean of 717.3 ps, 4 beyond 55.6 ps
    clock: after setup repair, setup -48.3 ps          (the repair's count: 2 endpoints, the search's first stage)
    clock: after hold repair, setup -45.6 ps, hold -8.6 ps

The tree stage's reports (``make top-cts`` after the run had passed it), on
placement estimates::

    func slow     setup -45.6 ps (68 endpoints, tns -739.8 ps), hold -3.8 ps
    func typical  setup +120.4 ps, hold -4.7 ps
    func fast     setup +173.4 ps, hold -8.6 ps
    shift slow    setup +170.1 ps, hold -3.8 ps
    clock slew    199.2 ps at g_slice_reset[3].reset_copy_q (slow), 193.0 ps at typical

.. image:: ewc_top_grt_54_run56_cts.png

*Run 56 after the tree stage: the eight slices as frames, the top's logic in
the south band, the fill engine's registers in the north band.*

The setup repair's own count of missing endpoints ended at 2 (-48.3 ps),
against 72 at -121.7 ps in run 54; after the hold repair the functional report
counts 68 endpoints, down to -45.6 ps. Four port registers stayed 201.8 to 220.0 ps behind the mean, which
the port balance did not move in four passes; they were not identified before
this record was written.

Its global route::

    grt: overflow 0
    grt: setup -175.8 ps, hold -19.9 ps
    grt: after the setup repair, setup -48.8 ps, tns -711.7 ps
    grt: the incremental route warned of congestion (GRT-0115) and wrote no report of it
    grt: after the repair's routes, setup -88.0 ps, tns -11929.8 ps
    grt: 671 slew and 1 capacitance misses on the global route
    grt: 0 slew and 0 capacitance misses after the repair, 4999 slice nets freed for it
    grt: slow setup -88.0 ps, tns -12374.9 ps, hold -49.9 ps

As in runs 49 and 53, the setup repair's incremental route warned of
congestion and the rerouted nets lost much of the repair's gain (-48.8 to
-88.0 ps). The hold repair on the global route then gave::

    grt: after the hold repair's routes, slow setup -88.0 ps, hold 12.5 ps; typical setup 112.8 ps, hold 13.9 ps; fast setup 169.2 ps, hold 8.5 ps
    grt: 0 slew and 0 capacitance misses after the hold repair

with no overflow after its routes. The endpoints of this global route were not
read, and no detailed route was started.

Final revision on the present RTL
---------------------------------

``make final-cts THREADS=6`` on ``741f575``, its floorplan held to run 56's,
to the tree stage's setup repair: -181.9 ps, 1,285 endpoints, the worst the
search's first-stage runner-up register; the port registers ended within
-28.1 to +30.7 ps of the mean. Its hold repair had not ended when this record
was written.

Not done in this record: a detailed route of any RTL with the runner-up, the
ECO, any sign-off run, the final revision on this RTL, and a cure for the west
band's violations and for the clock skew between the merge's stages and
between ``pred_experts`` and the search's first stage.
