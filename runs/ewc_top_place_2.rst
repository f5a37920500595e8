Top placement, global-route congestion and the south band
==========================================================

The top was placed on the slices' placed views (``READY_PLACE``, run
``ewc_slice_place_2`` flow) with ``make top-place THREADS=5``, and each
placement was global-routed with the flow's settings to read the congestion
map (``global_route -verbose``, congestion report parsed by region). Timing is
at SS with ideal clocks and slice timing from placed views, so every slack is
an estimate. This record decides three things: the routing-layer wrapper, the
height of the south band and the placement settings in it.

.. image:: ewc_top_place_2.png
   :width: 400

M7 over the slices
------------------

The slices' abstract obstructs M1 to M6 over the whole slice. With M7 as the
top routing layer, the global router also takes M7 as blocked over them, so
every bus that crosses the other row has no track. The router's own resource
table shows it (same placement, 30 um band)::

    without the wrapper  M7  Vertical   747035 original   overflow 879607 (M3 474072)
    with the wrapper     M7  Vertical  1806314 original   overflow 333919

The wrapper in ``flow/ewc_top/setup.tcl`` hands the router M8 as a layer of
zero capacity above M7, so M7 keeps its tracks over the slices and no signal
gets M8. Detailed routing is still given M7 as its top layer. It stays.

The router still counts only about half of M7's tracks over a slice (a 2D
capacity of 4 a gcell over the slices against 8 for M7 in the bands), so each
slice's 25 um groups of south-edge pins (``sk_data`` at 3 to 27.5 um,
``rd_data`` at 62 to 86.5 um) carry more crossing nets than the router sees
tracks above them. M7 holds no cell pins, so its global adjustment is set to 0
(``routing_adjustment_top``); the other layers keep 0.25.

The south band
--------------

With the plan's 30 um band every remaining overflow lay in the south band and,
forced out of it, in horizontal runs over the lower slices. About 1,700 nets
cross the band's centre (net bounding boxes at x = 200 um), against about 1,400
horizontal tracks in 30 um of M2, M4 and M6. Most of them are the top's own
logic and its repair buffers (the directory, request compare, victim search
and merge, 38,500 cells against the plan's 16,000), and the sketch broadcast
(256 bits to four columns) and read return (two columns' 512 bits into the
output register) run through the centre as well.

.. list-table::
   :header-rows: 1

   * - run
     - south band
     - settings
     - overflow (3D total)
     - south band, horizontal (2D)
     - over lower slices, vertical (2D)
   * - 30 um, no wrapper
     - 30.24 um
     - density 0.55, all fill-engine control fixed at the centre
     - 879,607
     - n/a
     - n/a
   * - 30 um
     - 30.24 um
     - as above, wrapper
     - 333,919
     - 17,268
     - 8,842
   * - 45 um
     - 45.36 um
     - as above
     - 100,102
     - 14,328
     - 10,751
   * - 45 um, spread
     - 45.36 um
     - density 0.45, only address issue fixed, M7 adjustment 0.1
     - 97,824
     - 13,572
     - 9,797
   * - 45 um, spread, M7 free
     - 45.36 um
     - as above, M7 adjustment 0
     - 40,022
     - 12,679
     - 9,459

The band is now 45.36 um, so the die is 418.6 x 336.96 um with an aspect of
1.242 against the plan's 1.3 (the floorplan check allows 1%). This is listed as
a miss. The channels stay at 9.94 and 10.26 um. The remaining horizontal
overflow sits at x = 140 to 240 um, over the directory and merge logic, and the
vertical overflow over the lower row's pin groups at the edge columns.

Fill-engine anchors
-------------------

The change that fixed every fill-engine control register at the band's centre
was taken back to the committed set (address-issue registers and the AXI
address outputs). It drew 177 registers and their logic into the centre, where
the overflow is worst. The scratch run that carried it, together with the other
uncommitted changes, had missed timing by more (-525.6 ps) than the committed
flow (-443.7 ps); the anchors' share of that was not isolated. The read-data registers stay fixed
under their pins in the north band and the merge input registers under their
columns.

All of these runs synthesized the RTL as it stood before the re-pipelined tile
control was committed, so the placed timing belongs to the old logic. Not
checked here: timing at placement in this configuration (the report step was
not run for it), and detailed routing (run ``ewc_top_route_1``).
