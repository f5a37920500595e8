Top clock tree and global route on commit 6f3f9a4
=================================================

The top was rebuilt from synthesis with ``make top-grt THREADS=8
TOP_ALLOW_OVERFLOW=1`` on the slice's final views (run
``ewc_slice_signoff_3``). The RTL is that of run ``ewc_top_cts_9`` (47,601
cells synthesized). Three changes went in, each from a reading of run 9.

* Every layer that overflowed in run 9 ran horizontally (M2 2,958, M4 2,889,
  M6 4,269 of 10,696), and the overflow sat in the two bands. Horizontal tracks
  grow with a band's height, so the south band went from 55 to 66 um and the
  north band from 12 to 20 um. The outline is now 477.36 x 367.2 um (1.300),
  with side bands of 29.38 um.
* Run 9's tree stage repaired only the worst endpoint in five passes, which
  left x1 gates driving 20 fF on the victim search's path. A full setup repair
  on run 9's own database took it from -224.0 ps (TNS -13,775 ps) to
  -101.8 ps (TNS -272.6 ps) in 272 s, and a hold repair after it, with the slow
  and fast corners loaded, put in 994 buffers and ended at +10.0 ps. The
  remaining -101.8 ps were slice 3's scan output, which drove 79 fF to its port
  unbuffered, because the floorplan kept every net at a slice pin from repair.
  The tree stage now repairs every failing path, and nets between a slice pin
  and a top port are left to repair.
* The first attempt stopped in setup repair with ODB-0372 (the pin-swap move
  rewired a cell on a slice bus net kept from repair, OpenROAD issue 10031).
  Pin swaps are now left out.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run ewc_top_cts_9
     - this run
   * - core register clock arrival at SS, mean (5% to 95%)
     - 709 ps (666 to 763)
     - 743 ps (699 to 790)
   * - slice clock pins against their target
     - not read
     - -8.7 to +20.4 ps (target 511.1 ps)
   * - setup WNS after the tree, flow's session (slow and fast loaded)
     - -224.0 ps
     - -17.8 ps (one endpoint, a counter's clock gate)
   * - hold after the tree's repair, flow's session
     - -26.3 ps (88 buffers)
     - -36.3 ps (1,071 buffers, RSZ-0064)
   * - functional report at SS, one corner a session: setup WNS, TNS, failing
     - not made
     - -67.5 ps, -4,231 ps, 107 endpoints
   * - functional report at FF: hold WNS, TNS
     - not made
     - -35.8 ps, -2,077 ps
   * - shift mode at SS: setup, hold
     - not made
     - +169.4 ps, +26.1 ps
   * - global-route overflow after ten rounds
     - 10,408 (10,696 summed by layer)
     - 391 (417 summed by layer)
   * - global-route wire length
     - 1,945,769 um
     - 1,868,840 um
   * - global-route estimates before repair: setup, hold
     - -591.7 ps, -164.0 ps
     - -283.4 ps, -163.3 ps

The functional report reads the sign-off constraints with one corner loaded,
and it is 50 ps worse than the flow's own session. Its failing paths:

::

    u_tile_control.u_fill_engine.issue_entry   -67.5 ps   64 endpoints
    axi_araddr                                 -51.6      17
    u_slice7/scan_in                           -49.1       2
    u_tile_control.u_fill_engine.issued        -45.9       5
    u_slice3/scan_in                           -44.2       2
    u_tile_control.u_fill_engine.entry_data    -39.1      13
    u_tile_control.u_fill_engine.issue_count   -25.4       2
    u_counters.g_counter.u_high_gate (enable)  -15.0       1

The fill engine's issue paths run from the allocator's issue register in the
south band to the fill engine in the north band, across the whole die, which
the taller bands made 19 um longer. The slices' scan inputs still reach slices 3
and 7 from the west edge through the port buffer alone, because the net from
the buffer to the slice pin is still kept from repair.

Congestion
----------

What overflow is left lies in the south band between x = 200 and 280 um and
y = 25 and 75 um (about 330 of the 391), where column 1's read-data pins meet
the tile control. The north band has almost none left.

On the global route's wires (``estimate_parasitics -global_routing``, the
flow's constraints, slow corner alone) the top reads -416.1 ps setup, TNS
-106,482 ps and -152.2 ps hold. The clock that the port budgets count from
stands at 962 ps there, against 819 ps on placement wires, so every port path
loses about 140 ps. The worst are the slices' scan inputs (-416.1 ps: the port
buffer, a BUFx3, drives 91 fF to slice 3, because the net from the buffer to the
slice pin is still kept from repair), the prediction outputs (``pred_experts``,
-283 ps) and the fill engine's issue paths (-236 ps). These are estimates; the
extracted wires of the detailed route decide.

Hold repair on the global route
-------------------------------

The global-route stage's hold repair found 2,651 endpoints at -163.3 ps on the
global route's estimates and had not passed its first report line after
25 minutes, because each inserted buffer reroutes incrementally. It was stopped
by hand, and the database written before it (with its global routes) went on
to detailed routing, so the routed top carries the tree stage's hold repair
only. Hold is read again on the extracted wires.

.. image:: ewc_top_cts_10.png
