Flat timing of the routed top with its slices
=============================================

``make check-flat-timing`` ran on the final databases of runs
``ewc_slice_signoff_3`` (slice) and ``ewc_top_route_4`` (top): both netlists
linked flat, the slice's SPEF read for each of the eight instances by path,
the top's own SPEF, clocks propagated, in both modes at the slow, typical and
fast corners. It fails, as the top's routed timing does.

.. list-table::
   :header-rows: 1

   * - session
     - setup WNS
     - failing
     - hold WNS
     - failing
   * - slow, functional
     - -373.2 ps
     - 1,513
     - -216.3 ps
     - 1,439
   * - typical, functional
     - -28.7 ps
     - 13
     - -177.7 ps
     - 1,635
   * - fast, functional
     - +142.9 ps
     - 0
     - -155.8 ps
     - 2,230
   * - slow, shift
     - +42.1 ps
     - 0
     - -91.5 ps
     - 7
   * - typical, shift
     - +315.3 ps
     - 0
     - -82.3 ps
     - 14
   * - fast, shift
     - +467.3 ps
     - 0
     - -78.8 ps
     - 21

The worst setup path runs from the directory's slot valid register to the
victim search. The worst hold path runs from slice 6's read-data register to
the read return's column register at the top. The shift-mode hold misses come
from the AXI read ID inputs into the fill engine's issued flags.

Every session reports 1,378 drivers without parasitics. They are the clock
trees' dummy loads, whose outputs drive nothing (1,032 inside the slices, 326
at the top), and the 20 unread inputs that the structure check lists. The
5,052 partly annotated drivers were not examined.
