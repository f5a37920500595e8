The repaired RTL from floorplan to global route, and the fill engine's end report
=================================================================================

Runs 45 and 46 rebuild the top at 8 threads on the RTL with the five repairs
listed in *Toubkal-EWC specification*, section "RTL freeze and outlines", and
the shift constraints that time ``scan_en`` (commit ``1877ba1`` and later). The
slice views come from the slice rebuilt on the same commit (record
``ewc_slice_signoff_8``). ``make top-grt THREADS=8`` was started on each.

Run 45
------

Run 45 (RTL of ``1877ba1``, flow as landed before it) read -404 ps of setup
after the tree stage's repairs, 2.2 times run 40's -89.9 ps::

    scan: 8611 flops swapped to SDFH, SE on scan_en
    floorplan: 77 issue and report registers fixed in the south band
    floorplan: 1269 fill engine registers, clock gates and pin buffers fixed in the north band
    clock: after setup repair, setup -405.7 ps
    clock: after hold repair, setup -403.8 ps, hold 2.5 ps
    grt: overflow 682
    grt: setup -360.0 ps, hold -20.0 ps

The worst paths (read on the tree stage's database with placement estimates)
went from ``axi_rid`` and from the slices' read strobes into the fill engine's
end report and its fill gate::

    -403.8  slice_rd_valid[3] -> u_tile_control.u_fill_engine.u_fill_gate.u_icg_tile9/ENA
    -305.2  axi_rid[2] -> u_tile_control.end_valid
    -196.2  axi_rid -> u_tile_control.u_fill_engine.entry_count[1]
    -177.9  axi_rid -> u_tile_control.u_fill_engine.burst_beat[4]

The new end report register ``end_valid`` is the fill engine's, but synthesis
names it after the tile control's net, so the floorplan's pattern for the fill
engine's report registers (``u_tile_control.complete_*``) did not fix it in
the north band. The placer put it beside its south-band copy, and ``axi_rid``
then crossed the die to it through six buffers after its ID compare. The
south-band copy (``ended_*``) was not anchored either. The floorplan now
fixes ``u_tile_control.end_*`` with the fill engine's control at the north
band's centre and ``u_tile_control.ended_*`` with the issue and report
registers in the south band (``flow/ewc_top/setup.tcl``).

The first global route overflowed by 682, all of it on four nets that the
tree stage's repair had made between buffers in the column channels and the
west band (``net15160``, ``net16408``, ``net14741`` and the clock net
``clknet_4_7_1_core_clk_regs``), each routed straight across an upper slice
where no horizontal track is free (``capacity:0 usage:1`` in 170 cells each).
The setup repair on that route then stood in its first iteration for 45
minutes (858 endpoints, -360 ps), and the run was stopped.

Run 46
------

Run 46 is run 45 with the two anchors (the flow of ``c9a9e21`` with the
anchors of ``4f6b188``)::

    floorplan: 81 issue and report registers fixed in the south band
    floorplan: 1273 fill engine registers, clock gates and pin buffers fixed in the north band
    clock: after, core_clk at slow: 1240 port registers -28.4 to +26.8 ps from the mean of 664.3 ps, 0 beyond 30 ps, 0 beyond 55.6 ps
    clock: after setup repair, setup -164.7 ps
    clock: after hold repair, setup -163.6 ps, hold 10.0 ps

The end report's path is gone from the misses. The worst left on the tree
stage's database::

    -164.0  slice_rd_valid[7] -> u_tile_control.u_fill_engine.u_fill_gate.u_icg_tile9/ENA
    -125.3  axi_rid -> u_tile_control.u_fill_engine.burst_beat[4]
    -123.6  axi_rid -> u_tile_control.u_fill_engine.failed[3]
    -121.0  u_slice7/scan_out -> scan_out[15]
    -104.0  slice_rd_valid -> u_slice3/fill_valid

The fill gate's path is the fill engine's write strobe to a slice,
``slice_fill_valid[k] = fill_pending[k] & ~slice_rd_valid[k]``, whose NOR2x2
drives the slice's pin across the band (29.6 fF, 415 ps of slew, 593 ps of
delay) and the OR of the eight strobes that says the fill register was
written. Repair is kept off the nets at slice pins until the global route, so
the tree stage leaves the NOR's slew as it is. The burst table's paths are the
new per-ID beat count and error, selected by ``axi_rid`` at the handshake, on
the 555 ps input budget.

Its global route (``make top-grt`` ran on to the hold stage) had no overflow,
and its repairs brought setup to -185.5 ps at SS::

    grt: overflow 0
    grt: setup -228.0 ps, hold -73.6 ps
    grt: after the setup repair, setup -186.2 ps, tns -8485.9 ps
    grt: after the repair's routes, setup -203.7 ps, tns -25312.1 ps
    grt: 598 slew and 0 capacitance misses on the global route
    grt: 5 slew and 0 capacitance misses after the repair, 5015 slice nets freed for it
    grt: after the hold repair's routes, slow setup -185.5 ps, hold 20.5 ps; typical setup -18.8 ps, hold 15.4 ps; fast setup 62.3 ps, hold -8.0 ps

Read again with placement estimates on its last database, every miss over
40 ps starts at ``axi_rid``::

    -134.4  axi_rid -> u_tile_control.u_fill_engine.burst_beat[*] (25 endpoints)
    -134.0  axi_rid -> u_tile_control.u_fill_engine.failed[*]
    -108.7  axi_rid -> u_tile_control.u_fill_engine.issued[*]
    -107.7  axi_rid -> u_tile_control.end_id[*], end_valid
     -78.1  u_sliceN/scan_out -> scan_out[*]

The read channel's control pins stood at the north edge's west end, 230 um
from the burst table at the band's centre, as in run 40 (record
``ewc_top_grt_38``). They now stand at the inner end of the edge's west half,
beside the read address (``axi_rvalid`` to ``axi_rlast`` at 208.7 to
221.4 um).

The fill gate's path came from the keep-off rule. A net at slice pins with up
to two other terminals was kept from repair until the global route, and the
read and fill strobes (``slice_rd_valid``, ``slice_fill_valid``) each have a
driver and one load in the top besides the slice pin. These 16 nets are the
only ones at slice pins with two other terminals, so the rule now keeps off
nets with at most one (``slice_net_terminals`` 1 in ``flow/ewc_top/setup.tcl``).

Run 47
------

Run 47 is run 46 with the pins moved and the strobes free (commit
``4f6b188``)::

    pins: 137 on the north edge between 2.0 and 225.352 um
    clock: after setup repair, setup -101.3 ps

On the tree stage's database only eight endpoints miss::

    -106.5  u_slice7/scan_out -> scan_out[15] and one more
     -32.3  u_tile_control.u_victim_search.level16_q[*]
     -13.6  axi_rid -> u_tile_control.u_fill_engine.burst_beat[*] (5 endpoints)

The tree stage's own report of the hold-repaired database reads -106.4 ps at
SS (TNS -994.3 ps, 36 endpoints) and +5.7 ps of hold, and the slowest clock
pin 185.6 ps of slew at SS (``slice_sk_valid[6]``).

.. image:: ewc_top_grt_45.png

*Run 47 after its tree stage: the fill engine's control and the read channel's
pins at the north band's centre, the rest of the top's logic in the south
band, the slices as frames.*

Its first global route overflowed by 7, again on one net between two of the
tree stage's wire buffers in neighbouring column channels (``net16095``, from
242.0 to 342.1 um at y = 281.7 to 305.0 um), routed straight across the upper
slice of column 2 (``capacity:0 usage:1`` in 172 cells)::

    grt: overflow 7
    grt: setup -163.6 ps, hold -39.0 ps
    [INFO RSZ-0094] Found 947 endpoints with setup violations.
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The setup repair stood in its first iteration for 27 minutes after an
incremental route raised GRT-0232, and the run was stopped. Runs 45 and 47 thus
show the same fault: a net that the tree stage's repair makes between buffers
in two column channels has no horizontal track between them except through the
row channel or a band, and the global router overflows through the slice
instead of taking the detour. The next step is to keep such buffers out of the
column channels or to route these nets again with the slices' area blocked
before the setup repair, and then to route run 47's database in detail.

What was not run
----------------

Neither run reached a detailed route, an ECO or sign-off, so no figure here is
of routed wires. The fast and typical corners were read only by the hold
repairs' own summaries.
