Slice clock tree and routing, first pass
========================================

The slice was taken from placement through the clock tree, global routing
and detailed routing with ``make slice-route THREADS=8`` on the 32-lane RTL of
run ``ewc_slice_place_2``. The stages that follow are ``make slice-final``
(ECO, final views and GDS), ``make slice-abstract`` and ``make
slice-signoff``. Repair runs at the slow and fast corners together. SRAM
timing comes from typical-only views derated by 10%, so every slack here is an
estimate. Figures at the clock tree rest on placement estimates, and figures
after global routing on the router's wire estimates.

Clock tree
----------

The SRAM clock pins are taken off ``core_clk`` before the tree is built and
given a BUFx12 of their own after it, placed beside the pin outside the pin
keep-out. Every register of the slice but 31 sits behind one of the ten clock
gates, so the ungated register tree is a short branch behind six delay
buffers that the builder adds to balance it against the gated branches.
Three ways of joining the SRAMs to that branch were run:

.. list-table::
   :header-rows: 1

   * - SRAM clock pins
     - SRAM clock at FF
     - hold buffers
     - setup, SS
     - hold, FF
   * - on the nearest register leaf net, up to 138 um away
     - 585 ps at SS against 236 ps at the registers
     - 92, then repair gave up
     - -55.0 ps
     - -90.3 ps
   * - own buffer, fed at the leaf level
     - 196 ps against 134 to 154 ps
     - 1,475
     - +13.5 ps
     - +11.5 ps
   * - own buffer, fed five buffers higher (kept)
     - about 100 ps against 134 to 154 ps
     - 853
     - +13.7 ps
     - +11.9 ps

Fed at the leaf level, each SRAM was clocked 40 to 60 ps after the
registers at FF, and the SRAMs ask 50 ps of hold on every input, so nearly
every address and data input got two HB4 delay cells. Feeding the SRAM
buffers from ``delaynet_5_core_clk`` (``macro_clock_tap_levels`` = 5) clocks
them before the registers, which the input hold wants. Most of the remaining
hold buffers are on scan inputs between registers of different gated
branches. The report at the tree (``build/ewc_slice/cts/cts.log``)::

    [INFO RSZ-0032] Inserted 853 hold buffers.
    cts: slow setup 13.7 ps, hold 13.5 ps
    cts: fast setup 189.2 ps, hold 11.9 ps
    Design area 6797 um^2 53% utilization.

At the typical corner, on placement estimates with the clock wires on M5,
the worst clock slew at a register pin is 53.2 ps
(``u_slot_store.fill_valid_q``), against sign-off's 60 ps for ASAP7. It was
not read on extracted wires.

Global routing
--------------

The first global routing stage repaired timing on the router's wires, as the
stock flow does. It found setup 365 ps short and hold 78 ps short, added 118
setup buffers and 1,656 hold buffers, and its legalisation then moved every
cell (16,791 um in all, HPWL up by 12%). The route after it overflowed::

    M2   231640   74499   32.16%   6 / 0 / 466
    M5   265738   73474   27.65%   1 / 9 / 1547
    Total                          17 / 14 / 3240
    [ERROR GRT-0116] Global routing finished with congestion.

The overflow stood at the read-data pins on the south edge, where the
outputs' hold buffers crowd the pin field. The incremental router on the same
change had run for twenty minutes on one thread before it was stopped.

The 365 ps miss is on the test enables. The flow frees ``scan_en`` and
``scan_mode`` with a 444 ps input delay so that repair buffers their nets,
and at 1111 ps the tree from ``scan_en`` to 1,831 scan flops and ten clock
gates cannot meet that. Sign-off times those paths in shift mode only, at
10 ns. The stage now routes once, repairs nothing, and judges its gate on the
functional constraints as sign-off reads them::

    grt: flow constraints, setup -365.1 ps, hold -77.7 ps
    grt: slow setup -12.1 ps, hold -64.2 ps
    grt: fast setup 187.9 ps, hold -77.7 ps

Setup is 12 ps short, from ``u_scorer.accumulate_rows[410]`` to
``score_sum[15]``. The hold misses are real functional paths inside the
scorer (``u_scorer.sketch`` to ``u_scorer.accumulate_rows``): on the router's
wires the ``u_scorer.partial_clk`` branch reads 271 ps at FF against 155 ps
for the ``u_scorer.sketch_clk`` branch, where the placed tree gave 160 and
136 ps. The gate holds setup only, and hold is left to the ECO on extracted
wires.

Size at global routing
----------------------

Read from ``build/ewc_slice/grt/ewc_slice.odb``:

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Area (um2)
   * - standard cells (853 hold buffers among them)
     - 17,551
     - 2,373.9
   * - taps
     - 1,986
     - 57.9
   * - SRAMs
     - 5
     - 4,365.1
   * - core (96.012 x 133.38 um)
     -
     - 12,806.1

Cells and SRAMs cover 52.6% of the core, 53.1% with the taps. The global
route has no overflow on any layer.

Detailed routing
----------------

The first detailed route converged with no violation left, and fill then
stopped the stage before the database was written::

    [ERROR DPL-0050] No fillers found for RVTN.

The clock gates and the hold cells are RVT, and a row that holds RVT cells
takes no LVT filler. The stage now fills with each Vt's filler and keeps the
routed database before fill (``route/ewc_slice_unfilled.odb``). The routing
was lost with the failed session, and the stage was run again from the same
global route.

The second route took 2,054 s at 8 threads on a machine loaded to about 12
on 15 cores. The router's violation count fell from 4,276 after its first
pass to 577, 327, 20, 2, 2 and 0 after the sixth pass::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 179128 um.
    Total number of vias = 192192.
    [INFO ANT-0001] Found 0 pin violations.
    [INFO DPL-0001] Placed 159756 filler instances.
    Design area 6797 um^2 53% utilization.

ASAP7's technology LEF has no antenna rules, so the antenna check cannot
find anything here.

Timing on the extracted route
-----------------------------

The routed database was extracted by ``flow/lib/extract.tcl`` and timed in
OpenROAD, one corner a session, with the functional constraints as sign-off
reads them (test enables held at 0):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - SS
     - -77.1
     - -132.8
     - -48.9
   * - FF
     - +118.0
     - 0
     - -64.3

Three setup endpoints fail at SS. The worst runs from ``rst_n`` through its
input buffer, a BUFx2 that drives 15 loads and 33.7 fF with a 220 ps slew,
to the enable of ``u_slot_store.u_data_gate``. That clock gate is clocked at
137 ps, against the 377 ps mean arrival from which the port's 667 ps budget
counts. ``score_sum[15]`` fails by 31.9 ps and the enable of
``u_sketch_gate`` by 23.8 ps. The global route had read -12.1 ps, so the
extracted wires cost about 65 ps on the reset path. The hold misses are on
scan inputs inside the scorer (``u_scorer.accumulate_rows[223]/SI``, -64.3
ps at FF) and on ``res_score`` outputs (-22.9 ps at FF). Repair at the ECO
finds 49 slew and 2 capacitance violations on these wires. The ECO stage
(run ``ewc_slice_final_1``) takes up all three.
