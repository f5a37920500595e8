Run 56's detailed route, and the final revision's global route
===============================================================

This record holds the detailed route of run 56 (present RTL ``c78aff4``, flow
of ``741f575``; its earlier stages are in record ``ewc_top_grt_54``) and the
final revision's global route on the same RTL and flow. Figures are the flow's
own reports unless said otherwise; no sign-off run was made of either
database.

Run 56: detailed route
----------------------

``make top-route THREADS=8`` on run 56's global route after its hold repair:
7,078 s at 8 threads, 20 rounds. Violations after each round::

    round 0   51,932      round 7      50      round 14     12
    round 1   11,996      round 8      48      round 15      7
    round 2    8,980      round 9      48      round 16      9
    round 3      483      round 10     40      round 17      7
    round 4      120      round 11     40      round 18      7
    round 5       73      round 12     20      round 19      7
    round 6       54      round 13     12      route: 7 violations after detailed routing

The west band's markers of run 53 (record ``ewc_top_grt_54``) did not come
back. The seven markers left, all shorts into a slice's obstruction, from the
router's report::

    x 243.9, y 122.3   M2, M3, M4, M5, M6   slice_sk_data_216__column22257 into slice 2
    x 233.2, y 95.7    M6                   slice_rd_data[1395] into slice 1
    x 447.4, y 137.4   M6                   net24009 into slice 3

The first is the same kind as run 49's 13 shorts of sketch column nets into
slice 2 (record ``ewc_top_grt_48``), which the ECO stage splits with a buffer in
the column channel (``guides.tcl``). Antenna check: 0 net and 0 pin
violations. Design area 114,733 um2, 66% utilization.

Timing on the extracted wires. The ECO stage's extraction
(``flow/lib/extract.tcl``, in a session of its own) and its first report, with
the test enables held as sign-off holds them, read::

    eco: routed wires, setup -118.8 ps at the slow corner, hold -20.8 ps at the slow,
         -21.6 ps at the typical, -31.8 ps at the fast corner

A separate OpenROAD run at the slow corner alone on the same SPEF read the same
-118.8 ps of setup and -20.8 ps of hold, the worst hold at the merge's input
registers of slice 6 (``u_merge.g_input[6].score_q``). On its global route
after the hold repair this database read -88.0 ps of setup and +12.5, +13.9
and +8.5 ps of hold at SS, TT and FF.

The route stage's own reports (``make top-route``) disagree with these, and are
not used: they read -116.2 ps of setup at SS (132 endpoints) and -113.9, -98.2
and -92.1 ps of hold at SS, TT and FF, but ``flow/ewc_top/report.tcl``
extracts the routed database itself when the stage has no SPEF yet, and its
parasitic annotation reports 11,210 unannotated and 55,356 partially
unannotated drivers. On its worst functional hold path (``column_q[550]`` to
``rd_data[38]``, -109.2 ps) the launch clock read 565.8 ps there and 720.6 ps
on the ECO's SPEF, where the same path has +62.4 ps. The report is to be read
from the ECO stage's extraction instead; that change is not made yet.

``make top-eco THREADS=8`` was run on this database; see "ECO, stopped at its
split of shorted nets" below.

*Run 56 after detailed routing and fill (``runs/ewc_top_route_56.png``, the
flow's own picture): the fillers cover the rows, so the picture shows little
beyond the slices and the pin columns.*

.. image:: ewc_top_route_56.png

Useful skew, a trial outside the flow
-------------------------------------

The 300 worst endpoints of run 56's global route (read again with global-route
parasitics) are 107 bits of the victim search's runner-up (``runner16``), 92
of its first stage (``level16_q``), 48 of the merge's level-2 registers and a
few others. On the worst path the landing's expert registers launch at 836.0
ps and the first stage captures at 671.9 ps (late and early arrivals with the
5% derates). Of the 161 leaf nets behind the failing endpoints, 117 have at
least 10 ps more setup slack on the paths that their registers launch than
their worst capture misses by, so delaying such a leaf's clock could mend its
endpoints without a new setup miss. A scratch script that puts one or two
buffers ahead of such a leaf buffer (the method that ``signoff help closing``
names for useful skew) delayed 53 leaves by 59 buffers in an OpenROAD run on
this global route; each moved its leaf's worst capture by 30 to 50 ps. In
every such run the whole
design's worst slack then read -2,119.3 to -2,132.8 ps in
``sta::worst_slack_cmd`` and ``report_worst_slack`` (total negative slack about
-1,960,000 ps), while ``report_checks -slack_max -1000`` found no such path
and the worst path of each group was -20 to -119 ps. This was not explained,
so the script is not in the flow.

ECO, stopped at its split of shorted nets
-----------------------------------------

``make top-eco THREADS=8`` (flow of ``741f575``) extracted the route (48 s) and
ran the ECO's repairs on the routed wires, with new and changed nets
estimated from their placement. From its log::

    eco: routed wires, setup -118.8 ps at the slow corner, hold -20.8 ps at the slow,
         -21.6 ps at the typical, -31.8 ps at the fast corner
    slew repair: 259 slew violations, 267 buffers
    setup repair: 1,012 endpoints, -118.8 ps to +0.1 ps; 430 cells resized (413 by
         threshold voltage), 72 buffers
    hold repair: 1,015 endpoints, worst -53.9 ps (a scan enable pin of the sketch
         front end at scan_en's shift minimum); 14 hold buffers
    eco: 89 delay cells in front of endpoints still short, 0 left
    eco: after repair, new nets estimated, setup 0.1 ps at the slow corner,
         hold 0.5 ps at the slow, 11.2 ps at the typical, 0.1 ps at the fast corner
    guides: on the routed database, 0 guides inside a slice on 0 nets
    Error: eco.tcl, 15 guides: net slice_rd_data[1395] of build/ewc_top/route/drc.rpt not found

The split of the nets that the route left shorted into a slice reads the
router's report by net name after the repairs. In the routed database the net
is named ``slice_rd_data\[1395\]`` and is found by that name (checked in a
separate OpenROAD run on ``build/ewc_top/route/ewc_top.odb``); in the ECO's
session, after the repairs, neither spelling was found, so a repair had
renamed or replaced the net. The net runs from ``u_slice5/rd_data[115]`` to one
gate over slice 1. A separate run of the ECO's opening and its slew repair
alone on the same database left the net under its name, with the slew repair's
buffer in front of the gate, so a later step (the setup repair, the hold repair
or the delay cells) changed it; which one was not found. The stage stopped there, before legalisation,
its incremental routes and its detailed route, and wrote no database. The
mend, resolving the report's nets before the repairs change them, is not made
yet; the setup and hold figures above are estimates for the new nets and not
a routed result.

Final revision: global route
----------------------------

``make final-route THREADS=6`` (floorplan held to run 56's). The tree stage's
functional report read -178.2 ps of setup at SS (1,537 endpoints) and +7.9 ps
of hold; its setup repair stayed at -181.9 ps on ``runner16[12]`` for 1,300
iterations. Global route: overflow 62 on the first route, -427.5 ps before
and -378.2 ps after its setup repair (``runner16[55]``), -370.0 ps after the
repair's routes, which warned of congestion (GRT-0115); 6,034 s. The slew
repair mended 860 of 862 slew misses with no overflow left; after the hold
repair, setup -365.0 ps at SS and hold -11.8, -19.3 and -24.3 ps at SS, TT and
FF. Its detailed route read 85,090 violations after round 0 (run 56's: 51,932)
and 72,426 at 30% of round 1; it was stopped by hand, since it was not
converging, its setup was far from met and it could not have ended in the
time left for it.
