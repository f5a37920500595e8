Slice rebuilt and signed off with scan_en timed in shift mode
=============================================================

The slice was rebuilt from synthesis to GDS with ``make slice-final
THREADS=8`` and ``make slice-abstract`` on the shift constraints that time
``scan_en`` (commit ``adb4e3b``). Its RTL has not changed since the freeze, and
the flow gave the same layout as run ``ewc_slice_signoff_3``: the same repair
figures and the same final report::

    repair: setup -56.5 ps at the slow corner, hold -21.7 ps at the fast corner before
    repair: setup 27.5 ps at the slow corner, hold 15.0 ps at the fast corner after, new nets estimated
    repair: 0 routing violations left
    final: func slow setup -51.0 ps, tns -68.1 ps, hold 23.2 ps
    final: func fast setup 128.5 ps, tns 0.0 ps, hold -18.5 ps

The flow's final report budgets the ports differently from sign-off (record
``ewc_slice_signoff_3``).

Shift mode
----------

The shift constraints held ``scan_en`` at 1. OpenSTA passes no clock edge
through a clock gate whose SE is held at 1, so the registers behind the gates
were unclocked in shift mode and the placement check left out the
unconstrained endpoints there. Only ``scan_mode`` is held now, and ``scan_en``
has its input delays. On the placed slice the check reads clean in both
modes, and with ``scan_en`` held again it fails::

    check: shift constraints read, check_setup clean
    selftest: caught: check: FAIL shift check_setup: Warning: There are 3202 unconstrained endpoints.

Sign-off times 10,965 endpoints now against 9,134 before.

Sign-off
--------

``signoff run signoff/ewc_slice.toml`` was run three times on the same final
database and GDS. The slice's bench is the top's bench, so each run also
judged the top's RTL of its commit.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Verdict
     - What failed
   * - 1
     - ``9760d07``
     - FAIL
     - record alone: ``timed_endpoints`` 10,965 against 9,134
   * - 2
     - ``c9a9e21``, RTL and bench of ``1877ba1`` (with ``--record``)
     - FAIL
     - gatesim: all_miss fails from seed 3 on both netlists, the
       replaced-count sweep reading one count less in every round (the bench stops after 20 failures)
   * - 3
     - ``5fc308c`` (with ``--record``)
     - PASS
     - nothing: ``SIGNOFF PASS ewc_slice: 28 passed``; not applicable: frozen,
       antenna, rebuilt, levels, faults, record

Run 2's failure was the bench's: the sweep ran after a stream of sketches whose
random gate rows stayed in layers 0 and 1, and at some seeds a prediction of
the sweep shared an expert with the one before it and queued fewer than four
entries. The sweep now loads plain rows and checks that each sketch predicts
the experts it names (commit ``5fc308c``). Run 3 recorded its figures in
``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run ``ewc_slice_signoff_6``, run 7)
     - Run 3
   * - setup at SS
     - +28.8 ps
     - +28.8 ps
   * - hold at FF
     - +12.6 ps
     - +12.6 ps
   * - timed endpoints
     - 9,134
     - 10,965
   * - power (workload, TT)
     - 33.89 mW
     - 33.87 mW
   * - prefetch figure of the bench
     - 24 cycles (sketches with four prefetches outstanding left out)
     - 68 cycles (workload, every sketch whose prediction needs a fetch)

What was not checked here
-------------------------

The kit has no LVS deck, so LVS traced the GDS's metal to the cells' pins. The
DRC deck ran on 36 of the die's 140 windows, and 11,009 markers in 14 rule
classes that stock blocks break too were not judged. Flat timing with the top
and the scan shift simulation were not run on this database.
