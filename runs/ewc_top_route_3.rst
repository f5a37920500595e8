Top detailed route of run 12's global route, two rounds, database lost
======================================================================

Detailed routing (``flow/ewc_top/route.tcl`` of commit ``3077a57`` with
``ROUTE_ITERATIONS=1``, 7 threads) ran on run ``ewc_top_cts_12``'s global
route (387 overflow) in the second checkout, to get a routed database for a
first sign-off run, however dirty. The router counts its rounds from 0 and
ran rounds 0 and 1.

.. list-table::
   :header-rows: 1

   * - round
     - violations
     - time
     - peak memory
   * - 0
     - 42,572
     - 73 min
     - 24.3 GB
   * - 1
     - 11,527
     - 81 min
     - 25.8 GB

The second round took three quarters of the violations away, so the router
was converging rather than stuck. After it, 9,800 of the 11,527 violations lay
in the south band between x = 160 and 320 um and below y = 75 um, where the
placement packed the top's logic at 0.65 (map of ``drc.rpt`` in 40 x 25 um
cells, counts):

::

    y\x      0    40    80   120   160   200   240   280   320   360   400   440
     50      4     4   117    60   256   585   610   252    88    61    20     0
     25      6    64   174   161   627  2703  1555   383    17    65    30     0
      0     13     0     0    44   340  1565   849   170     9     2     2     0

The rest of the die held fewer than 60 in any cell. Most kinds were
end-of-line keep-out (2,884 on M2, 1,221 on M4, 956 on M3), spacing on M3
(1,157) and shorts on M2 to M4 (1,708). 1,703 violations involve a supply
net, most of them spacing to the M1 and M2 rails, and 23 are shorts between
VSS and west-edge port pins on M4 at x = 0.25 um, which were not examined.

The run then stopped at fill with ``[ERROR DPL-0050] No fillers found for
RVTN``: the clock gates are RVT cells and only LVT fillers were listed. The
script wrote its database only after fill, so the routed database was lost.
Commit ``a08746a`` writes the database as soon as the router ends and lists
the fillers of every flavour. The fill step was then tried on the clock-tree
database of run ``ewc_top_cts_13`` and placed without error.
