Toubkal-EWC
===========

Toubkal-EWC is the expert weight-tile cache beside one compute cluster of the
inference accelerator, built in ASAP7 for 900 MHz. These documents describe it.

.. list-table::
   :header-rows: 1

   * - Document
     - Contents
   * - `Toubkal-EWC specification <spec.rst>`_
     - the design: units, pipelines, clocking, floorplan and budgets
   * - `Toubkal-EWC interface <interface.rst>`_
     - what you see at the ports and registers, complete enough to verify from
   * - `Toubkal-EWC integration notes <integration.rst>`_
     - clocks, resets, pins, hand-off views and power for the SoC
   * - `Toubkal-EWC design review <design_review.rst>`_
     - the review findings, their fixes and the tests that cover them
   * - `Model checking of the tile protocol <model_checking.rst>`_
     - the Murphi models of the tile protocol and the directory pipeline
   * - `Toubkal-EWC code coverage <coverage.rst>`_
     - line and branch coverage of the RTL and its exclusions
   * - `Toubkal-EWC own sign-off checks <own_checks.rst>`_
     - scan shift, reset, flat timing, floorplan figures and Vt mix
