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

![routed top](runs/ewc_top_signoff_4_routing.png)

*The base top of run 28 (commit `ef6a6ee`), the last top laid out to the end,
as judged in sign-off run ewc_top_signoff_4: its own wires on M2 to M7 and the
eight slices as frames. The read data and sketch buses cross the slices on M7
(cyan), and the top's logic sits in the south band.*

This is the base revision. Its RTL was frozen at commit `752de17`, and each
change made since, for a review finding or a failing bench case, is listed in
*Toubkal-EWC specification*, section "RTL freeze and outlines". The final
revision (route commit) is the same RTL with the patches in eco/, and its
bench passes.

The design is not signed off. Each level stands as follows.

| level | RTL | last finished layout | sign-off |
|---|---|---|---|
| slice | unchanged since the freeze | final database and GDS, rebuilt at `1a945ca` | SIGNOFF PASS (ewc_slice_signoff_9, as in ewc_slice_signoff_8) |
| base top | `c78aff4` | run 28 at `ef6a6ee`, on the RTL before the later changes | SIGNOFF FAIL on timing, slew and two shorts (ewc_top_signoff_4) |
| final top | `c78aff4` with eco/ | none | not run |

On the present RTL the base top has been laid out to its detailed route, and
its ECO stopped before its routes (run 57, record ewc_top_route_57), and the final top to its
tree stage. What each still misses is listed under "Open items" below.

## Targets and measured results

| target | requirement | measured | run, commit |
|---|---|---|---|
| slice timing | 1111 ps at SS, hold at FF | signoff: setup +28.8 ps at SS, hold +12.6 ps at FF, slew within 320 ps | ewc_slice_signoff_9, f5d7f05 (the same layout as ewc_slice_signoff_3 and 8) |
| top timing | 1111 ps at SS | present RTL (c78aff4): -280.2 ps at SS on run 57's detailed route before its ECO, -51.7 ps after the ECO's repairs with new nets estimated (open); last sign-off of a top: -156.3 ps on run 28's route, RTL before the later changes | run 57 of ewc_top_route_57 (f5d7f05); ewc_top_signoff_4 (ef6a6ee) |
| stall answer | at most 3 cycles | 3 cycles (bench, worst seen) | bench in ewc_slice_signoff_3, 93e868d |
| hit first beat | at most 9 cycles | 8 cycles (bench, worst seen) | bench in ewc_slice_signoff_3, 93e868d |
| throughput | 256 / LANES cycles a token | 8 cycles at 32 lanes | bench workload in ewc_slice_signoff_3, 93e868d |
| prefetch | first AR within prediction time + 16 (24 at 32 lanes) | 24 with the read channel free, also when a landing predicts the held victim and the next-ranked slot (bench replacement) and when a READ hits the slot about to be the victim (bench replacement); 48 at 8 lanes; 812 behind a busy read channel, over every measured sketch (open) | bench on 0167925; all_miss on 1877ba1 |
| slice size | about 22,000 cells | 17,551 after global routing at 32 lanes (15,194 synthesized; 10,330 at 16 lanes) | ewc_slice_route_1, 6590cb3 |
| top size | about 16,000 cells of its own | 52,077 synthesized (47,836 counted by sign-off's size check, bar 48,000); the specification plans the top at its measured count by module (open against the first estimate) | `signoff run --only size` on the synthesis of c78aff4 |
| slice utilization | 53% | 53.3% of a 96.012 x 133.38 um core (cells and taps 2,456.9 um2, SRAMs 4,365.1 um2); outline 97.2 x 134.46 um derived at freeze in *Toubkal-EWC specification*, section "RTL freeze and outlines" | ewc_slice_signoff_4, c236777 |
| top outline | about 1:1.3, channels at most 12 um | 477.36 x 367.2 um (1.300), channels 9.936 and 10.26 um, side bands 29.376 um, south band 66.96 um, north band 21.06 um; derived at freeze in *Toubkal-EWC specification*, section "RTL freeze and outlines" | ewc_top_route_4, a08746a |
| SLVT share | at most 25% | slice 0.11% (20 of 17,551), top 0% | `make check-vt` after the clock trees, c602189 |
| routing | slices M1 to M6, top M1 to M7 | slice routed on M2 to M6 with no violation; top: run 57's detailed route left 7 violations, shorts of two nets into slice 2 and one spacing marker, for its ECO (open) | ewc_slice_signoff_9; run 57 of ewc_top_route_57 (f5d7f05) |
| coverage | 90% of lines and branches | top 99.85% and 99.79%, slice 100% | `signoff run --only coverage` in `make ci` on 741f575 (top) and in ewc_slice_signoff_8 (slice) |
| mutants | signoff's bar | top 30 of 30 and 19 of 20 in control logic, the survivor in *Toubkal-EWC code coverage* (without a possible test); final top 28 and 18 before the repairs; slice passes the bar in sign-off | `signoff run --only mutants` in `make ci` on 741f575; `make final-mutants` on 9252cfc; ewc_slice_signoff_8 |
| static IR drop | 3% per rail (slice 0.6%, top 2.4%) | slice 0.374% with ideal supplies at its M6 pins; top VSS 0.97% and VDD 0.70% at the bump model's feed points on run 28's route | ewc_slice_signoff_3, 93e868d; ewc_top_signoff_4 |
| clock slew at registers | sign-off's 60 ps at TT | slice 47.1 ps; top: 230.1 ps at TT at the slices' reset copies on run 57's route in the flow's report (open) | ewc_slice_signoff_5; run 57 of ewc_top_route_57 |
| hold at FF | met | slice +12.6 ps in sign-off; top: -18.2 ps at FF (-8.0 at TT, -12.6 at SS) on run 57's route before its ECO, +0.8 ps at FF after its repairs with new nets estimated (open); shift mode -12.6 ps at SS on that route (open) | ewc_slice_signoff_9; run 57 of ewc_top_route_57 |
| DRC and LVS | clean | slice clean in signoff (traced LVS, the kit has no deck); top LVS traced clean and DRC without a counted marker in 356 windows on run 28's route | ewc_slice_signoff_3, 93e868d; ewc_top_signoff_4 |

## Tools

The project needs the installed `signoff` command (its sign-off: only
`SIGNOFF PASS` counts), Yosys with read_slang, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, jq, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. `make model` also needs rumur (Debian package).

## Use

The test command is:

    make ci

It runs `signoff run --only lock,design,bench`, the sketch front end's unit
bench (`make unit-bench`), the mutants and coverage at
both levels, the own reset check and the self-tests of the own checks that need
no layout (`check-own-ci`), the slice flow through global placement with its
checks (`ci-place`), the early sign-off checks of both levels and the floorplan
and scan check of the placed slice.

`make signoff` builds both levels and the final revision's top to GDS, runs
`signoff run` in full on each and then the own checks (`check-own`: scan shift,
four-state reset, flat timing, floorplan figures, Vt mix, revisions). It takes
hours. The stages can be made one at a time: `make slice-place`, `slice-cts`,
`slice-grt`, `slice-route`, `slice-eco`, `slice-repair`, `slice-final`,
`slice-abstract`, `slice-signoff`, `top-place`, `top-cts`, `top-grt`,
`top-route`, `top-final`, `top-signoff`, and for the final revision
`final-synth`, `final-floorplan`, `final-place`, `final-cts`, `final-route`,
`final-eco`, `final-layout`, `final-signoff`. Each stage saves its database and
reruns only when the content of its inputs changes. The final revision runs the
base top's flow in build/final/layout and holds its floorplan to the base
revision's floorplan (*Toubkal-EWC integration notes*, section "Building the
final revision").
The top's `top-grt` routes globally and repairs setup in that session, then
repairs slew, and hold at SS and FF, on the saved route in sessions of their
own. It stops on any overflow, as the ECO's incremental global route does,
unless `TOP_ALLOW_OVERFLOW=1` is given, and its
detailed routing runs up to 20 rounds (7,440 s at 8 threads in run 57). `ROUTE_ITERATIONS=N` in the environment
caps the router at rounds 0 to N, for a database that is only to be read (run
ewc_top_route_4 used 0).
`make top-handoff` writes the hand-off views of the top (GDS, LEF, Liberty
at each corner, netlist, SPEF and the SDC of each mode, with the slice's views)
from its final database into build/handoff/ewc_top, and
`HANDOFF_REVISION=ewc_top_final` does the same for the final revision.
`make check-revisions` compares the outlines and pins of the two revisions'
routed databases. Both are described in *Toubkal-EWC integration notes*.
`make model` runs the Murphi protocol models (outside CI, about 19 minutes on 2 threads)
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

- The RTL changes since run 28 are in no finished layout, and each stays open
  until both tops carry it through sign-off: fetches held after a reset until
  a configuration with `CTRL.ENABLE` arrives (so that no fetch uses the reset
  value of `WEIGHT_BASE`), the prefetch ID freed at its last beat's handshake,
  the replaced count, the victim search's ranking of a landing prediction and
  its runner-up, the slice bus row's own clock gate, and shift mode with
  `scan_en` timed. The bench passes with their tests at 32 lanes (`make ci` on `8cb84db`).
- Layout of the base top. The present RTL has no finished layout. Run 56 and
  run 57, from the same commit and thread count, reached the detailed route;
  their global routes came out 148 ps apart in setup (-88.0 and -236.3 ps at
  SS), so the flow does not repeat from the tree stage's hold repair on.
  Run 57's detailed route left 7 violations, shorts of two sketch column nets
  into slice 2 and one spacing marker, and read -280.2 ps of setup at SS
  (merge level 2 to `pred_experts`, with 125 ps of clock skew against the
  path) and -12.6, -8.0 and -18.2 ps of hold at SS, TT and FF. Its ECO split
  the two shorted nets ahead of the slice, and its repairs reached +0.3 ps of
  setup before the hold repair and -51.7 ps after it, with the new nets
  estimated. The ECO then stopped at its overflow gate: its incremental
  global route warned of congestion and left M6 guides inside slices 0 and 1
  on 16 nets, seven of them read-data nets, so it wrote no database. The
  clock slew at the slices' reset copies (236.6 ps at SS, 230.1 ps at TT) is
  over sign-off's 60 ps.
- Layout of the final top. Its tree stage reads -178.2 ps of setup at SS on
  the victim search's first stage, against -45.8 ps in the base top, with a
  mean clock arrival 79 ps later. Useful skew on it took the failing endpoints
  from 1,258 to 410 but not the worst path (record ewc_top_route_57), and is
  not in the flow. It has no detailed route, so `make check-revisions` fails.
- Sign-off of both tops, including shift-mode timing with every register
  clocked. No routed top of the present RTL has been judged; the last sign-off
  run of a top (ewc_top_signoff_4, on run 28) failed on timing, slew and two
  shorts. No hand-off views have been built from a routed top of the present
  RTL.
- Hold in shift mode, clock slew at TT and port-register skew are judged only
  by sign-off, which has not seen a routed top of the present RTL.
- The registers arrive at about 720 ps on average at SS (base top, run 57's
  tree stage) against the specification's 525 ps.
- Flat timing across the hierarchy (`make check-flat-timing`) fails on routed
  SPEF of the RTL before the later changes (run ewc_top_flat_1).
- The top's own logic is 52,077 cells (47,836 as sign-off counts them, bar
  48,000) against a first estimate of about 16,000.
- The bench sends no READ of the victim slot in the last two cycles before the
  prefetch bound (three for a tied slot). Such a READ is compared after the
  allocation has taken its slot, and the reference model, which allocates when
  the address is seen, cannot follow that order.
- The first prefetch address is due 24 cycles after its sketch at 32 lanes. It
  is met while fewer than four prefetches are outstanding and no demand fetch
  is waiting, and missed behind a busy read channel: up to 812 cycles in
  all_miss, 355 at 8 lanes, so sign-off's goal
  `prefetch_cycles_beyond_prediction` fails (*Toubkal-EWC design review*,
  section "After RTL freeze", row 8).
