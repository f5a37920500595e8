Top placement with slice abstracts, first run
=============================================

The top was taken through synthesis, floorplan, scan swap, global placement,
scan stitching, repair and detailed placement with ``make top-place THREADS=6``
at commit ``e3eee36`` plus the floorplan settings committed with this record.
The eight slices stand as the placed abstract of run ``ewc_slice_place_2``
(32 lanes). Clocks are ideal, timing is at SS with 5% OCV, and the slices'
timing comes from their placed views, so every slack is an estimate.

.. image:: ewc_top_place_1.png
   :width: 400

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 418.6 x 321.8 um, aspect 1.301, channels 9.9 and 10.3 um
   * - standard cells of the top after placement
     - 49,725 (8,161 flip-flops), 38,543 after synthesis
   * - scan chains
     - eight core chains of 906 to 910 flip-flops, one fabric chain of 687
   * - utilization of the core with the slices
     - 83%, so the south and north bands are nearly full
   * - setup WNS, shift mode
     - +878.3 ps
   * - hold WNS, shift mode
     - +11.7 ps

The two known risks were traced stage by stage (``flow/ewc_top/paths.tcl``)::

    paths: request pins to input registers    slack    280.6 ps  levels  2
    paths: input registers to compare         slack   -443.7 ps  levels 28
    paths: compare to stall register          slack    226.4 ps  levels 14
    paths: stall register to req_stall        slack    106.3 ps  levels  5
    paths: slice rd_data to column registers  slack    896.7 ps  levels  8
    paths: column to output registers         slack    355.0 ps  levels 10
    paths: output registers to rd_data        slack    311.7 ps  levels  3

The request path and the read return close with room to spare, including the
722 ps port budgets on both sides of the stall answer. The failing path starts
at the request's tag register (``u_request_pipe.tag_q``) in the south band and
ends at the fill engine's address-issue register (``u_fill_engine.issue_entry``)
in the north band. It runs through the tag compare, the miss decision and the
allocation in 28 levels, and then crosses the die through five wire buffers of
about 100 ps each::

     4   31.0  201.8   94.8  752.0 ^ _38194_/Y (AND2x2_ASAP7_75t_L)
     1   27.2   25.9   97.4  961.1 ^ wire27157/Y (BUFx16f_ASAP7_75t_L)
     1   27.2   25.1  109.9 1250.1 v wire27094/Y (BUFx16f_ASAP7_75t_L)
                            1493.2   data arrival time
                            -443.7   slack (VIOLATED)

The logic alone, 750 ps, fits the period, and the wire does not. The fix
belongs in the RTL or the floorplan: a register on the allocation result at
the foot of the fill engine, or the address-issue logic moved into the south
band with only the read-data side in the north band. The first costs the
prefetch path a cycle, which at 32 lanes sits exactly at its bound of 24, so the
second is the one to try. It was not tried in this run.

The functional report with global routing was still running when this record
was written, so no overflow figure is given. The clock tree, routing and the
typical and fast corners were not run.
