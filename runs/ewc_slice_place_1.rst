Slice placement, first run
==========================

The slice was taken from RTL at 16 lanes through synthesis, floorplan, scan
swap, global placement, scan stitching, port buffering, ``repair_design`` and
detailed placement with ``make slice-place ci-place check-floorplan-slice
slice-abstract`` at 8 threads. Clocks are ideal and timing is at the slow corner
only, with the SRAMs on their typical views, so every slack below is an
estimate.

.. image:: ewc_slice_place_1.png
   :width: 300

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - standard cells after synthesis
     - 10,330 (1,759 flip-flops, 10 clock gates) and 5 SRAMs
   * - standard cells after placement
     - 11,586, all LVT but the 10 RVT clock gates
   * - die and core
     - 97.2 x 134.46 um and 96.012 x 133.38 um (12,806 um2)
   * - utilization, cells, taps and SRAMs over the core
     - 47.3%
   * - setup WNS and TNS, functional mode, SS
     - +136.1 ps, 0
   * - hold WNS, functional mode, SS
     - +27.0 ps
   * - setup WNS, shift mode, SS
     - +5,705 ps
   * - global route estimate
     - 0 overflow, 16.4% of resources used, 137,042 um of wire
   * - scan chains
     - 880 and 879 flip-flops

The worst setup path is the read data output ``rd_data[144]``: its register,
an inverter and the port buffer take 275 ps of the 411 ps that the 667 ps
budget leaves. Inside the slice the worst paths run from ``rst_n`` into
``u_scorer.fetch_valid`` (146.8 ps) and from ``u_scorer.mult_phase`` into
``u_scorer.accumulate_rows`` (151.0 ps and up, about 18 cells).

Runtime at 8 threads: synthesis 8 s, floorplan 6 s, global placement 35 s,
repair and legalisation 7 s, functional report with the global route 14 s,
the placement checks 13 s. ``make ci-place`` took 61 s from an empty build
folder.

Utilization
-----------

The core holds 6,061 um2 of cells, taps and SRAMs, against an estimate of
6,765 um2. At 53% the core would be about 11,440 um2, or about 91 x 126 um.
The outline stays at 96 x 133 um until the first routed cell area is known,
because the clock tree and hold repair are still to come.

Problems met while bringing up the flow
---------------------------------------

End caps in the pin keep-out. With rows stopped 2 um from each SRAM and a
3 um hard blockage in front of its pins, the end caps at the channel ends stood
inside the blockage and legalisation refused them::

    [WARNING DPL-0004] Placed in rows check failed (798).
    [ERROR DPL-0033] detailed placement checks failed.

The rows now stop 3 um left and right of each SRAM (``macro_rows_halo``), so no
tap or end cap falls into the keep-out. The check is clean since.

Scan enable left unbuffered. The functional constraints hold ``scan_en`` at 0,
so ``repair_design`` treated its net as constant and left one net of 1,716
loads. The functional report then showed::

    u_slot_store.fill_row_q[4]$_DFF_P_/SE  320.00 14894.76 -14574.76 (VIOLATED)

The repair stages now read the constraints through ``flow/lib/constraints.tcl``,
which frees both test enables and gives them 40% of the period. Sign-off still
holds them by case analysis. Both runs below used an earlier revision of
the scorer RTL than the results above.

.. list-table::
   :header-rows: 1

   * - Run
     - slew violations
     - setup WNS
   * - test enables held
     - 1,716
     - +66.7 ps
   * - test enables free
     - 0
     - +56.1 ps

Port buffers off the supplies. ``buffer_ports`` added 900 buffers whose
supply pins were on no net. The placement check found it (``supply pins off
their nets``) and every stage that adds cells now ends with ``global_connect``.

What was not checked
--------------------

No clock tree, hold repair or routing was run, and no corner but SS was timed.
``signoff run --early`` passes (SIGNOFF PARTIAL, no failure) only with the port
budgets added to the slice's configuration; with the configuration as it
stands the ``sdc`` check fails on ports that no ``[[timing.port]]`` covers.
