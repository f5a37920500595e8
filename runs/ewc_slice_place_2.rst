Slice placement at 32 lanes, the sizing decision
================================================

The plan sizes the slice at about 22,000 cells and lets ``LANES`` be 8, 16 or
32. The first synthesis at 16 lanes (run ``ewc_slice_place_1``) gave 10,330
cells, far below the plan. ``LANES`` was set to 32 in ``ewc_pkg`` and the slice
was run again with ``make slice-place slice-abstract THREADS=8``, the same
flow and outline. Clocks are ideal and timing is at SS with the SRAMs on their
typical views, so slacks are estimates.

.. image:: ewc_slice_place_2.png
   :width: 300

.. list-table::
   :header-rows: 1

   * - Figure
     - 16 lanes (``ewc_slice_place_1``)
     - 32 lanes (this run)
   * - cells after synthesis
     - 10,330
     - 15,194
   * - cells after placement
     - 11,586
     - 16,361
   * - flip-flops
     - 1,759
     - 1,831
   * - utilization (cells, taps and SRAMs over the core)
     - 47.3%
     - 52%
   * - setup WNS, func, SS
     - +136.1 ps
     - +181.1 ps
   * - hold WNS, func, SS
     - +27.0 ps
     - +29.3 ps
   * - scan chains
     - 880 and 879
     - 911 and 910

A scratch synthesis at 8 lanes gave about 6,000 cells. 32 lanes comes nearest
the plan's 22,000 once the clock tree and hold repair add their cells, so the
design is built at 32 lanes from here on. A token then takes 8 cycles, and the
prefetch bound becomes 256 / 32 + 16 = 24 cycles after the sketch is accepted.

From the report (``build/ewc_slice/place/reports/func.log``)::

    report: ewc_slice place, func mode, corner slow
    report: setup_wns 181.1
    report: hold_wns 29.3
    Design area 6650 um^2 52% utilization.

The worst paths run from ``rst_n`` through its port buffer into the scorer's
counters and clock-gate enables. They meet timing with 181 ps to spare. No RTL
change is needed. The clock tree, routing, and the typical and fast corners
were not run.
