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

*The top as routed in run 28 (ewc_top_cts_28), on the RTL before the five
repairs, and judged by sign-off in run ewc_top_signoff_4, not signed off: its own wires on M2 to M7, the eight slices as frames.
The read data and the sketch buses cross the slices on M7 (cyan), and the top's
logic sits in the south band.*

This is the base revision. The RTL is frozen at commit `752de17`. Three later
changes each answer a finding of the design review's section "After RTL freeze"
(the merge pair's expert select, the victim search's slot select and the read
return's OR wrapper), and seven repairs each answer a failing case of the bench:
fetches held after a fabric reset until the block is enabled again, a prefetch
ID freed at its last beat's handshake, the victim search's spare from tied
slots, the replaced count, the slice bus row's own clock gate, and a victim
search that ranks a landing prediction's flags from the landing cycle on, with
the search's first result on them as the spare, and a search that leaves out a
slot a READ has hit and keeps the runner-up of that ranking beside its spare
(*Toubkal-EWC specification*,
section "RTL freeze and outlines", with the outlines derived from the frozen
RTL). Shift mode now times `scan_en` and holds only
`scan_mode`, so every register behind a clock gate is clocked in that mode.

The slice's RTL has not changed since the freeze. It is signed off: a full
`signoff run` on its final database and GDS ends in `SIGNOFF PASS` (run
ewc_slice_signoff_3, last repeated on the present RTL and constraints as
ewc_slice_signoff_8).

The top is not signed off. The present RTL's top has one detailed route (run 56,
record ewc_top_route_56) with 7 violations left; its ECO stopped before its
routes, and no sign-off run has been made of it.
The victim search was repaired once more (commits `d25898b` to `12c4ea4`): it
now ranks a landing prediction's predicted flags from the landing cycle on, and
takes the search's first result on them as a spare, so that a prediction that
makes the held victim and the next-ranked slot predicted again meets the 24-cycle
prefetch bound (the bench's replacement test: 26 cycles before, 24 after; 50 and
48 at 8 lanes). A READ of the spare's slot in the cycles before the bound had
still made the first address up to 5 cycles late, and a result ranked before a
READ hit the held slot could let a prefetch take a slot of higher count; commit
`0167925` leaves a hit slot out of the search, checks each result against the
slots in use before it replaces the held result, and keeps the runner-up of the
landing's ranking beside the spare (the bench's replacement run: 26 to 29 cycles
before, 24 after; 50 to 53 and 48 at 8 lanes); `7ad2b99` and `c78aff4` move the
runner-up's last compare into the third stage. The scan ports of slices 2, 3, 6
and 7 now stand on the east edge (`e0c094a`), since from the west edge those
slices' scan outputs missed their budgets in every run (run 55, a trial to the
tree stage: scan_out[15] from -121.7 to passing, worst scan output +2.7 ps).
Run 56, on the present RTL and flow, read -48.3 ps after the tree stage's
setup repair (68 endpoints after its hold repair, the worst in the search's
first stage) and, with no overflow, -88.0 ps after the slew repair on its
global route, whose setup repair (-48.8 ps) lost ground on its rerouted nets;
after the hold repair there, hold is +12.5, +13.9 and +8.5 ps at SS, TT and FF
with no slew miss. Its detailed route (7,078 s at 8 threads) left 7 violations,
shorts of three nets into slices 1, 2 and 3, and the west band's markers of run
53 did not come back. On the ECO stage's extraction of it, before any change,
setup reads -118.8 ps at SS and hold -20.8, -21.6 and -31.8 ps at SS, TT and
FF. The route stage's own reports (-116.2 ps of setup, -113.9 ps of hold at SS)
come from an extraction in the report's session that leaves 11,210 drivers
unannotated, and are not used.
On the RTL of
`0167925`, run 54 read -228.3 ps after the setup repair on its global route,
worst the search's first-stage runner-up, and was stopped there; run 53 (RTL of
`12c4ea4`) read -165.1 ps after the hold repair on its global route, with the
merge's level-2 registers clocked 142 ps before the merge inputs that feed them,
and its detailed route stopped converging at about 2,970 violations along the
west edges of slices 0 and 4 (records ewc_top_grt_50 and ewc_top_grt_54). The hold repairs now also see `scan_en`'s shift minimum
(`e8fb578`). The only sign-off run of a routed top is of the RTL before the
repairs (run ewc_top_signoff_4 on run 28), which passed LVS, DRC, IR drop, the
grid and placement checks and failed on timing, slew and two shorts. The
history of every run is in runs/README.md.

The final revision (route commit) is specified, reviewed and model-checked. Its
RTL and bench are patches in eco/ whose bench passes. Its top was built to its
tree stage beside runs 52 and 53 with its floorplan held to the base floorplan
(record ewc_top_final_grt_3). There the tree stage's pull-back of two
north-band victim search cells had left their wire repeaters in the channels
(-469.2 ps); with the repeaters moved too (`8922451`) it read -84.6 ps, the
directory slots' clock gate enables from `issue_valid` next after the scan
outputs. On 12c4ea4 its tree stage read -153.5 ps after the setup repair (not read further). It has no global or detailed route on the present RTL.

## Targets and measured results

| target | requirement | measured | run, commit |
|---|---|---|---|
| slice timing | 1111 ps at SS, hold at FF | signoff: setup +28.8 ps at SS, hold +12.6 ps at FF, slew within 320 ps | ewc_slice_signoff_3, 93e868d; repeated on the present RTL and constraints in ewc_slice_signoff_8, 5fc308c |
| top timing | 1111 ps at SS | present RTL (c78aff4): -118.8 ps at SS on run 56's detailed route, before any ECO, on the ECO stage's extraction (-88.0 ps on its global route); RTL of 0167925: -228.3 ps at SS after the setup repair on the global route (run 54, stopped); RTL of 12c4ea4: -165.1 ps at SS after the hold repair on the global route (run 53) (open); RTL before the repairs: -156.3 ps in sign-off on run 28's route (open) | run 56 of ewc_top_route_56 and ewc_top_grt_54 (741f575); run 54 (0167925); run 53 of ewc_top_grt_50 (12c4ea4); ewc_top_signoff_4 on run 28 of ewc_top_cts_28 (ef6a6ee) |
| stall answer | at most 3 cycles | 3 cycles (bench, worst seen) | bench in ewc_slice_signoff_3, 93e868d |
| hit first beat | at most 9 cycles | 8 cycles (bench, worst seen) | bench in ewc_slice_signoff_3, 93e868d |
| throughput | 256 / LANES cycles a token | 8 cycles at 32 lanes | bench workload in ewc_slice_signoff_3, 93e868d |
| prefetch | first AR within prediction time + 16 (24 at 32 lanes) | 24 with the read channel free, also when a landing predicts the held victim and the next-ranked slot (bench replacement) and when a READ hits the slot about to be the victim (bench replacement); 48 at 8 lanes; 812 behind a busy read channel, over every measured sketch (open) | bench on 0167925; all_miss on 1877ba1 |
| slice size | about 22,000 cells | 17,551 after global routing at 32 lanes (15,194 synthesized; 10,330 at 16 lanes) | ewc_slice_route_1, 6590cb3 |
| top size | about 16,000 cells of its own | 52,077 synthesized (47,836 counted by sign-off's size check, bar 48,000); the specification plans the top at its measured count by module (open against the first estimate) | `signoff run --only size` on the synthesis of c78aff4 |
| slice utilization | 53% | 53.3% of a 96.012 x 133.38 um core (cells and taps 2,456.9 um2, SRAMs 4,365.1 um2); outline 97.2 x 134.46 um derived at freeze in *Toubkal-EWC specification*, section "RTL freeze and outlines" | ewc_slice_signoff_4, c236777 |
| top outline | about 1:1.3, channels at most 12 um | 477.36 x 367.2 um (1.300), channels 9.936 and 10.26 um, side bands 29.376 um, south band 66.96 um, north band 21.06 um; derived at freeze in *Toubkal-EWC specification*, section "RTL freeze and outlines" | ewc_top_route_4, a08746a |
| SLVT share | at most 25% | slice 0.11% (20 of 17,551), top 0% | `make check-vt` after the clock trees, c602189 |
| routing | slices M1 to M6, top M1 to M7 | slice routed on M2 to M6 with no violation; top: run 56's detailed route (present RTL) left 7 violations, shorts of three nets into slices 1, 2 and 3 (open) | ewc_slice_signoff_3; run 56 of ewc_top_route_56 (741f575) |
| coverage | 90% of lines and branches | top 99.85% and 99.79%, slice 100% | `signoff run --only coverage` in `make ci` on 741f575 (top) and in ewc_slice_signoff_8 (slice) |
| mutants | signoff's bar | top 30 of 30 and 19 of 20 in control logic, the survivor in *Toubkal-EWC code coverage* (without a possible test); final top 28 and 18 before the repairs; slice passes the bar in sign-off | `signoff run --only mutants` in `make ci` on 741f575; `make final-mutants` on 9252cfc; ewc_slice_signoff_8 |
| static IR drop | 3% per rail (slice 0.6%, top 2.4%) | slice 0.374% with ideal supplies at its M6 pins; top VSS 0.97% and VDD 0.70% at the bump model's feed points on run 28's route | ewc_slice_signoff_3, 93e868d; ewc_top_signoff_4 |
| clock slew at registers | sign-off's 60 ps at TT | slice 47.1 ps; top: sign-off has not judged a routed top of the present RTL (open) | ewc_slice_signoff_5; run 52 of ewc_top_grt_50 |
| hold at FF | met | slice +12.6 ps in sign-off; top: -31.8 ps at FF (-21.6 at TT, -20.8 at SS) on run 56's detailed route before any ECO, on the ECO stage's extraction, against +8.5, +13.9 and +12.5 ps on its global route (open); shift mode -31.4 ps at SS on run 49's route, before the hold repairs saw scan_en's shift minimum (open) | ewc_slice_signoff_8; run 56 of ewc_top_route_56 (741f575); run 49 of ewc_top_grt_48 |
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
detailed routing runs up to 20 rounds, which takes longer than a working
session at present. `ROUTE_ITERATIONS=N` in the environment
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

- Routing and timing of the top. The present RTL (`c78aff4`) and flow have
  been laid out to the detailed route (run 56, record ewc_top_route_56: 7
  violations, shorts of three nets into slices 1, 2 and 3; -118.8 ps of setup
  at SS and -20.8, -21.6 and -31.8 ps of hold at SS, TT and FF on the ECO
  stage's extraction, before any ECO). Its ECO's repairs reached +0.1 ps of
  setup and +0.5, +11.2 and +0.1 ps of hold at SS, TT and FF with the new nets
  estimated, but the stage stopped before its routes: its split of the nets
  shorted into a slice looks the router's report up by net name after the
  repairs, and `slice_rd_data[1395]` was no longer found (not mended yet). No
  ECO'd database, final views or sign-off run yet. The route stage's own timing reports extract the routed database in
  their own session when the stage has no SPEF yet, which leaves 11,210 drivers
  unannotated, so their figures for a routed stage are not to be used; not
  mended yet. On its global route run 56 read -88.0 ps of setup at SS after the
  slew repair, no overflow, no slew miss; four port
  registers about 210 ps behind the mean after the tree stage). Run 54, on the RTL of `0167925`, read -228.3 ps of setup at SS
  after the setup repair on its global route, worst the victim search's
  first-stage runner-up. Run 53 (RTL of `12c4ea4`) read -165.1 ps after the
  hold repair on its global route; its worst paths after the scan outputs were
  the merge's level-2 registers, clocked 142 ps before the merge inputs that
  feed them, and its detailed route stopped converging at about 2,970
  violations along the west edges of slices 0 and 4. Run 49's detailed route,
  on earlier RTL, left 24 violations (13 shorts of three sketch column nets
  into slice 2, M6 spacing at two slice edges), and its ECO's incremental route
  put 30 nets into the slices' edge cells.
- Hold in shift mode. Run 49's route read -31.4 ps; the hold repairs now see
  `scan_en`'s shift minimum, which no routed database has confirmed.
- Clock slew. Run 49's route read 220.4 ps at TT at one clock pin against
  sign-off's 60 ps; run 52's tree stage had none over 60 ps on placement
  estimates.
- Clocks. The port registers lie within 30 ps of the mean arrival on the tree
  stage's database (runs ewc_top_clock_2 and 49). The registers arrive at about
  740 ps on average at SS against the specification's 525 ps.
- Flat timing across the hierarchy (`make check-flat-timing`) fails on routed
  SPEF (run ewc_top_flat_1, on the RTL before the repairs).
- The top's own logic is 52,077 cells (47,836 as sign-off counts them, bar
  48,000, 164 to spare) against a first estimate of about 16,000.
- The bench sends no READ of the victim slot in the last two cycles before the
  prefetch bound (three for a tied slot). Such a READ is compared after the
  allocation has taken its slot, and the reference model, which allocates when
  the address is seen, cannot follow that order.
- The first prefetch address is due 24 cycles after its sketch at 32 lanes.
  The bench measures it for every sketch whose prediction needs a fetch. It is
  met while fewer than four prefetches are outstanding and no demand fetch is
  waiting, and missed behind a busy read channel: up to 812 cycles in all_miss,
  355 at 8 lanes, so sign-off's goal `prefetch_cycles_beyond_prediction` fails
  (*Toubkal-EWC design review*, section "After RTL freeze", row 8).
- The final revision's top has been built on the present RTL and flow to the
  hold repair on its global route (record ewc_top_route_56): -365.0 ps of setup
  at SS, led by the victim search's first-stage runner-up, and hold -11.8,
  -19.3 and -24.3 ps at SS, TT and FF; its detailed route was stopped in its
  second round (85,090 violations after the first); on the RTL of
  `0249fba` (ewc_top_final_grt_3) the directory slots' clock gate enables from
  `issue_valid` had missed by up to 80.9 ps. It has no detailed route, so
  `make check-revisions` fails on its missing database, and the hand-off views
  have been built only from the one-round route of run ewc_top_route_4.
