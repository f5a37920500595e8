Slice rebuilt from a clean build folder and signed off again
============================================================

The slice was rebuilt from synthesis to GDS and its three views from an empty
build folder with ``make slice-final THREADS=8`` and ``make slice-abstract
THREADS=8`` at commit ``1a945ca`` (signed off at ``f5d7f05``, which changes no slice file), whose slice RTL, constraints and flow are
those of run ``ewc_slice_signoff_8``. The flow gave the same layout: the
repair and final reports are line for line those of that run::

    repair: setup -56.5 ps at the slow corner, hold -21.7 ps at the fast corner before
    repair: setup 27.5 ps at the slow corner, hold 15.0 ps at the fast corner after, new nets estimated
    repair: 0 routing violations left
    final: func slow setup -51.0 ps, tns -68.1 ps, hold 23.2 ps
    final: func fast setup 128.5 ps, tns 0.0 ps, hold -18.5 ps

Stage times at 8 threads: synthesis 15 s, placement 41 s, clock tree 55 s,
global route 152 s, detailed route 716 s, ECO 749 s, repair 672 s, final
views, GDS and the three timing views 93 s, about 42 minutes in all.

Sign-off
--------

``make slice-signoff`` (``signoff run signoff/ewc_slice.toml -j 6``) on the
final database and GDS took 829 s::

    figures: ... synth_cells=15189 ... cell_area_um2=2399.2 ... power_mw=33.867 period_ns=1.111
             setup_slack_ns=0.028787 hold_slack_ns=0.012575 timed_endpoints=10965 ...
    SIGNOFF PASS ewc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The slice's bench is the top's bench, so the run also judged the top's RTL of
that commit (bench, coverage, mutants and gate-level simulation pass).
