Top placement spread for routing, and its cost in timing
========================================================

Run 13 rebuilt the top from synthesis at 8 threads with the placement
settings below, through the clock tree and ten rounds of global routing.

Cause read on runs 10 and 12
----------------------------

The top's own cells take 8,149 um2, of which 7,228 lie in the south band's
31,400 um2 (23%). At a target density of 0.65 the placer packed them into the
middle third of the band (picture of run ``ewc_top_cts_12``), and that is where
the global route kept its overflow (387 in run 12) and where the first round of
detailed routing left 42,572 violations, 10,801 of them end-of-line keep-out on
M2 (run ``ewc_top_route_3``). The side bands held no logic.

The nets from the input port buffers to the slices' scan inputs kept the
floorplan's repair exclusion, because the port buffers put in at placement
drive new nets that inherit it. On the global route's estimates slice 3's scan
input read -423.4 ps (run 12).

Changes
-------

* Global placement aims at a density of 0.55 (from 0.65) and pads every cell
  by one site on each side. Legalisation uses the same padding and takes it off
  again before ``check_placement``, because the floorplan's fixed column
  buffers and registers stand side by side (the first try stopped with
  DPL-0011 on 3,571 of them).
* The tree stage frees the 16 nets from input port buffers before its repair.
* Global routing no longer repairs hold on its estimates (see run 10). Hold is
  repaired after the tree and is left to the routed database's ECO.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run ewc_top_cts_12
     - run 13
   * - global placement
     - 14 to 18 min (run 10's placement)
     - 12 min (729 s)
   * - setup repair in the flow's session, endpoints before, WNS before and after
     - 64, -140.1 to +0.1 ps
     - 567, -222.2 to -157.0 ps (stuck on ``scan_out[15]``)
   * - cells added by hold repair (the tool's own count)
     - 2,490 (534)
     - 1,968 (77; RSZ-0064 at -10.5 ps)
   * - functional report at SS, placement parasitics
     - -27.6 ps, TNS -246 ps, 31 endpoints
     - -119.4 ps, TNS -6,038 ps, 145 endpoints
   * - hold at FF, functional / shift
     - +9.4 / +1.2 ps
     - -10.4 / -33.3 ps (shift at SS)
   * - clock slew at the typical corner, worst register pin
     - 178.8 ps
     - 178.8 ps
   * - global-route overflow after ten rounds
     - 387
     - 265
   * - global route's estimates, setup at SS / hold at FF
     - -423.4 / -86.1 ps
     - -291.9 / -111.3 ps

The spread relieved the south band's centre: what overflow is left lies in
smaller groups along the band (x = 160 to 320 um, one to two per gcell) and at
the row channel where the fill and read-data buses cross (x = 320 to 440 um,
y = 200 um). It cost the functional report 92 ps. The failing endpoints are
the merge's second level (``u_merge.g_level2[0].u_merge_pair``, 66 endpoints
down to -108.9 ps), the fill engine's issue and burst registers (down to
-100.0 ps), the AXI address outputs, the counters' high-word gate enables
(-82.7 ps), three scan outputs of the upper row (-119.4 ps for
``scan_out[15]``, whose path from slice 7 to the west edge takes 590 ps of
buffers) and two slice scan inputs (-31.7 ps).

Clock slew
----------

At the typical corner, 289 register clock pins on 49 leaf nets exceed
sign-off's 60 ps for ASAP7 (a count made on this database with a script
outside the flow). Most are the read return's column registers and output
registers, which the floorplan fixes in strips, and the fill engine's entry
registers in the north band. Their leaves are not held to the tree's cluster
diameter of 40 um: ``clknet_leaf_6_u_read_return.output_clk`` drives 20
registers over 127 um, and one leaf of the fill engine's entry gate reaches
registers 144 um from the buffer that the tree's own net repair
(``-repair_clock_nets``) put in. The same pin reads 178.8 ps in run 12, so the
spread did not cause it. It was not mended in this run.

Timed afterwards on this run's global route (``estimate_parasitics
-global_routing``, typical corner alone, a session outside the flow), 983
register clock pins on 76 nets read over 60 ps, so the global route's wires
confirm the estimate. The worst leaves span 50 to 127 um in x and under 30 um
in y, with 15 to 20 registers each. At the slow corner alone the same route
reads -291.9 ps of setup (TNS -63,332 ps, 1,066 endpoints) and -123.2 ps of
hold. The worst setup endpoints are slice 3's and slice 7's scan inputs, whose
nets the router takes round the slices (92 fF, 2 ns of slew), then the
prediction registers behind the merge's second level and the request pipe's
wait vector.

Not done
--------

Detailed routing of this global route was started and stopped within minutes,
because the router of run ``ewc_top_route_3`` held 22 GB of the machine's
47 GB and two routers do not fit together. This run has no routed figures.
