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

This is the base revision. The RTL is frozen at commit `752de17`, with one
later change for the rtl check (commit `bcd5deb`, the merge pair's expert
select), and the
slice and top outlines derived from it are given in doc/spec.rst, section
"RTL freeze and outlines". The slice is signed off: a full `signoff run` on its
final database and GDS ends in `SIGNOFF PASS` (run ewc_slice_signoff_3, repeated
on the frozen RTL as ewc_slice_signoff_4). The top has been taken to GDS once,
from a detailed route cut after its first round (run ewc_top_route_4, 37,981
routing violations). Its first full `signoff run` on that database (run
ewc_top_signoff_1) had passed fourteen checks and failed six when this
revision was written, and routing, DRC, IR and the clock and constraint checks
were still running. The top is
not signed off: routing, setup and hold fail.

## Targets and measured results

| target | requirement | measured | run, commit |
|---|---|---|---|
| slice timing | 1111 ps at SS, hold at FF | signoff: setup +28.8 ps at SS, hold +12.6 ps at FF, slew within 320 ps | ewc_slice_signoff_3, 93e868d; repeated on the new RTL in ewc_slice_signoff_4, c236777 |
| top timing | 1111 ps at SS | routed once: -373.2 ps setup at SS in sign-off, in flat timing and in the final report (open); after the clock tree: -27.6 ps with the packed placement (ewc_top_cts_12, bd960e6), -119.4 ps with the spread one | ewc_top_signoff_1, ewc_top_flat_1, a08746a; ewc_top_cts_13, 3077a57 |
| stall answer | at most 3 cycles | 3 cycles (bench, worst seen) | bench in ewc_slice_signoff_3, 93e868d |
| hit first beat | at most 9 cycles | 8 cycles (bench, worst seen) | bench in ewc_slice_signoff_3, 93e868d |
| throughput | 256 / LANES cycles a token | 8 cycles at 32 lanes | bench workload in ewc_slice_signoff_3, 93e868d |
| prefetch | first AR within prediction time + 16 (24 at 32 lanes) | 24 (bench, worst seen), 23 in the close-score trials; up to 268 with four prefetches outstanding and the read channel saturated (open) | bench in ewc_slice_signoff_3, 93e868d |
| slice size | about 22,000 cells | 17,551 after global routing at 32 lanes (15,194 synthesized; 10,330 at 16 lanes) | ewc_slice_route_1, 6590cb3 |
| top size | about 16,000 cells of its own | 47,601 synthesized (open) | ewc_top_cts_9, 276d002 |
| slice utilization | 53% | 53.3% of a 96.012 x 133.38 um core (cells and taps 2,456.9 um2, SRAMs 4,365.1 um2); outline 97.2 x 134.46 um derived at freeze in doc/spec.rst | ewc_slice_signoff_4, c236777 |
| top outline | about 1:1.3, channels at most 12 um | 477.36 x 367.2 um (1.300), channels 9.936 and 10.26 um, side bands 29.376 um, south band 66.96 um, north band 21.06 um; derived at freeze in doc/spec.rst | ewc_top_route_4, a08746a |
| SLVT share | at most 25% | slice 0.11% (20 of 17,551), top 0% | `make check-vt` after the clock trees, c602189 |
| routing | slices M1 to M6, top M1 to M7 | slice routed on M2 to M6 with no violation; top global routing leaves 265 overflow after ten rounds; detailed routing left 37,981 violations after one round (ewc_top_route_4) and 11,527 after two on the packed placement (ewc_top_route_3) (open) | ewc_slice_signoff_3, ewc_top_cts_13, ewc_top_route_3, ewc_top_route_4 |
| coverage | 90% of lines and branches | top 99.83% and 99.76%, slice 100% | `make coverage`, 2315c8a |
| mutants | signoff's bar | top 28 of 30 (93.3%), slice passes the bar in sign-off | `signoff run --only mutants` on 752de17, ewc_slice_signoff_4 |
| static IR drop | 3% per rail (slice 0.6%, top 2.4%) | slice 0.374% with ideal supplies at its M6 pins; top's first sign-off run had not reached its IR check when this was written (open) | ewc_slice_signoff_3, 93e868d; ewc_top_signoff_1 |
| hold at FF | met | slice +12.6 ps in signoff; top -103.6 ps in sign-off, routed once with no hold repair after the tree, -155.8 ps in flat timing (open) | ewc_slice_signoff_3, ewc_top_signoff_1, ewc_top_flat_1 |
| DRC and LVS | clean | slice clean in signoff (traced LVS, the kit has no deck); top LVS 1,830 shorts on a one-round route, top DRC not read (open) | ewc_slice_signoff_3, 93e868d; ewc_top_signoff_1 |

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
The top's global routing stops on any overflow unless `TOP_ALLOW_OVERFLOW=1`
is given, and its detailed routing runs up to 20 rounds, which takes longer
than a working session at present. `ROUTE_ITERATIONS=N` in the environment
caps the router at rounds 0 to N, for a database that is only to be read (run
ewc_top_route_4 used 0).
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

- Detailed routing of the top does not finish in a session. Two rounds took
  the packed placement from 42,572 to 11,527 violations in 2.5 hours, most of
  them in the south band's centre (run ewc_top_route_3). Its database was lost
  at fill, which now runs after the database is saved. With the placement spread
  (density 0.55, one site of padding), global routing leaves 265 overflow and the
  first round 37,981 violations (runs ewc_top_cts_13 and ewc_top_route_4). The
  GDS and the sign-off run of the top rest on that one-round route.
- Top timing. After the tree the packed placement came to -27.6 ps at SS (run
  ewc_top_cts_12) and the spread one to -119.4 ps (run ewc_top_cts_13), the
  merge's second level, the fill engine's issue registers and the upper row's
  scan outputs being worst. Sign-off on the one-round route reads -373.2 ps of
  setup at SS (1,566 endpoints) and -128.4, -110.6 and -103.6 ps of hold at SS,
  TT and FF (339 to 942 endpoints), with no hold repair after the tree (runs
  ewc_top_route_4 and ewc_top_signoff_1). The flow's own report now reads the
  same figures; it had read -108.6 ps while it timed the routed top without
  reading its SPEF. The clock arrives at about 755 ps, so the 5% derates take
  about 75 ps from paths across the tree.
- Clock slew at the top's registers is over sign-off's 60 ps at the typical
  corner: 289 pins on placement estimates (run ewc_top_cts_13), 983 on the
  global route's wires and 931 extracted from the one-round route (339 ps
  worst, run ewc_top_route_4). The worst leaves drive 20 registers of a fixed
  strip over up to 127 um. Splitting the wide leaves after the tree cost 46 ps
  of setup and 454 more hold cells (run ewc_top_cts_14) and was not kept.
- Flat timing across the hierarchy (`make check-flat-timing`) runs on routed
  SPEF and fails on setup and hold (run ewc_top_flat_1).
- The top's own logic is 47,601 cells against an estimate of about 16,000.
- The first prefetch address meets its bound of 24 cycles only while fewer than
  four prefetches are outstanding; with the read channel saturated it waited up
  to 268 cycles in the bench's all_miss run.
