Top clock tree with sign-off's port reference and balanced clock gates
======================================================================

Runs 11 and 12 restarted the clock-tree stage from run ``ewc_top_cts_10``'s
placement (same netlist, floorplan and placed database, copied into a second
checkout), at 8 threads. Run 12's flow files are those of commit ``bd960e6``
(a comment in ``flow/ewc_top/gate_balance.tcl`` was reworded after the run);
run 11 had them without the clock gate delays.

Causes read on run 10
---------------------

* Run 10's tree stage timed setup with the slow and fast corners loaded
  together. The port budgets count from a reference register that
  ``at_mean_arrival`` chooses for both corners at once: the flow's session took
  ``read_data[0]`` at 732.4 ps, the functional report with the slow corner
  alone took ``u_read_return.column_q[33]`` at 818.9 ps. The flow therefore
  read the AXI input paths 86 ps easier than sign-off does (-17.8 against
  -67.5 ps).
* Hold repair mended a scan input that was 36 ps short with BUFx2 cells of
  10 ps each until it gave up (RSZ-0064), because the dont-use list bars the HB
  delay cells together with every other xp cell.
* The tree builder balances a clock gate's clock pin against the free
  registers. Seven of 194 gates on the core clock had their registers 31 to
  52 ps ahead of the free registers' mean of 747.4 ps.

Changes
-------

* The tree and its setup repair run with the slow corner alone; hold repair
  runs in a second session with both corners (``flow/ewc_top/hold.tcl``), with
  the low-Vt HB delay cells freed.
* Each gate whose registers arrive more than 30 ps ahead of the free registers
  gets buffers ahead of its clock pin, in two passes
  (``flow/ewc_top/gate_balance.tcl``). Run 12 put 15 BUFx4 cells ahead of
  the seven gates. Two buffers gave about 50 ps, so those registers now stand
  11 to 27 ps after the free registers' mean.

Run 11 had the first change alone, run 12 both.

Results
-------

Functional and shift reports as sign-off reads them, one corner a session, on
placement parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - run ewc_top_cts_10
     - run 11
     - run 12
   * - setup after the setup repair, flow's session
     - -17.8 ps (two corners)
     - -0.6 ps (slow alone)
     - +0.1 ps (slow alone)
   * - hold buffers
     - 1,071
     - 628
     - 534 (HB4xp67)
   * - functional, SS: setup WNS, TNS, failing endpoints
     - -67.5 ps, -4,231 ps, 107
     - -67.6 ps, -5,818 ps, 162
     - -27.6 ps, -246 ps, 31
   * - functional, FF: hold WNS
     - -35.8 ps
     - -5.2 ps
     - +9.4 ps
   * - functional, SS: hold WNS
     - -6.3 ps
     - -16.1 ps
     - +14.3 ps
   * - functional, TT: hold WNS
     - -24.5 ps
     - not read
     - -7.4 ps
   * - shift, SS: setup, hold
     - +169.4 ps, +26.1 ps
     - not read
     - +170.6 ps, +1.2 ps
   * - slice clock pins against their target
     - -8.7 to +20.4 ps
     - not read
     - -3.2 to +77.2 ps (slice 4 late)
   * - design area with the slices
     - 113,263 um2
     - not read
     - 113,147 um2

In run 11 the hold repair, whose two-corner session again counted the budgets
from the earlier reference, took the AXI paths from -0.6 back to -67.6 ps. In
run 12 the same repair left -26.8 ps in the flow's session, and the functional
report reads -27.6 ps. The gate delays moved only seven gates' registers, so
not all of the change from run 11 to run 12 is explained by them; the reference
register that the budgets count from moved as well (818.9 ps in run 10,
849.2 ps in run 11).

Run 12's failing endpoints at SS:

::

    u_tile_control.u_fill_engine.issued        -27.6 ps    5 endpoints
    u_slice7/scan_in                           -19.5       1
    u_slice3/scan_in                           -14.1       2
    u_tile_control.u_fill_engine.issue_entry   -10.2      19
    u_merge.g_level2 (second_score)             -4.0       1
    u_merge.g_level2 (second_key)               -3.3       2
    axi_araddr                                  -0.3       1

Slice 4's clock pin came out 77 ps after its target. The tap choice keeps the
best of four passes, and the delay buffers ahead of the gates changed the tree
nets it chooses from; this was not examined further. Flat timing would show
what it costs at the slice's ports.

The top's clock still arrives at 749 ps on average. The tree builder pads the
free branches with up to eight delay buffers in a row to meet the gated
branches, whose gates drive up to four levels of buffers each (the read
return's column gates clock a whole column's registers). Splitting such gates
by placement would shorten every branch and the derated spread with it; it
was not tried.

Global route
------------

Run 12 went on to global routing with ten rounds and without the stage's hold
repair (``SKIP_REPAIR=1``), which run 10 showed to be too slow at the top. It
left 387 overflow on 1,869,010 um of wire, the same as run 10. On the global
route's estimates, with the slow corner alone and the flow's constraints, it
reads:

.. list-table::
   :header-rows: 1

   * - figure
     - run ewc_top_cts_10
     - run 12
   * - setup WNS
     - -416.1 ps
     - -423.4 ps
   * - setup TNS
     - -106,482 ps
     - -79,189 ps
   * - hold WNS at SS
     - -152.2 ps
     - -86.1 ps

::

    u_slice3/scan_in                   -423.4 ps    2 endpoints
    pred_experts                       -365.1      24
    u_slice7/scan_in                   -230.5       2
    u_tile_control.issue_address       -200.0      19
    u_tile_control.spare_onehot        -164.4      62
    u_tile_control.u_request_pipe.wait_onehot_q   -152.4   58
    u_tile_control.slot_count          -148.6     126

The slices' scan inputs are still driven through the port buffer alone over
the whole die: the net from the buffer to the slice pin keeps the floorplan's
repair exclusion, which the commit lifted only from nets that reach a port.
The gap between the tree stage's -27.6 ps and these estimates is the global
route's longer wires and its clock estimates; detailed routing and extraction
have not been made on this database.

.. image:: ewc_top_cts_12.png
