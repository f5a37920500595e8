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
return's OR wrapper), and five repairs each answer a failing case of the bench:
fetches held after a fabric reset until the block is enabled again, a prefetch
ID freed at its last beat's handshake, the victim search's spare from tied
slots, the replaced count, and the slice bus row's own clock gate (*Toubkal-EWC
specification*, section "RTL freeze and outlines", with the outlines derived
from the frozen RTL). Shift mode now times `scan_en` and holds only
`scan_mode`, so every register behind a clock gate is clocked in that mode.

The slice's RTL has not changed since the freeze. It is signed off: a full
`signoff run` on its final database and GDS ends in `SIGNOFF PASS` (run
ewc_slice_signoff_3, last repeated on the present RTL and constraints as
ewc_slice_signoff_8).

The top is not signed off. The present RTL has been laid out from its
floorplan to its global route (runs 45 to 47 of ewc_top_grt_45). Run 46 reads
-185.5 ps of setup at SS and -8.0 ps of hold at FF on its global route. Run 47
(commit 4f6b188), with the read channel's control pins beside the read
address, reads -101.3 ps after its tree stage, but its global route overflowed
on a net across an upper slice and its setup repair there was stopped. The
present RTL has no detailed route yet. Every routed figure of the top below
is of the RTL before the five repairs, up to commit `897fa84`.

On that RTL, the top's first detailed route that ran to its end (run
28, 2.4 hours at 8 threads, 10 violations left) was judged by every sign-off
check (run ewc_top_signoff_4). LVS, DRC (no counted marker in 356 windows), IR
drop (VSS 0.97%, VDD 0.70%), the grid, placement and 17 more checks pass. Open
are setup (-156.3 ps at SS), hold (-48.7 ps at FF), slew at the upper slices'
output pins (833 of 899 misses), the skew of four port registers and the two
sketch nets shorted into slice 2. The present flow adds the port register
balance, setup repair on the global route, slew and hold repairs there that
reach the slice bus nets, and an ECO that repairs hold at SS, TT and FF. Its
first detailed route (run 36 of ewc_top_grt_36, commit 68d435a) converged in 2.4
hours at 8 threads to one violation, a sketch net shorted into slice 3, and
reads -104.1 ps of setup at SS and -30.1 ps of hold at FF on its extracted
wires. Its ECO ran to its end (run 39 of ewc_top_eco_39, commit 9e158d5): its
repair reached -8.6 ps of setup and +0.2 ps of hold at FF on estimated new
nets, but the route of its 1,570 changed cells left 760 violations in the column
channels, and the final database reads -1,026.7 ps at SS in the flow's own
reports, so it was not sent to sign-off. That ECO had timed every net that it
made or changed without its wire (wire-load models); it now estimates them
from the placement under the routed wires' SPEF (commit 8188f19, run 41 of
ewc_top_eco_41). The present flow's next start, run 40 (ewc_top_grt_38,
commit 0014121), read -114.4 ps on its global route; its detailed route ended
with no violation and reads -67.0 ps of setup at SS and -27.3 ps of hold at FF
on its extracted wires, with 290 slew misses at the upper slices' read-data
outputs. The ECO on it (run 44 of ewc_top_eco_44) met setup (+0.6 ps at SS),
hold (+0.4 ps at FF) and slew on its estimates with 1,140 changed cells; its
detailed route stopped on a pin without an access point (DRT-1231) in its
first round, and its second route was stopped before its end, so the base
revision still has no database for sign-off. A branch with the read
channel's control pins at the north edge's centre and repeaters on the upper row's scan nets (runs 42 and 43
of ewc_top_grt_42) took those two paths out of the tree stage's misses, but
its placements came out worse elsewhere on the global route, and it is not
merged.

The final revision (route commit) is specified, reviewed and model-checked. Its
RTL and bench are patches in eco/ whose bench, mutants and coverage pass
(ewc_top_final_bench_1), and its top is built by the base top's flow through
global placement, with its outline held to the base's routed top
(ewc_top_final_place_1), and on the present flow through its global route and
the hold repair on it (ewc_top_final_grt_1: -120.5 ps at SS, TNS -11,016 ps).
It has no detailed route yet.

## Targets and measured results

| target | requirement | measured | run, commit |
|---|---|---|---|
| slice timing | 1111 ps at SS, hold at FF | signoff: setup +28.8 ps at SS, hold +12.6 ps at FF, slew within 320 ps | ewc_slice_signoff_3, 93e868d; repeated on the present RTL and constraints in ewc_slice_signoff_8, 5fc308c |
| top timing | 1111 ps at SS | present RTL: -185.5 ps on run 46's global route, -101.3 ps after run 47's tree stage, not routed in detail (open); RTL before the repairs: run 28 routed: -156.3 ps at SS in sign-off (open); present flow: run 40 routed reads -67.0 ps at SS on its extracted wires, and its ECO +0.6 ps on estimated new nets, route not finished (open); run 36 routed read -104.1 ps, and -1,026.7 ps after its ECO | runs 46 and 47 of ewc_top_grt_45 (4f6b188); ewc_top_signoff_4 on run 28 of ewc_top_cts_28 (ef6a6ee); run 40 of ewc_top_grt_38 (route of 8f46bed); run 44 of ewc_top_eco_44 (8188f19); run 36 of ewc_top_grt_36 (route 68d435a); run 39 of ewc_top_eco_39 (9e158d5) |
| stall answer | at most 3 cycles | 3 cycles (bench, worst seen) | bench in ewc_slice_signoff_3, 93e868d |
| hit first beat | at most 9 cycles | 8 cycles (bench, worst seen) | bench in ewc_slice_signoff_3, 93e868d |
| throughput | 256 / LANES cycles a token | 8 cycles at 32 lanes | bench workload in ewc_slice_signoff_3, 93e868d |
| prefetch | first AR within prediction time + 16 (24 at 32 lanes) | 24 with the read channel free; 812 behind a busy read channel, over every measured sketch (open) | bench on 1877ba1 |
| slice size | about 22,000 cells | 17,551 after global routing at 32 lanes (15,194 synthesized; 10,330 at 16 lanes) | ewc_slice_route_1, 6590cb3 |
| top size | about 16,000 cells of its own | 48,523 synthesized (44,583 counted by sign-off's size check, bar 48,000); the specification plans the top at its measured count by module (open against the first estimate) | `signoff run --only size` on the synthesis of 4f6b188 (run 47) |
| slice utilization | 53% | 53.3% of a 96.012 x 133.38 um core (cells and taps 2,456.9 um2, SRAMs 4,365.1 um2); outline 97.2 x 134.46 um derived at freeze in *Toubkal-EWC specification*, section "RTL freeze and outlines" | ewc_slice_signoff_4, c236777 |
| top outline | about 1:1.3, channels at most 12 um | 477.36 x 367.2 um (1.300), channels 9.936 and 10.26 um, side bands 29.376 um, south band 66.96 um, north band 21.06 um; derived at freeze in *Toubkal-EWC specification*, section "RTL freeze and outlines" | ewc_top_route_4, a08746a |
| SLVT share | at most 25% | slice 0.11% (20 of 17,551), top 0% | `make check-vt` after the clock trees, c602189 |
| routing | slices M1 to M6, top M1 to M7 | slice routed on M2 to M6 with no violation; top: present RTL not routed in detail yet (open); RTL before the repairs: run 40 routed in detail with no violation, its ECO's route not finished (open); run 36 left 1 violation and its ECO's route 760; run 28 left 10, shorts into slice 2 | ewc_slice_signoff_3; run 40 of ewc_top_grt_38, 8f46bed; run 44 of ewc_top_eco_44, 8188f19; run 36 of ewc_top_grt_36, 68d435a; run 39 of ewc_top_eco_39, 9e158d5; ewc_top_signoff_4 |
| coverage | 90% of lines and branches | top 99.84% and 99.77%, slice 100% | `signoff run --only coverage` in `make ci` on 5fc308c (top) and in ewc_slice_signoff_8 (slice) |
| mutants | signoff's bar | top 28 of 30 and 19 of 20 in control logic, survivors in *Toubkal-EWC code coverage* (one without a test yet); final top 28 and 18 before the repairs; slice passes the bar in sign-off | `signoff run --only mutants` in `make ci` on 5fc308c; `make final-mutants` on 9252cfc; ewc_slice_signoff_8 |
| static IR drop | 3% per rail (slice 0.6%, top 2.4%) | slice 0.374% with ideal supplies at its M6 pins; top VSS 0.97% and VDD 0.70% at the bump model's feed points on run 28's route | ewc_slice_signoff_3, 93e868d; ewc_top_signoff_4 |
| clock slew at registers | sign-off's 60 ps at TT | slice 47.1 ps; top 4 of 8,594 register pins over 60 ps at TT on run 28's route, 240 ps worst (open) | ewc_slice_signoff_5; ewc_top_signoff_4 |
| hold at FF | met | slice +12.6 ps in signoff (ewc_slice_signoff_8); top: present RTL -8.0 ps at FF on run 46's global route (open); RTL before the repairs: -48.7 ps in sign-off on run 28's route; run 40 routed: -27.3 ps at FF and -19.6 ps at TT on its extracted wires, +0.4 ps at FF after its ECO on estimated new nets, route not finished (open); run 36's ECO read -34.0 ps at FF | ewc_slice_signoff_3; ewc_top_signoff_4; run 40 of ewc_top_grt_38; run 44 of ewc_top_eco_44; run 39 of ewc_top_eco_39 |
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

- Routing of the top. The present RTL has no detailed route yet. On the RTL
  before the five repairs, run 40's detailed route (ewc_top_grt_38) ended with no
  violation in 10,520 s at 8 threads; run 36's had kept one sketch net shorted
  into slice 3, and run 28's two into slice 2. The ECO on run 36's route (run
  39 of ewc_top_eco_39) stopped once on a pin without an access point
  (DRT-1231) and then stayed at 760 violations on the nets of its own slew
  buffers and delay cells in the column channels. The ECO on run 40's route
  (run 44 of ewc_top_eco_44, commit 8188f19, with the delay cells freed for the
  hold repair alone) changed 1,140 cells; its detailed route stopped on
  DRT-1231 in its first round, on a scan flop's enable pin, and its second
  route was stopped before its end, so whether its slew buffers route in the
  channels is not known. Its incremental global route warned of congestion without a report,
  which `TOP_ALLOW_OVERFLOW=1` let through.
- Top timing of the present RTL. Run 46 read -185.5 ps of setup at SS and
  -8.0 ps of hold at FF on its global route, every miss over 40 ps from
  `axi_rid` into the burst table at the north band's centre (ewc_top_grt_45).
  With the read channel's control pins moved beside the read address and
  the slices' read and fill strobes freed for repair, run 47 read -101.3 ps
  after its tree stage (slice 7's scan output, the victim search and five of
  the burst table's beat counts).
  Its global route overflowed by 7 on one net between two repair buffers in
  neighbouring column channels, routed straight across an upper slice, as
  four such nets did in run 45, and the setup repair on it stalled.
- Top timing of the RTL before the repairs. Sign-off reads -156.3 ps of setup at SS and -48.7 ps of hold at
  FF on run 28's route (ewc_top_signoff_4). Run 40's extracted route reads
  -67.0 ps of setup at SS (139 endpoints: the burst table's issue bits from
  axi_rid, the directory's clock-gate enables) and -27.3 ps of hold at FF, in
  the flow's own timing. Its ECO reached +0.6 ps of setup at SS and +0.4 ps of
  hold at FF on estimated new nets, which its route has not confirmed. Slice
  7's scan output and axi_rid's paths left the tree stage's misses when the
  read channel's control pins moved to the north edge's centre and the upper
  row's scan nets got repeaters along the row channel (run 42 of
  ewc_top_grt_42), but on the branch that carries them run 42 read -172.2 ps
  on its global route and run 43 -147.3 ps after its first repair there, each
  on another path family and worse than run 40, so it is not merged. The routes use LVT alone until the ECO.
- Slew at the slices' outputs. 833 of the 899 slew misses at SS on run 28's
  route are the upper row's read data and results, which cross the lower row
  to the south band on about 6.6 kOhm and 49 fF of wire, driven by 2x output
  buffers inside the slice (ewc_top_signoff_4); run 40's route has 290. A
  trial slice whose SDC loads those outputs with 70 fF chose 3x buffers, took
  a third off their transition and failed the slice's clocks check on one
  register, so it was not kept (ewc_slice_signoff_7). The router sends these
  nets down the column channel on M3 rather than straight over the lower slice
  on M7. A BUFx4 under each pin in the row channel (run 42) moved the misses to
  the buffers' nets (206 before the slew repair on the global route) and
  overflowed the channel, so it was taken out. The ECO buffers them on the
  extracted wires (282 buffers on run 40's route, no miss left on its
  estimates); routing them on M7 has not been tried.
- Clocks. Four port registers of run 28, which predates the port register
  balance, lie up to 210 ps from the mean at SS. The present flow puts every
  port register within 30 ps of the mean on its tree-stage database (run
  ewc_top_clock_2). The registers arrive at 740.6 ps on average at SS against
  the specification's 525 ps.
- Flat timing across the hierarchy (`make check-flat-timing`) runs on routed
  SPEF and fails on setup and hold (run ewc_top_flat_1).
- The top's own logic is 47,416 cells against a first estimate of about 16,000.
- The first prefetch address is due 24 cycles after its sketch at 32 lanes.
  The bench measures it for every sketch whose prediction needs a fetch. It is
  met while fewer than four prefetches are outstanding and no demand fetch is
  waiting, and missed behind a busy read channel: up to 812 cycles in all_miss
  (a prediction left queued when a stream of 300 all-miss sketches stops), 355
  at 8 lanes, so sign-off's goal `prefetch_cycles_beyond_prediction` fails.
  Three attempts that paced `sk_ready` by the free prefetch IDs met the bound
  at one seed only and cost the workload 37% of its sketch rate, so none was
  kept (*Toubkal-EWC design review*, section "After RTL freeze", row 8).
- The final revision's route commit is specified in *Toubkal-EWC
  specification* and *Toubkal-EWC interface*, model-checked (`make model`) and
  answered an independent review (*Toubkal-EWC design review*, section "Final
  revision's drop"). Its RTL and bench are patches in eco/.
- The final revision's top has been built through its global route and the
  hold repair on it, held to run 36's routed base (ewc_top_final_grt_1): -120.5
  ps at SS with a TNS six times the base's, from the directory's slot valid
  bits into the slot count, the request pipe and the tag gates, and the
  merge's first level. It has no detailed route yet, so `make check-revisions`
  fails on its missing database. The hand-off views have
  been built only from the one-round route of run ewc_top_route_4.
