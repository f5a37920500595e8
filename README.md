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

![top after the clock tree](runs/ewc_top_cts_2.png)

*The top after the clock tree (run ewc_top_cts_2): eight slices in two rows, the
request pipeline, directory, victim search, merge and read return in the south
band, the fill engine in the north band.*

This is the base revision through the clock tree at the top and through
detailed routing at the slice. Nothing is signed off: neither level has a final
database or GDS, and the RTL is not frozen, because the top still misses timing
by about 445 ps on paths that need RTL changes.

## Targets and measured results

| target | requirement | measured | run, commit |
|---|---|---|---|
| slice timing | 1111 ps at SS, hold at FF | signoff on the routed database before the ECO: -31.9 ps setup at SS, -64.3 ps hold at FF (open); +16.5 and +15.0 ps after ECO repair on estimates, whose route did not finish | ewc_slice_signoff_1, ewc_slice_final_1, 6590cb3 |
| top timing | 1111 ps at SS | -444.7 ps setup after the clock tree, placement parasitics (open) | ewc_top_cts_2, 45af1bd |
| stall answer | at most 3 cycles | 3 cycles (bench, worst seen) | bench, b40ba09 |
| hit first beat | at most 9 cycles | 8 cycles (bench, worst seen) | bench, b40ba09 |
| throughput | 256 / LANES cycles a token | 8 cycles at 32 lanes | bench workload, b40ba09 |
| prefetch | first AR within prediction time + 16 (24 at 32 lanes) | 24 (bench, worst seen), 23 in the close-score trials; up to 268 with four prefetches outstanding and the read channel saturated (open) | bench, b40ba09 |
| slice size | about 22,000 cells | 17,551 after global routing at 32 lanes (15,194 synthesized; 10,330 at 16 lanes) | ewc_slice_route_1, 6590cb3 |
| top size | about 16,000 cells of its own | 44,658 synthesized (open) | `make top-synth`, 03989b7 |
| slice utilization | 53% | 52.6% cells and SRAMs (53.1% with taps) at 96 x 133 um after global routing, outline not frozen | ewc_slice_route_1, 6590cb3 |
| top outline | about 1:1.3, channels at most 12 um | 418.6 x 336.96 um (1.242, open), channels 9.94 and 10.26 um | ewc_top_place_2, 45af1bd |
| SLVT share | at most 25% | slice 0.11% (20 of 17,551), top 0% | `make check-vt` after the clock trees, c602189 |
| routing | slices M1 to M6, top M1 to M7 | slice routed on M2 to M6 with no router violation; top global routing stops at 36,960 overflow (open) | ewc_slice_route_1, ewc_top_cts_2 |
| coverage | 90% of lines and branches | top 99.8% and 99.7%, slice 100% | `make coverage`, b40ba09 |
| mutants | signoff's bar | top 26 of 30, slice 27 of 30 | `make mutants`, b40ba09 |
| static IR drop | 3% per rail (slice 0.6%, top 2.4%) | slice 0.37% with ideal supplies at its M6 pins, routed database before the ECO; top not run | ewc_slice_signoff_1, 6590cb3 |
| hold at FF | met | slice -64.3 ps in signoff on the routed database, top -135.9 ps after the tree (open) | ewc_slice_signoff_1, ewc_top_cts_2 |
| DRC and LVS | clean | not run (no GDS at either level) | |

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
at a time: `make slice-place`, `slice-cts`, `slice-grt`, `slice-route`,
`slice-final`, `slice-abstract`, `slice-signoff`, and `top-place`, `top-cts`,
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

- The top misses setup by 444.7 ps after the clock tree (run ewc_top_cts_2). The
  synchronized core reset to the clock-gate enables and the merge's second level
  fail by about 445 ps each, then the directory loop through the victim check
  and the allocation. Each needs an RTL change, so the RTL is not frozen and the
  outlines are not derived from it yet.
- The top's own logic is 44,658 cells against an estimate of about 16,000. It
  fills the south band, whose height was raised to 45.36 um (aspect 1.242
  against 1:1.3), and global routing still stops at 36,960 overflow.
- The slice is routed with no router violation, but its ECO's detailed route
  stops on a pin without an access point, so it has no final database, GDS or
  abstract from routing. A full `signoff run` on the routed database before the
  ECO (run ewc_slice_signoff_1) fails on setup (-31.9 ps), hold (-64.3 ps at
  FF), slew, gate-level simulation (an assertion of the top's RTL that fires
  before the first reset from a random start), and DRC, LVS and record for want
  of a GDS and a recorded run. The top has no full `signoff run` yet.
- Flat timing across the hierarchy (`make check-flat-timing`) fails; it has run
  only on placement and clock-tree parasitics.
- The first prefetch address meets its bound of 24 cycles only while fewer than
  four prefetches are outstanding; with the read channel saturated it waited up
  to 268 cycles in the bench's all_miss run.
- No DRC or LVS figure exists at either level, and no IR-drop or routed-SPEF
  figure at the top.
