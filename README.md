# Toubkal-EWC

Toubkal-EWC is the expert weight-tile cache that sits beside one compute cluster
of a mixture-of-experts inference accelerator. For every token the cluster sends
a 256-bit sketch of its hidden state. Eight hardened slices score the sketch
against the INT8 gate rows of their experts, the top merges their sorted results
into the four most likely experts of the next layer and prefetches their first
weight tiles from HBM over an AXI4 read master. The cluster reads 1 KB tiles back
at one 256-bit beat a cycle, and a miss stalls it until the tile has arrived. The
block is built in ASAP7 for 900 MHz at SS, 0.63 V, 100 C, with 32 multiply lanes
per slice and 40 SRAMs.

![slice after sign-off](runs/ewc_slice_signoff_3.png)

*The signed-off slice (run ewc_slice_signoff_3): the gate SRAM on the west
side, the four slot SRAMs on the east side in two facing pairs, the scorer in
between.*

This is the base revision. The slice is signed off: a full `signoff run` on
its final database and GDS ends in `SIGNOFF PASS` (run ewc_slice_signoff_3).
The top is built through its clock tree and global routing, where 10,408
overflow remains after ten rounds (run ewc_top_cts_9), and it misses setup by
224 ps after the tree on placement parasitics (run ewc_top_cts_9), so it has
no detailed route and is not signed off. The RTL is not frozen.

## Targets and measured results

| target | requirement | measured | run, commit |
|---|---|---|---|
| slice timing | 1111 ps at SS, hold at FF | signoff: setup +28.8 ps at SS, hold +12.6 ps at FF, slew within 320 ps | ewc_slice_signoff_3, 93e868d; repeated on the new RTL in ewc_slice_signoff_4, c236777 |
| top timing | 1111 ps at SS | after the clock tree on placement parasitics: -27.6 ps setup, TNS -246 ps, 31 endpoints, in the functional report with the slow corner alone (within the trial netlist's -55 ps); -423.4 ps on the global route's estimates; routed timing open | ewc_top_cts_12, bd960e6 |
| stall answer | at most 3 cycles | 3 cycles (bench, worst seen) | bench in ewc_slice_signoff_3, 93e868d |
| hit first beat | at most 9 cycles | 8 cycles (bench, worst seen) | bench in ewc_slice_signoff_3, 93e868d |
| throughput | 256 / LANES cycles a token | 8 cycles at 32 lanes | bench workload in ewc_slice_signoff_3, 93e868d |
| prefetch | first AR within prediction time + 16 (24 at 32 lanes) | 24 (bench, worst seen), 23 in the close-score trials; up to 268 with four prefetches outstanding and the read channel saturated (open) | bench in ewc_slice_signoff_3, 93e868d |
| slice size | about 22,000 cells | 17,551 after global routing at 32 lanes (15,194 synthesized; 10,330 at 16 lanes) | ewc_slice_route_1, 6590cb3 |
| top size | about 16,000 cells of its own | 47,601 synthesized (open) | ewc_top_cts_9, 276d002 |
| slice utilization | 53% | 53% cells and SRAMs (2,399.2 and 4,365.1 um2) in a 96.012 x 133.38 um core, outline not frozen | ewc_slice_signoff_3, 93e868d |
| top outline | about 1:1.3, channels at most 12 um | 477.36 x 367.2 um (1.300), channels 9.94 and 10.26 um, side bands 29.38 um, south band 66 um, north band 20 um | ewc_top_cts_10, 6f3f9a4 |
| SLVT share | at most 25% | slice 0.11% (20 of 17,551), top 0% | `make check-vt` after the clock trees, c602189 |
| routing | slices M1 to M6, top M1 to M7 | slice routed on M2 to M6 with no violation; top global routing leaves 391 overflow after ten rounds, and detailed routing had 43,715 violations after its first round when it was stopped (open) | ewc_slice_signoff_3, ewc_top_cts_10, ewc_top_route_2 |
| coverage | 90% of lines and branches | top 99.83% and 99.76%, slice 100% | `make coverage`, 2315c8a |
| mutants | signoff's bar | top 28 of 30 (93.3%), slice passes the bar in sign-off | `signoff run --only mutants` on 752de17, ewc_slice_signoff_4 |
| static IR drop | 3% per rail (slice 0.6%, top 2.4%) | slice 0.374% with ideal supplies at its M6 pins; top not run | ewc_slice_signoff_3, 93e868d |
| hold at FF | met | slice +12.6 ps in signoff; top +9.4 ps after the tree's repair on placement parasitics (routed hold open) | ewc_slice_signoff_3, ewc_top_cts_12 |
| DRC and LVS | clean | slice clean in signoff (traced LVS, the kit has no deck); top not run | ewc_slice_signoff_3, 93e868d |

## Tools

The project needs the installed `signoff` command (its sign-off: only
`SIGNOFF PASS` counts), Yosys with read_slang, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, jq, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. `make model` also needs rumur (Debian package).

## Use

The test command is:

    make ci

It runs `signoff run --only lock,design,bench`, the mutants and coverage at
both levels, the own reset check and the self-tests of the own checks that need
no layout (`check-own-ci`), the slice flow through global placement with its
checks (`ci-place`), the early sign-off checks of both levels and the floorplan
and scan check of the placed slice.

`make signoff` builds both levels to GDS, runs `signoff run` in full at each
level and then the own checks (`check-own`: scan shift, four-state reset, flat
timing, floorplan figures, Vt mix). It takes hours. The stages can be made one
at a time: `make slice-place`, `slice-cts`, `slice-grt`, `slice-route`, `slice-eco`,
`slice-repair`, `slice-final`, `slice-abstract`, `slice-signoff`, and `top-place`, `top-cts`,
`top-grt`, `top-route`, `top-final`, `top-signoff`. Each stage saves its
database and reruns only when the content of its inputs changes.
`make model` runs the Murphi protocol models (outside CI, about seven minutes)
and `make model-selftest` shows them failing on broken copies.
build/ holds every result and may be a link to a cache folder.

## Layout

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the testbench and the SRAM models |
| model/ | the reference model and the Murphi models |
| constraints/ | SDC by level and mode |
| flow/ | the Tcl flow library and each block's setup, floorplan, clock and ECO files |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations, locked limits and open items |
| doc/ | specification, interface, integration notes, design review, model checking |
| runs/ | the runs table and a record of each run |

## Open items

Open items stand in `signoff/pending`, a row each, and `make ci` reports them as
SIGNOFF OPEN. In short:

- After the clock tree the top misses setup by 27.6 ps in the functional
  report at SS on placement parasitics (run ewc_top_cts_12), within the trial
  netlist's -55 ps, from 224.0 ps in run ewc_top_cts_9. The tree stage repairs
  setup with the slow corner alone, as sign-off reads the port budgets, repairs
  hold with delay cells, and delays clock gates whose registers come early.
  Hold is +9.4 ps at FF. What is left are the fill engine's issue paths from
  axi_arready and the slices' scan inputs. The clock still arrives at 749 ps on
  average, so the 5% derates take about 75 ps from every path that leaves the
  tree at one end and ends at the other.
- Global routing of the top leaves 391 overflow after ten rounds (run
  ewc_top_cts_10), from 10,408, since the south band is 66 um and the north
  band 20 um tall. Detailed routing on it ended its first round with 43,715
  violations, mostly on M2 and M3, and was stopped (run ewc_top_route_2). The
  top has no routed database, GDS or full `signoff run`, so the RTL is not
  frozen and the outlines are not derived from it.
- Hold repair on the global route's estimates was too slow to finish at the
  top (over 25 minutes without a report line).
- The top's own logic is 47,601 cells against an estimate of about 16,000.
- Flat timing across the hierarchy (`make check-flat-timing`) fails; the top
  has no routed SPEF.
- The first prefetch address meets its bound of 24 cycles only while fewer than
  four prefetches are outstanding; with the read channel saturated it waited up
  to 268 cycles in the bench's all_miss run.
