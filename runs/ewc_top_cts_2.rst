Top clock tree on the re-pipelined tile control
===============================================

The top was rebuilt from synthesis on the re-pipelined tile control (commit
45af1bd) with ``make top-cts THREADS=6 TOP_SLICE_VIEWS=build/ewc_slice/views_place``,
a copy of the slice views written from the placed slice. The routed slice's
views did not exist yet, so the slices' clock insertion is taken as zero and
every slack below is an estimate on placement parasitics. ``repair_design`` now
runs on the built tree before setup and hold repair.

.. image:: ewc_top_cts_2.png
   :width: 400

Results
-------

.. list-table::
   :header-rows: 1

   * - corner, mode
     - setup WNS (ps)
     - setup TNS (ps)
     - failing endpoints
     - hold WNS (ps)
   * - slow, func
     - -444.7
     - -260,916
     - 1,607
     - -135.9
   * - typical, func
     - -233.0
     - -1,671
     - 48
     - -126.6
   * - fast, func
     - -141.7
     - -283
     - 2
     - -119.8
   * - slow, shift
     - +59.1
     - 0
     - 0
     - -47.3

Against the earlier tree on the old tile control (run ``ewc_top_cts_1``), the
slow-corner setup slack went from -1713.6 to -444.7 ps. The worst clock slew at
a register pin is 198.3 ps at the slow corner and 181.1 ps at the typical one,
on ``u_read_return.column_q``, which breaks the limit.

Worst paths
-----------

The slow corner's worst paths fall into two groups, each of about -445 ps::

    core_reset_n$_DFF_P_ -> clone_1_u_read_return.g_column[1].u_clock_gate.u_icg   -444.7
    u_merge.g_input[4].score_q[14] -> u_merge.g_level2[1].u_merge_pair.first_score[39]  -444.2

The first is the synchronized core reset fanning out to clock-gate enables
across the south band. The second is the merge's second level, which compares
and selects two sorted lists in one cycle. Both need RTL work: a registered copy
of the reset for each group of clock gates, and a register stage inside the
merge, paid for by driving the slices' sketch bus straight from the sketch
front end's input register.

Hold repair stopped at its buffer limit (RSZ-0060) with -133.4 ps left, and the
clock gates still arrive 400 ps before their registers (setup skew 408.7 ps in
``skew.rpt``). Neither was analysed further in this run.

Not run
-------

Detailed routing, extraction, IR drop and every sign-off check after the tree.
Global routing was started on this database (see the runs table).

Global routing
--------------

``make top-grt`` on this tree stopped at its gate before detailed routing::

    grt: non-default rules taken off 461 clock nets
    grt: overflow 36960
    M2 35636   M3 12054   M4 26305   M5 6445   M6 31359   M7 4083   (summed over layers: 115,882)

That is more than the 29,082 of run ``ewc_top_route_1`` on the old tile control,
whose logic was about 6,100 cells smaller. The overflow lies in the south band
over the request compare, the merge and the directory (x = 150 to 280 um), and
in gcells that the router gives no horizontal capacity (``capacity:0``) over the
lower slices and in the north band, on column-buffer and read-data nets. The
top's own logic (44,658 cells against a plan of about 16,000) is the main cause
of the first. The second was not analysed further.
