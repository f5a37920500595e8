The final revision on the present flow, to its global route
===========================================================

The final revision's top (route commit) was built from synthesis through the
hold repair on its global route, with the patched RTL of ``make final-rtl`` on
commit ``5fc308c`` and the flow of ``130c8ca``, beside base run 49 (record
``ewc_top_grt_48``). Its floorplan was held to the base revision's floorplan,
not to a routed base. The run used 6 threads, so that the base could keep 8::

    make final-folder
    make -C build/final/layout THREADS=6 TOP_FROZEN_ODB=.../build/ewc_top/floorplan/ewc_top.odb top-grt

The frozen step found the outline, rows, pins and slices equal to the base's::

    floorplan: frozen 5404 rows compared, 0 differ
    floorplan: frozen 1018 pins compared, 0 differ
    floorplan: frozen 8 slices compared, 0 differ
    floorplan: frozen PASS, build/ewc_top/floorplan/ewc_top.odb written

Results
-------

.. list-table:: Final revision against the base, same flow
   :header-rows: 1

   * - Stage
     - Base (run 49)
     - Final
   * - Tree stage, after its setup repair
     - -108.5 ps
     - -232.5 ps
   * - First global route, overflow
     - 13
     - 23
   * - Global route after the setup repair and its routes
     - -65.7 ps
     - -290.3 ps (TNS -96,344 ps)
   * - Slew misses after the slew repair
     - 0
     - 12
   * - After the hold repair on the global route, setup at SS
     - -57.1 ps
     - -290.3 ps
   * - Hold at SS, TT, FF
     - +16.8, +15.7, +8.9 ps
     - +8.2, -41.2, -79.5 ps
   * - Stage time, tree and hold
     - 313 and 341 s (8 threads)
     - 2,105 and 694 s (6 threads)

The final top is not fit for a detailed route, and none was started.

Causes found so far
-------------------

The tree stage's repair stood at -232.5 ps for most of its 2,105 s, on the
victim search's level-16 registers. On that path one OA211 of the victim
search's compare (``_62230_``) stands in the north band at (361.2, 355.7) um,
while every cell that it reads or drives through buffers stands in the south
band. Its inputs come from slot 54's use count and flags at y = 35 to 59 um
and its output goes to ``_62244_`` at (376.4, 53.2) um, so the path crosses
the die twice, with 290 ps on one of its wire repeaters. Global placement
already put it there (``place/global.odb``). The same count on the base's
placement finds no such cell.

After the global route's repairs the worst endpoints are the directory's tag
gate enables (-290.3 ps at slot 52) and slice 3's scan output
(``scan_out[7]``, -244.6 ps). Read with placement estimates on the hold
stage's database, the worst path of the merge's second level carries three
hold delay cells (about 290 ps) right behind its launching register
(``u_merge.g_input[4].score_q[1]``), so hold and setup compete on it.

Trial: the cell pulled back
---------------------------

A trial in a copy of the build (worktree of branch ``exp-stray``, same 6
threads, from the tree stage on the same placement) moved every logic cell
whose neighbours all stand in the other band, with the repeaters between, to
its neighbours' centre ahead of the tree (``flow/ewc_top/strays.tcl``, merged
in ``68683b2``)::

    strays: _62230_ (OA211x2_ASAP7_75t_L) from 361.2 355.6 to 368.3 46.3, 14 neighbours
    clock: after setup repair, setup -93.3 ps
    grt: overflow 14
    grt: setup -202.9 ps, hold -84.5 ps
    grt: after the setup repair, setup -166.3 ps, tns -87398.6 ps
    grt: after the repair's routes, setup -291.8 ps, tns -93983.0 ps
    grt: after the hold repair's routes, slow setup -238.5 ps, hold 17.4 ps; typical setup 29.4 ps, hold 15.3 ps; fast setup 121.1 ps, hold 8.2 ps

The tree stage came out 15 ps better than the base's, and hold now closes at
every corner on the global route, but setup on the global route is still far
off. Its worst path after the hold repair, read with placement estimates
(-141.7 ps), runs from slot 63's fill flag into the victim search's level-16
register through three hold delay cells (277 ps together), with the capture
clock 59 ps ahead of the launch. The tag gate enables lead after the repair's
routes (-291.8 ps at slot 54).

Not run or not checked: detailed routing, extraction and sign-off of the final
top, the cause of the north-band cell's placement, the tag gate paths, and why
the hold repair puts delay cells on the victim search's setup paths.
