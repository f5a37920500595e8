Slice ECO on the routed database, first pass
============================================

The ECO stage (``make slice-eco``, part of ``make slice-final``) repairs the
routed slice of run ``ewc_slice_route_1`` on its extracted wires and routes
the change. This pass did not reach the final database. No GDS, abstract from
the final database, DRC, LVS, IR-drop or sign-off figure exists for the slice
yet. SRAM timing comes from typical-only views derated by 10%, so every slack
here is an estimate.

Extraction in a session of its own
----------------------------------

Extraction drops the router's patches from the database in the session that
runs it, and the ECO writes its database from that session. The routed
database is therefore extracted by ``flow/lib/extract.tcl`` ahead of the ECO,
and the ECO reads the SPEF for each corner. It takes 15 s::

    extract: wrote build/ewc_slice/route/ewc_slice.spef

The timing that it gives is in run ``ewc_slice_route_1``: setup -77.1 ps at
SS (from ``rst_n`` to the enable of ``u_slot_store.u_data_gate``) and hold
-64.3 ps at FF.

Hold repair alone
-----------------

The first ECO script repaired hold alone, on the flow's constraints. Under
those the test enables are free with a 444 ps input delay, and setup reads
-278.1 ps on the scan enable tree::

    eco: hold -64.3 ps at the fast corner, setup -278.1 ps at the slow corner before
    [INFO RSZ-0046] Found 484 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 189 hold buffers.
    eco: 1257 new or changed cells, 0 nets ripped up

Legalisation changed 1,257 cells, and their nets had already lost their
wires when the script came to rip them up. The incremental global route
that follows ran on one thread in ``FastRouteCore::mazeRouteMSMD`` for about
an hour without ending. That session (``build/ewc_slice/eco/eco.log``) was
still running when this record was written. It also leaves the three setup
misses and the slew violations alone.

Setup, slew and hold repair
---------------------------

The script now repairs in three steps on the extracted wires:

#. ``repair_design`` and ``repair_timing -setup`` on the functional
   constraints as sign-off reads them, with the test enables held;
#. ``repair_timing -hold`` on the flow's constraints, which also time the
   scan inputs;
#. a delay cell in front of each scan input still short of the hold margin.

New cells are legalised with one free site on each side and every other
cell locked. The nets of every new, moved or resized cell, and of the cells
within 1 um of it in its row, are torn up and routed again. If the router
stops on a pin without an access point (DRT-1231), the tear-up widens to
4 um and the router runs once more.

This script was run outside make, with its output in
``build/ewc_slice/eco_trial``, because the make target's own session was
still in its global route. From its log::

    eco: setup -77.1 ps at the slow corner, hold -64.3 ps at the fast corner before
    [INFO RSZ-0034] Found 49 slew violations.
    [INFO RSZ-0036] Found 2 capacitance violations.
    [INFO RSZ-0038] Inserted 28 buffers in 49 nets.
    [INFO RSZ-0094] Found 3 endpoints with setup violations.
    [INFO RSZ-0051] Resized 15 instances: 5 up, 0 up match, 0 down, 10 VT
    [INFO RSZ-0046] Found 184 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 262 hold buffers.
    eco: 0 delay cells on scan inputs
    eco: setup 16.5 ps at the slow corner, hold 15.0 ps at the fast corner after repair, new nets estimated
    eco: 300 new or changed cells, 952 cells within 1000 dbu, 1568 nets ripped up

.. list-table::
   :header-rows: 1

   * - Figure
     - routed, extracted
     - after repair (new nets estimated)
   * - setup WNS at SS
     - -77.1 ps
     - +16.5 ps
   * - hold WNS at FF
     - -64.3 ps
     - +15.0 ps
   * - slew and capacitance violations
     - 49 and 2
     - 0 found by repair
   * - cells added
     -
     - 290 (262 hold buffers, 28 repair buffers)

The incremental global route ended quickly here. The detailed router went
from 3,644 violations after its first pass to 211 after the second, then
stopped::

    [ERROR DRT-1231] Pin sk_data_q\[186\]$_DFF_P_/D does not have access point

The same pin stopped an earlier run of the script without the neighbour
tear-up. The flop keeps its place and its LVT master. A separate session
showed that slew and setup repair leave its input net (``net2202``, from the
input buffer ``input2202``) as it was. Whether hold repair buffered that net
was not checked. The second route, after the 4 um tear-up of 1,760 more
nets, went from 5,682 violations to 462 and stopped on the same pin in its
second repair pass, so the neighbours' wires are not the cause::

    eco: 300 new or changed cells, 1973 cells within 4000 dbu, 1760 nets ripped up
    [INFO DRT-0199]   Number of violations = 462.
    [ERROR DRT-1231] Pin sk_data_q\[186\]$_DFF_P_/D does not have access point

Each attempt took about 12 minutes, most of it in pin access and the
router's first pass.

Open
----

* The ECO has not produced a routed database. The final stage, GDS, layout
  picture, abstract views from the final database and ``signoff run`` have not
  been run on the slice.
* DRT-1231 on ``sk_data_q[186]/D`` is not cured by tearing up the cells
  around it. Not yet tried: finding what hold repair did to ``net2202``,
  running ``pin_access`` again after legalisation, and tearing up
  every wire while the guides are kept, as a full detailed route (about 35
  minutes at 8 threads).
* Setup after repair rests on estimates for the new nets, and the 10 Vt
  swaps and 262 hold buffers were not timed on extracted wires.
