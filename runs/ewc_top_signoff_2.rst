The top's remaining sign-off checks on the one-round route
==========================================================

The first sign-off run of the top (``ewc_top_signoff_1``) was ended by a
stop before routing, drc, ir, clocks, sdc, constrained and exceptions had
finished. This run took those checks, with structure, crossings, levels,
goals, faults and record, on the same final database and GDS (run
``ewc_top_route_4``), as ``signoff run signoff/ewc_top.toml -j 5 --only ...``
with the configuration of commit ``d478139`` and the output in its own folder.
It took 3 hours, most of it in drc (356 windows) and routing. Together the two
runs give a verdict for every check of the top on that database.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - what failed
   * - structure, crossings, sdc, constrained, exceptions
     - PASS
     -
   * - routing (10,288 s)
     - OPEN (listed)
     - 26,897 router violations; the tool's rule items (corner spacing,
       cut shorts on V2 and V3 and more) fail on the one-round route
   * - drc (10,858 s)
     - OPEN (listed)
     - 3,179 markers, among them M4 may not bend (1,227), M4 vertical spacing
       (986) and horizontal spacing (520), in the south band's centre
   * - ir (8,700 s)
     - FAIL
     - VSS drop 2.50% (17.5 mV) against 2.4%, at a north-band column buffer of
       the fill bus (210.6, 347.2 um); VDD 1.82% (12.7 mV) passes
   * - clocks (5,444 s)
     - FAIL
     - clock-pin slew 325 ps at TT (618 of 8,624 pins over 60 ps); port
       registers' skew 205, 180 and 165 ps at SS, TT and FF against 55.6 ps
       (``ev_prefetch`` at 1,017 ps against a mean of 812 ps at SS; 296 of
       1,189 port registers over at SS)
   * - levels
     - FAIL
     - the slice's passing run (``ewc_slice_signoff_4``) predates a change to
       ``rtl/ewc_merge_pair.sv``, a file of the slice's bench
   * - faults
     - ERROR
     - the use-count fault's patch no longer applied to the directory's RTL
   * - record
     - ERROR
     - ``runs/signoff.csv`` has no row for the top yet
   * - goals
     - ERROR
     - the bench was not in this run, so its figures were missing

The levels, faults and goals results come from running these checks apart
from a whole run. The fault patch has since been rebased on the present
directory RTL, and ``--only faults`` then passed (646 s). The slice's run was
repeated on the new RTL as ``ewc_slice_signoff_5``. The IR drop and the
clock findings stand for the present top.

Figures
-------

::

    ir_drop_pct 2.505   ir_drop_mv 17.53
    clock_slew_ps 325.2   port_skew_ns 0.2046   clock_skew_ns 0.2916
    clock_latency_ns 0.812
    drc_violations 3,179   router_violations 26,897

The IR drop's worst point lies in the north band, among the fill bus's column
buffers. Its cause was not analysed: VSS has more feed points than VDD (336
against 273) and reaches nearer the die's edges, yet drops more. The port registers'
skew comes from the three event registers that the placer puts in the north
band, which the free registers' tree reaches last (run ``ewc_top_cts_15``).
