Top clock tree, clock gates and slice taps
==========================================

The tree was built on the placement of run ``ewc_top_place_2`` (45.36 um south
band) with ``make top-grt THREADS=5``, which runs ``flow/ewc_top/cts.tcl`` and
``flow/ewc_top/clock.tcl`` at the slow and fast corners. Wires are estimated
from placement with the clock on M5, and the slices are timed on their placed
views, so every figure is an estimate.

Clock gates
-----------

The tree builder splits ``core_clk`` into a tree for the 194 clock-gate clock
pins, which it handles like macro pins, and one for the 588 register clusters,
and balances the two by the gates' insertion delay::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 194 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 588 sinks.
    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 268.9 um.

Clustering gates over up to 270 um draws long branches across the die, and the
balancing then delays every register to match them. The gates are now
clustered like registers (``-macro_clustering_max_diameter 40``; a cluster size
of 20 crashes the builder in ``SinkClustering::findBestMatching``), and each
gate is first moved to the centre of the registers that it clocks (91 moved,
fixed ones left). ``-no_insertion_delay`` puts the gates on the register tree
instead, and spread the registers from 345 to 781 ps, so it was not taken.

.. list-table::
   :header-rows: 1

   * - core_clk registers (7,276, gates left out), slow corner
     - gates clustered over 268.9 um
     - gates clustered over 40 um (this run)
   * - earliest and latest arrival
     - 713.1 and 875.1 ps
     - 576.0 and 762.6 ps
   * - 5% to 95%
     - 719.6 to 829.0 ps
     - 597.2 to 679.0 ps
   * - median
     - 774.8 ps
     - 636.0 ps

``fabric_clk`` has a tree of its own from the west edge: its 687 registers
arrive at 257.0 to 272.3 ps.

Slices
------

The slices' clock pins are taken off the net while the tree is built, so that
the builder puts them on no macro tree. Each slice then gets its own BUFx12 in
the rows below its clock pin, fed from the buffered tree net (never one below a
clock gate) whose arrival, plus the wire and the buffer, comes nearest the
registers' mean arrival less the slice's own insertion delay. The buffer's
delay into the slice's pin (160 fF in the placed view) is measured and the tap
chosen again, four times, and the best tap is kept::

    clock: slice view clock paths 0.0 to 796.9 ps, insertion taken as 0.0 ps, slice pin target 637.0 ps
    clock: slice pins -13.3 to +44.9 ps from the target of 637.0 ps

The placed views have an ideal clock inside, so their arcs count from the pin
and the insertion is taken as zero (the view's shortest clock path is zero).
Views from the routed slice carry both paths, and their mean is then taken.

Not done in this run: the slice taps on routed views, clock slew at the typical
corner (``make top-cts`` reports it), and any balancing between the gated and
the free registers beyond what the builder does.
