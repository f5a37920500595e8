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

![top after placement](runs/ewc_top_place_1.png)

*The top after placement (run ewc_top_place_1): eight slices in two rows, the
request pipeline, directory and read return in the south band, the fill engine
in the north band.*

This is the base revision through placement. Nothing is signed off yet: no level
has been routed, and `signoff run` has been run only for the groups listed below.

## Targets and measured results

| target | requirement | measured | run, commit |
|---|---|---|---|
| core clock | 900 MHz (1111 ps) at SS | slice +181 ps setup at placement, ideal clock (estimate) | ewc_slice_place_2, 03344b3 |
| top timing | 1111 ps at SS | -443.7 ps setup at placement, ideal clock (open) | ewc_top_place_1, e3eee36 |
| stall answer | at most 3 cycles | 3 cycles (bench, worst seen) | bench, 469bbd8 |
| hit first beat | at most 9 cycles | 8 cycles (bench, worst seen) | bench, 469bbd8 |
| throughput | 256 / LANES cycles a token | 8 cycles at 32 lanes | bench workload, 469bbd8 |
| prefetch | first AR within prediction time + 16 (24 at 32 lanes) | 24 in the workload, 26 in eight scoring trials (missed) | bench, see open items |
| slice size | about 22,000 cells | 16,361 placed at 32 lanes (10,330 synthesized at 16 lanes) | ewc_slice_place_2, 03344b3 |
| top size | about 16,000 cells of its own | 38,543 synthesized | `make top-synth`, e3eee36 |
| slice utilization | 53% | 52% at 96 x 133 um, outline not frozen | ewc_slice_place_2, 03344b3 |
| top outline | about 1:1.3, channels at most 12 um | 418.6 x 321.8 um (1.301), channels 9.9 and 10.3 um | ewc_top_place_1, e3eee36 |
| request and read-return paths | 722 ps in and out, 500 ps out | +106 to +897 ps at each stage | ewc_top_place_1, e3eee36 |
| SLVT share | at most 25% | 0% (slice, LVT and RVT only) | ewc_slice_place_2, 03344b3 |
| static IR drop | 3% per rail | not run | |
| hold at FF | met | not run | |
| DRC and LVS | clean | not run | |

## Tools

The project needs the installed `signoff` command (its sign-off: only
`SIGNOFF PASS` counts), Yosys with read_slang, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, jq, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. `make model` also needs rumur (Debian package).

## Use

The test command is:

    make ci

It runs `signoff run --only lock,design,bench` and the mutants at both levels,
the slice flow through global placement with its checks (`ci-place`), the early
sign-off checks of both levels and the floorplan and scan check of the placed
slice.

Other targets: `make slice-place`, `make slice-abstract`, `make top-place`,
`make model` (the Murphi protocol models, outside CI, about five minutes).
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

- The top misses timing at placement by 443.7 ps on the path from the request's
  tag register to the fill engine's address issue, which crosses the die
  (run ewc_top_place_1). The slice meets timing at placement.
- The first prefetch address came 26 cycles after its sketch, against 24, in
  eight close-score trials of the bench's scoring run with no prefetch
  outstanding. The bench prints them as PREFETCH BOUND MISS and counts them in
  the figure; the cause is not found yet.
- The first prefetch address meets its bound of 24 cycles (32 lanes) only
  while fewer than four prefetches are outstanding. With the AXI read channel
  saturated it waited up to 265 cycles in the bench's all_miss run.
- The top's own logic is 38,543 cells against an estimate of about 16,000.
- No clock tree, routing, GDS, coverage, IR, DRC or LVS run has been made yet,
  and the outlines are not frozen.
