Slew repair on the global route, a wider hold margin, and overflow at slice 2's edge
====================================================================================

Runs 31 to 35 start from the placement of run 26 (record ``ewc_top_cts_25``),
unchanged since, and repeat the tree, hold repair and global route at 8 threads
with the flow of record ``ewc_top_cts_28`` (run 30) plus the changes below.

Slew at the upper slices' outputs
---------------------------------

Sign-off on run 28's route found 833 of its 899 slew misses at SS on the upper
slices' read-data and result pins (ewc_top_signoff_4). The global router sends
those nets about 140 um down a column channel on M3, because each 256-pin
read-data block is denser than the free M7 tracks over the lower slice. The
placement's estimates take each net straight, so no repair before the global
route sees them.

Run 31 added ``repair_design`` to the global route stage, on the global route's
wires, ahead of its setup repair. It changed almost nothing::

    grt: 387 slew and 1 capacitance misses on the global route
    grt: 383 slew and 1 capacitance misses after repair_design

The floorplan marks every bus net at a slice pin "don't touch", so that no repair
buffer lands over a slice, and the misses are all on such nets. A trial on run
31's global route freed those 5,015 nets for the repair alone and marked them
again afterwards. It mended 355 of 356 misses with 950 buffers, none of which
legalisation moved more than 1.8 um. The stage and the ECO now free the nets
the same way (commit ``5102678``).

Hold margin after the tree
--------------------------

On run 30's global route, read on both corners, 476 endpoints missed hold at FF
(worst -34.5 ps), mostly from ``axi_rdata`` (171), the slices' ``res_score``
(144) and ``rd_data`` (61) and ``sk_data`` (39). The ECO that mended such misses
on run 28's route added 1,100 cells and did not converge. Run 32 raised the tree
stage's hold margin from 10 to 40 ps, so that the detailed route would start
with fewer misses.

.. list-table::
   :header-rows: 1

   * - after the tree's hold repair
     - run 30 (10 ps)
     - run 32 (40 ps)
   * - endpoints under the margin
     - 1,825
     - 13,197
   * - hold buffers
     - 2,284
     - 530
   * - setup, hold at SS
     - -105.0 ps, +0.2 ps
     - -104.6 ps, -23.9 ps
   * - global route overflow
     - 0
     - 9, seven of them in cells that slice 2's west edge cuts

The repair ended with fewer buffers and worse hold than at 10 ps, and the
global route then overflowed, so the margin went back to 10 ps (commit
``63afd5e``).

Overflow at slice 2's west edge
-------------------------------

Slice 2's west edge (243.648 um) cuts a routing cell (243.39 to 243.96 um) so that
more than half of it lies inside the slice. The cell keeps some vertical
capacity in its free part and none horizontally, and the router turns column
channel nets in it when the channel is full. Run 28's detailed route shorted two
such nets into the slice.

* A second pass that routes the nets of each overflowing cell again, marking
  each by connecting one of its pins again in the incremental mode, cleared all
  nine overflows of run 32's congested route in one round (43 nets).
* Run 33 repeated the tree at 10 ps. Its summary matched run 30's (setup -105.0
  ps, hold +0.2 ps), but its global route differed and left 2 overflows, both
  at slice 2's west edge (``res_expert[72]`` and a sketch column net). Three
  rounds of the second pass routed both nets through the same cells again.
* A trial that obstructed M2 to M6 in the free part of every cut cell beside
  the slices' west and east edges, and routed again from the start, left 36
  overflows, most of them in the same cells beside slice 1's east edge, whose
  free part is nearly a whole cell. It was not kept.

The tree stage does not repeat exactly at a fixed thread count: runs 30 and 33
share every input and summary figure, and their global routes differ.

Run 33 went on with ``TOP_ALLOW_OVERFLOW=1``. Its ``repair_design`` with the freed
nets had not finished its first report after 30 minutes: each repeater made the
global router rebuild its usage grid for the changed nets. It was stopped, so
run 33 has no global route database and no detailed route.

Run 34 (commit ``ff051b0``) counts the overflow of the first route without
stopping, repairs setup in the routing session as before, and repairs slew in a
session of its own from the saved route (``flow/ewc_top/global_route_slew.tcl``),
where it takes minutes. After each repair's incremental route the nets of any
overflowing cell are routed again, and the stage stops on any overflow left
after the slew repair::

    grt: overflow 2
    grt: setup -124.1 ps, hold -4.2 ps
    grt: overflow 0 after the repair's routes
    grt: after repair, setup -163.2 ps, hold -11.6 ps
    grt: 410 slew and 1 capacitance misses on the global route
    grt: overflow 0 after the slew repair's routes
    grt: 1 slew and 0 capacitance misses after the repair, 5015 slice nets freed for it
    grt: slow setup -141.0 ps, tns -2408.8 ps, hold -11.6 ps

The setup repair's incremental route cleared both overflows at slice 2's edge,
as run 29's had. The stage took 1,299 s and 218 s at 8 threads.

.. list-table::
   :header-rows: 1

   * - global route, SS
     - run 30
     - run 34
   * - overflow at the gate
     - 0
     - 0
   * - slew misses
     - not counted (387 in run 31 on the same tree)
     - 1
   * - setup (TNS)
     - -104.0 ps (-975 ps)
     - -141.0 ps (-2,409 ps)
   * - hold at SS
     - -10.4 ps
     - -11.6 ps

Setup is worse than run 30's although both start from the same placement and
flow: the tree of run 33, which run 34 reuses, reads -124.1 ps on its first
global route against run 30's -108.7 ps, and the setup repair's incremental
route moved it to -163.2 ps. The worst endpoints on run 34's global route are
the counters' upper-half clock gates, whose enables come from event registers
across the die, then the slices' scan outputs at their ports and the fill
engine's issue flags from ``axi_rid``::

    -141.0  ev_orphan_beat -> u_counters.g_counter[*].u_high_gate.u_icg/ENA
    -112.5  ev_axi_error -> u_counters.g_counter[*].u_high_gate.u_icg/ENA
     -78.1  u_slice*/scan_out -> scan_out (2 endpoints)
     -59.3  axi_rid -> u_tile_control.u_fill_engine.issued (5 endpoints)
     -49.8  merge level-2 first_expert -> level-3 expert register (7 endpoints)
     -31.9  request_tag -> u_request_pipe.wait_onehot_q (40 endpoints)

The worst path is mostly clock skew. ``ev_orphan_beat``'s clock arrives at
1,032.6 ps, behind four wire repeaters between ``clkbuf_4_11_0_core_clk_regs``
and its leaf buffer. That leaf (``clkbuf_leaf_9_core_clk_regs``, at 148.8, 351.5 um)
clocks only ``ev_orphan_beat`` and ``ev_axi_error`` in the north band, and the
tree feeds it from the south band (258.4, 65.6 um) up the column channel at
x = 134 um. Meanwhile the upper-half gate's clock pin sees 609.5 ps: 423 ps
of the cycle go to the skew. The enable's path then takes 738.7 ps from that
clock pin: the register, two buffers and their wire to 1,214.0 ps, then a chain
of ten OR gates, a NOR2 and an AO21. The port registers are
not among the late ones: on this global route they lie within -38.4 and +38.0
ps of their mean of 748.9 ps at SS, none beyond sign-off's 55.6 ps.

Run 35: late leaves in the port register balance (not kept)
-----------------------------------------------------------

Run 35 tried a change to ``flow/ewc_top/cts.tcl`` that hands the port register
balance every register arriving more than 100 ps behind the mean as well, so
that such a register moves to a nearer tree net. Four registers joined, and the
port registers stayed within -30.0 and +27.4 ps of the mean.

.. list-table::
   :header-rows: 1

   * - figure
     - run 34 (tree of run 33)
     - run 35
   * - setup, hold at SS after the tree's hold repair
     - -105.0 ps, +0.2 ps
     - -94.3 ps, +0.2 ps
   * - first global route: overflow, setup, hold at SS
     - 2, -124.1 ps, -4.2 ps
     - 2, -120.6 ps, -13.9 ps
   * - setup repair's incremental route
     - overflow 0
     - stopped: ``[ERROR GRT-0228] Horizontal edge usage exceeds the maximum
       allowed. (1, 368) usage=65535 limit=3900``

The usage of 65,535 is an edge count that went below zero, a fault of the
incremental route rather than of the design's congestion. The final revision's
global route, run at commit ``ff051b0`` on its own tree against run 28's frozen
outline, stopped in the same place with GRT-0229 (a vertical edge, usage 65,535
against 3,400), after a first route with 3 overflows at slice 2's west edge and
-175.9 ps of setup. So the setup repair inside the routing session passed in one
of the last three runs. The change to the tree stage was not kept, because its
global route could not be judged.

The same repair in a session of its own, from run 35's first global route as
saved, stopped with GRT-0228 as well. With ``-skip_buffer_removal`` it passed::

    [INFO RSZ-0040] Inserted 116 buffers.
    [INFO RSZ-0051] Resized 125 instances: 125 up, 0 up match, 0 down, 0 VT
    split: overflow 0 after the repair's routes
    split: after repair setup -139.95 hold -15.38

so the stage's setup repair now leaves buffer removal out (commit ``5b930b8``). Its setup figure reads worse after the repair's routes than before
it (-120.6 to -140.0 ps here, -124.1 to -163.2 ps in run 34), which is still to
be traced.

The ECO's new steps on run 28's route
-------------------------------------

The ECO stage of commit ``21e5471`` ran on run 28's routed database (the one that
ewc_top_signoff_4 judged), at 8 threads, as a test of its new steps. Its repair
matched the earlier run's figures (-46.3 ps setup, +21.8 and -28.1 ps hold at SS
and FF on estimated new nets), but with the slice bus nets freed its slew repair
buffered them too, and the changed cells rose from 1,337 to 3,163::

    eco: 3163 new or changed cells, 2494 nets torn up
    eco: 2 nets with routing violations torn up

Its incremental global route of those nets had not finished after 55 minutes,
in the router's maze rounds, and the run was stopped there. An ECO of that size
is too slow on this top: the slew and hold misses have to be repaired before the
detailed route, as run 34's global route now repairs slew.

What was not run
----------------

No detailed route was started in this series: a route of the top takes about
2.5 hours at 8 threads, longer than was left of the working session. Run 34's
global route database is the start of the next detailed route.
