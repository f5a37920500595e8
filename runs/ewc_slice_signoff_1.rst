Slice sign-off on the routed database, first full run
=====================================================

The ECO of run ``ewc_slice_final_1`` did not finish, so no final database or
GDS exists. To get the first complete picture, ``signoff run`` was run in full
(``-j 8``) on the routed database before the ECO
(``build/ewc_slice/route/ewc_slice.odb``, with fill), from a copy of
``signoff/ewc_slice.toml`` in the build folder whose ``[files]`` name that
database and no GDS. The configuration is otherwise the committed one of commit
6590cb3.

Verdict::

    SIGNOFF FAIL ewc_slice (not signed off): 19 passed; failed: gatesim, equiv,
    rtl, structure, drc, lvs, slack, electrical, record; not applicable: frozen,
    antenna, rebuilt, levels, goals, faults

Passed: lock, size, design, bench, coverage, mutants, crossings, placement,
macros, grid, routing, power, ir, corners, parasitics, clocks, sdc, constrained
and exceptions. The static IR drop is 0.37% (2.6 mV) against the slice's 0.6%,
with ideal supplies at the 25 M6 pin shapes of each rail, and utilization is
53.1% with taps.

Failures
--------

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack
     - setup -31.9 ps at SS (1 endpoint), hold -48.9 ps at SS, -58.3 at TT,
       -64.3 at FF (13 endpoints at FF)
     - setup: ``u_scorer.accumulate_rows[410]`` to ``score_sum[15]``; hold:
       scan inputs of ``u_scorer.accumulate_rows`` between registers on different
       gated branches. The ECO repairs both on estimates but did not route.
   * - electrical
     - slew over 320 ps on 191 pins at SS, capacitance 33.7 fF against 23.0 fF
       on one pin
     - the scan enable tree (``u_scorer.sketch[*]/SE`` at 503 to 529 ps) and the
       input buffer of ``rst_n``; repaired by the ECO's ``repair_design``, not
       routed
   * - gatesim
     - 0 of 22 runs pass, on the synthesized and the routed netlist alike
     - an immediate assertion of the top's RTL (``ewc_counters.sv`` line 108,
       around the slice netlist in the bench) fires at 1 ns, because the
       synchronized core reset and the counter registers start at random
       values and the assertion is checked before the first reset
   * - equiv, rtl
     - scan outputs and all 1,821 registers differ
     - scan inserted at layout was not declared under ``[[inserted]]``; added
       after this run
   * - structure
     - ``scan_mode`` unread
     - the slice reads no test mode; an ``[[allow]]`` with its reason was added
       after this run
   * - drc, lvs
     - no GDS
     - the final stage did not run
   * - record
     - no ``runs/signoff.csv``
     - no run has been recorded with ``--record``

With the ``[[inserted]]`` and ``[[allow]]`` entries added, ``--only
structure,equiv,rtl`` on the same database passes all three (7, 6 and 6
items).

Not judged: antennas (the kit has none), the frozen table and planted faults
(none listed for the slice).
