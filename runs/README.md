# Runs

Each row is a run that decided something. Slacks are at SS (0.63 V, 100 C) with
5% OCV, 10% on the SRAMs and 33 ps setup uncertainty. SRAM timing comes from
typical-only views, so every slack is an estimate. Clocks are ideal until the
clock tree is built.

| run | commit | stage reached | WNS (ps) | TNS (ps) | hold (ps) | overflow | DRC | area (um2) |
|---|---|---|---|---|---|---|---|---|
| [ewc_slice_place_1](ewc_slice_place_1.rst) | before 03344b3 | slice placement, 16 lanes | +136.1 | 0 | +27.0 | 0 | not run | 6,061 with SRAMs |
| [ewc_slice_place_2](ewc_slice_place_2.rst) | 03344b3 | slice placement, 32 lanes | +181.1 | 0 | +29.3 | 0 | not run | 6,650 with SRAMs |
| [ewc_top_place_1](ewc_top_place_1.rst) | e3eee36 | top placement, slice abstracts | -443.7 (request tag to fill-engine issue) | not read | +11.7 (shift) | not run | not run | 418.6 x 321.8 die |
| [ewc_top_place_3](ewc_top_place_3.rst) run 2 | 6ac6f7c (branch, in 03989b7) | top placement, re-pipelined tile control | -1132.2 (merge input to level 1) | -484,012 | +11.6 | not run | not run | 418.6 x 321.8 die |
| [ewc_top_place_3](ewc_top_place_3.rst) run 3 | 984ba72 (branch, in 03989b7) | top placement, south-band anchors | -583.3 (directory loop) | -347,529 | +11.5 | not run | not run | 418.6 x 321.8 die |
| [ewc_top_place_2](ewc_top_place_2.rst) | 00f0502 RTL, flow of 45af1bd | top placement, 45.36 um south band | not read | not read | not read | 40,022 (probe) | not run | 418.6 x 336.96 die |
| [ewc_top_cts_1](ewc_top_cts_1.rst) | 00f0502 RTL, flow of 45af1bd | top clock tree | -1713.6 | not read | -88.9 (FF) | not run | not run | 418.6 x 336.96 die |
| [ewc_top_route_1](ewc_top_route_1.rst) | 00f0502 RTL, flow of 45af1bd | global route; detailed route stopped | -1809.9 (estimate) | not read | -152.4 (estimate) | 29,082 | not run | 418.6 x 336.96 die |
| [ewc_slice_route_1](ewc_slice_route_1.rst) | 6590cb3 | slice detailed route, extracted | -77.1 | -132.8 | -64.3 (FF) | 0 | 0 (router) | 6,797 with SRAMs and taps |
| [ewc_slice_final_1](ewc_slice_final_1.rst) | 6590cb3 | ECO repair; its route stopped (DRT-1231) | +16.5 (estimate) | not read | +15.0 (FF, estimate) | not read | 462 when stopped | not measured |
| [ewc_top_cts_2](ewc_top_cts_2.rst) | 45af1bd | top clock tree, re-pipelined tile control; global route stopped at its gate | -444.7 | -260,916 | -135.9 (FF) | 36,960 | not run | 418.6 x 336.96 die |
| [ewc_slice_signoff_1](ewc_slice_signoff_1.rst) | 6590cb3 | full signoff run on the routed database before the ECO: SIGNOFF FAIL, 19 checks pass | -31.9 | not read | -64.3 (FF) | 0 | not run (no GDS) | 53.1% utilization with taps; IR drop 0.37% |
| [ewc_top_place_4](ewc_top_place_4.rst) | dde188e | top placement at densities 0.45 and 0.65 | -430.9 and -339.5 | -91,110.7 and -29,365.2 | +12.0 and +11.7 | 97,011 and 66,076 (summed, five rounds) | not run | 418.6 x 336.96 die |
| [ewc_top_cts_3](ewc_top_cts_3.rst) | 02a85cb | top clock tree, column-paired merge, reset copies; global route stopped at its gate | -713.4 | -87,802 | -138.8 (FF) | 41,967 (127,283 summed) | not run | 438.048 x 336.96 die |
| [ewc_slice_final_2](ewc_slice_final_2.rst) | f15012c | slice ECO rerouted in full, final database and GDS | -56.5 (flow's constraints) | -77.8 | -21.7 (FF, flow's constraints) | 0 | 0 (router) | 12,806 core |
| [ewc_slice_final_2](ewc_slice_final_2.rst) (ewc_slice_signoff_2) | f15012c | full signoff run on that database: SIGNOFF FAIL on slew alone | +26.7 | 0 | +13.9 (FF) | 0 | 0 judged | 0.377% IR drop |
| [ewc_slice_signoff_3](ewc_slice_signoff_3.rst) | 93e868d | slice repair round, final database, GDS, views; full signoff run: SIGNOFF PASS | +28.8 | 0 | +12.6 (FF) | 0 | 0 judged | 0.374% IR drop, 53% utilization |
| [ewc_top_cts_4](ewc_top_cts_4.rst) | c8639cb | top clock tree, 55 um band, leaf-ordered chains; global route stopped at its gate | -330.1 | -47,301 | -104.9 (FF) | 18,933 (19,184 summed) | not run | 452.304 x 347.76 die |
| [ewc_top_cts_5](ewc_top_cts_5.rst) | c236777 without the count and chain-end changes | top clock tree, fill engine in the north band, ten global-route rounds | -371.3 (slot count; -324.3 at placement) | -17,170 | -17.8 (FF) | 11,428 | not run | 452.304 x 347.76 die |
| [ewc_top_cts_6](ewc_top_cts_6.rst) | c236777 | top clock tree; global route stopped by hand | -237.7 (clock skew: counters' gates, directory) | -135,155 | -97.5 (FF) | not read | not run | 452.304 x 347.76 die |
| [ewc_top_cts_7](ewc_top_cts_7.rst) | c236777 with the fill engine's control spread over 160 um | top clock tree, mean register arrival 868 ps | -373.4 (fill gate; -125.4 at placement) | -42,591 | -112.5 (FF) | 12,045 (ten rounds) | not run | 452.304 x 347.76 die |
| [ewc_slice_signoff_4](ewc_slice_signoff_4.rst) | c236777 | slice sign-off repeated on the new top RTL: SIGNOFF PASS | +28.8 | 0 | +12.6 (FF) | 0 | 0 judged | 0.374% IR drop, 53% utilization |
| [ewc_top_cts_9](ewc_top_cts_9.rst) | 276d002 | top clock tree, fill engine's control together, event registers free | -224.0 (victim search; -225.1 at placement) | -13,775 | -26.3 (FF) | 10,408 (ten rounds) | not run | 452.304 x 347.76 die |
| [ewc_top_cts_10](ewc_top_cts_10.rst) | 6f3f9a4 | top clock tree with full setup repair, bands of 66 and 20 um, ten global-route rounds | -17.8 (flow), -67.5 (functional report: fill-engine issue) | -4,231 (functional report) | -36.3 (FF) | 391 (ten rounds) | see ewc_top_route_2 | 477.36 x 367.2 die |
| [ewc_top_route_2](ewc_top_route_2.rst) | 6f3f9a4 | top detailed route on run ewc_top_cts_10, stopped by hand in its second round | not read | not read | not read | 391 | 43,715 after round 1 | 477.36 x 367.2 die |
| [ewc_top_route_3](ewc_top_route_3.rst) | 3077a57 (route script) on run 12's database | top detailed route, rounds 0 and 1, 7 threads; database lost at fill (DPL-0050) | not read | not read | not read | 387 | 42,572 after round 0, 11,527 after round 1 | 477.36 x 367.2 die |
| [ewc_top_route_4](ewc_top_route_4.rst) | a08746a (route script) on run 13's database | top routed one round (14 threads), ECO, final views and GDS | -373.2 (SS, final report, stage report and sign-off) | not summed | -103.6 (FF, sign-off) | 265 | 37,981 after round 0 | 477.36 x 367.2 die |
| [ewc_top_flat_1](ewc_top_flat_1.rst) | 41b4584 | flat timing, slices and top routed, every corner and mode | -373.2 (slow, functional) | not summed | -216.3 (slow, functional) | | | |
| [ewc_top_signoff_1](ewc_top_signoff_1.rst) | 41b4584 | first full sign-off run of the top, on run ewc_top_route_4 | -373.2 (SS) | not read | -103.6 (FF) | 265 | lvs 1,830 shorts; drc not read | 477.36 x 367.2 die |
| [ewc_top_cts_12](ewc_top_cts_12.rst) (run 11) | bd960e6 without the gate delays | top clock tree from run 10's placement, setup with the slow corner alone, hold with delay cells | -67.6 (functional report) | -5,818 | -5.2 (FF) | not run | not run | 477.36 x 367.2 die |
| [ewc_top_cts_12](ewc_top_cts_12.rst) | bd960e6 | as run 11, with early clock gates delayed; global route without hold repair | -27.6 (functional report; -423.4 on the global route's estimates) | -246 (functional report) | +9.4 (FF) | 387 (ten rounds) | not run | 477.36 x 367.2 die, 113,147 um2 placed |
| [ewc_top_cts_13](ewc_top_cts_13.rst) | 3077a57 | top rebuilt with placement at 0.55 and one site of padding, port-buffer nets freed; tree and ten global-route rounds, route started and stopped | -119.4 (functional report; -291.9 on the global route's estimates) | -6,038 (functional report) | -10.4 (FF) | 265 (ten rounds) | not run | 477.36 x 367.2 die, 113,185 um2 placed |
| [ewc_top_cts_14](ewc_top_cts_14.rst) | 770bf3c with a trial change to clock.tcl (not kept) | tree of run 13 with leaves wider than 40 um split | -165.0 (functional report) | -13,524 | +9.2 (FF) | not run | not run | 477.36 x 367.2 die, 113,041 um2 |
| [ewc_top_rtl_1](ewc_top_rtl_1.rst) | 752de17 and bcd5deb, synthesized netlists | rtl check on synthesized netlists: FAIL on the AND-OR expert select, PASS with the priority chain (8,664 registers proved) | | | | | | |
| [ewc_top_cts_15](ewc_top_cts_15.rst) (runs 15, 16) | 7a53124 flow with trial changes (leaves of eight, 100 um wire limit, repair on the global route) | tree and global route of run 13's placement; repair on the global route stopped by hand | -146.2 and -103.7 (after hold repair); -507.6 and -365.0 on the global route | -146,379 and -194,091 (global route) | -8.8 (after hold repair) | not read | not run | 477.36 x 367.2 die |
| [ewc_top_cts_17](ewc_top_cts_17.rst) | bcd5deb | top rebuilt from synthesis: priority-chain expert select, leaves of eight, 100 um wire limit; global route | -129.6 (after hold repair); -328.7 on the global route | -82,335 (global route) | -119.9 (FF, global route) | 425 | not run | 477.36 x 367.2 die |
| [ewc_top_signoff_2](ewc_top_signoff_2.rst) | d478139 | the checks that run ewc_top_signoff_1 had not finished, on the same database | | | | | drc 3,179 markers, routing 26,897 violations (both listed); ir VSS 2.50% (fails) | |
| [ewc_slice_signoff_5](ewc_slice_signoff_5.rst) | 1236a9a | slice sign-off repeated on the merge pair's new select: SIGNOFF PASS | +28.8 | 0 | +12.6 (FF) | 0 | 0 judged | 0.374% IR drop |
| [ewc_top_cts_17](ewc_top_cts_17.rst) (run 18) | bcd5deb with the wire limit on the scan inputs alone (not kept) | tree and global route of run 17's placement | -162.7 (after hold repair); -365.8 on the global route | -70,359 (global route) | -93.9 (FF, global route) | 433 | not run | 477.36 x 367.2 die |
| [ewc_top_clock_1](ewc_top_clock_1.rst) | 4a20a04 (script) on run ewc_top_cts_17's databases | clock groups of the top's tree: registers at 830.5 ps mean at SS, port registers 284.3 ps apart, 253 clock pins over 60 ps at TT (global route) | | | | | | |
| [ewc_top_cts_19](ewc_top_cts_19.rst) | 72fe654 flow on bcd5deb's RTL | top rebuilt with each read-return column register under its own pin; global route | -160.3 (after hold repair); -197.1 on the global route | -25,683 (global route) | -58.4 (FF, global route) | 108 | not run | 477.36 x 367.2 die |
| [ewc_top_cts_19](ewc_top_cts_19.rst) (run 20) | run 19 with the fabric registers fixed in the west band (not kept) | top rebuilt; global route | -28.4 (after hold repair); -220.4 on the global route | -44,075 (global route) | -115.1 (FF, global route) | 547 | not run | 477.36 x 367.2 die |
| [ewc_top_cts_19](ewc_top_cts_19.rst) (run 21) | run 19 with a channel adjustment of 0.1 (not kept) | global route of run 19's tree | -686.5 on the global route | not read | -72.1 | 5,692 | not run | 477.36 x 367.2 die |
| [ewc_top_ir_1](ewc_top_ir_1.rst) | 1d389db and its parent (grid only) | ir check alone on run ewc_top_route_4's database with its grid rebuilt | | | | | | VSS 2.04% (2.50% on the old grid rebuilt), VDD 1.82% |
| [ewc_top_cts_22](ewc_top_cts_22.rst) | 72fe654 flow, f4f2f26 RTL, clock gates split by 40 um tile (not kept yet) | top rebuilt; global route | -188.4 (after hold repair); -232.6 on the global route | -43,286 (global route) | -55.7 (FF, global route) | 382 | not run | 477.36 x 367.2 die |
| [ewc_top_cts_22](ewc_top_cts_22.rst) (run 23) | run 22 with the upper row 25.92 um west (not kept yet) | top rebuilt; global route | -179.0 (after hold repair); -328.0 on the global route | not read | -48.7 (FF, global route) | 883 | not run | 477.36 x 367.2 die |
| [ewc_top_cts_25](ewc_top_cts_25.rst) | 55dbe10 flow, f4f2f26 RTL | top rebuilt: column registers under their pins, grid clearance 0.9 um; global route | -117.8 (after hold repair); -185.0 on the global route | not read | -129.0 (global route, both corners) | 75 | not run | 477.36 x 367.2 die |
| [ewc_top_cts_25](ewc_top_cts_25.rst) (run 26) | 3d02d9f and d2c8af1 (run 25 with clock gates split by tile) | top rebuilt; global route | -120.7 (after hold repair); -181.5 on the global route | -41,015 (global route) | -49.1 (global route, both corners) | 38 | not run | 477.36 x 367.2 die |
| [ewc_top_cts_25](ewc_top_cts_25.rst) (run 27) | run 25 with the upper row west and the wire limit on port nets alone (not kept) | top rebuilt; global route | -140.8 (after hold repair); -393.0 on the global route | not read | -100.0 (global route) | 360 | not run | 477.36 x 367.2 die |
| [ewc_slice_signoff_6](ewc_slice_signoff_6.rst) | 599e1da | slice sign-off with the prefetch pacing: SIGNOFF FAIL on coverage, gatesim and record (bound missed at other seeds) | +28.8 | 0 | +12.6 (FF) | 0 | 0 judged | 33.6 mW |
| [ewc_slice_signoff_6](ewc_slice_signoff_6.rst) (run 7) | 0a7a335 | slice sign-off on the victim search's and read return's changes: SIGNOFF PASS | +28.8 | 0 | +12.6 (FF) | 0 | 0 judged | 33.9 mW |
| [ewc_top_clock_2](ewc_top_clock_2.rst) | 0c0ab6f and 7f49b3f | top tree stage before and after the port register balance, on the present placement | -120.7 and -105.0 (after hold repair) | not read | -21.6 and +0.2 (both corners) | not run | not run | 113,577 and 113,560 um2 placed; port registers beyond 55.6 ps at SS 4 and 0 |
| [ewc_top_cts_28](ewc_top_cts_28.rst) | ef6a6ee on run 26's tree-stage database | global route at an adjustment of 0.22; detailed route started | -161.9 on the global route | -19,590 (global route) | -18.2 (SS), -17.0 (FF), global route | 2, both in cells cut by a slice edge | 26,717 after round 0 | 113,577 um2 placed |
| [ewc_top_cts_28](ewc_top_cts_28.rst) (run 29) | 330d10a on run 26's tree-stage database | global route with setup repair on its wires | -144.2 on the global route after the repair's routes | -2,648 (global route) | -35.3 (SS, global route) | 0 after the repair's routes | not run | 113,590 um2 placed |
| [ewc_top_cts_28](ewc_top_cts_28.rst) (run 30) | 10e105f on run 26's placement | tree with the port register balance, global route with setup repair | -105.0 (after hold repair); -104.0 on the global route after its repair | -975 (global route) | +0.2 after hold repair; -10.4 (SS, global route) | 0 | not run | 113,576 um2 placed; port registers within 30 ps of the mean at SS |
| [ewc_top_signoff_3](ewc_top_signoff_3.rst) | configuration of 0c0ab6f (unchanged since), run 28's route without the ECO | partial sign-off run: lvs (traced), placement, grid and macros pass; drc, routing, ir, clocks, electrical and slack not finished | -175.6 (final stage's report) | -26,276 | -48.7 (FF, final stage's report) | 10 router violations | 114,363 markers in 110 of 356 windows, mostly via-width rules | 477.36 x 367.2 die |
| [ewc_top_final_place_1](ewc_top_final_place_1.rst) | 0a154cc and f2bdb88, final RTL (f4f2f26 with the route commit patches) | final top through global placement, frozen outline against run 28's routed top | not read | not read | not read | not run | not run | 477.36 x 367.2 die, 112,438 um2 design area |
| [ewc_top_final_bench_1](ewc_top_final_bench_1.rst) | 6f3f701 (bench), 7b2fb43 (mutants, coverage) | final revision's bench, mutants and coverage | n/a | n/a | n/a | n/a | n/a | bench 16 of 16; mutants 86.7% and 80%; lines 99.85%, branches 99.80% |
| [ewc_top_signoff_4](ewc_top_signoff_4.rst) | configuration of 0c0ab6f (unchanged since), run 28's route without the ECO | full sign-off run, SIGNOFF FAIL: lvs, drc (no counted marker), ir (VSS 0.97%) and 19 more pass; slack, electrical, clocks and routing open | -156.3 (SS, sign-off) | -22,510 | -48.7 (FF, sign-off) | 10 router violations | 0 counted (356 windows) | 65.0% utilization; 899 slew misses at SS |
| [ewc_slice_signoff_7](ewc_slice_signoff_7.rst) | 4c04485 with the slice's data outputs loaded with 70 fF and a route gate of 40 ps (not kept) | slice rebuilt to GDS and signed off: SIGNOFF FAIL on one register's clock slew and the recorded cell area | +16.8 (sign-off) | 0 | +14.8 (FF, sign-off) | 0 | 0 router violations | 2,477.1 cell area |
| [ewc_top_cts_31](ewc_top_cts_31.rst) (run 31) | 32a578d with repair_design on the global route | global route of run 30's tree with a slew repair that keeps off the slice bus nets | -101.5 on the global route after its repairs | -747 (global route) | -17.4 (SS, global route) | 0 | not run | 387 slew misses before the repair, 383 after |
| [ewc_top_cts_31](ewc_top_cts_31.rst) (run 32) | 5102678 (not kept: hold margin 40 ps after the tree) | tree, hold repair to 40 ps and global route; stopped at the overflow gate | -104.6 (after hold repair) | not read | -23.9 after hold repair (530 buffers) | 9, seven in cells cut by slice 2's west edge | not run | |
| [ewc_top_cts_31](ewc_top_cts_31.rst) (run 33) | 2d28a55 | tree at 10 ps again; global route left 2 overflows at slice 2's edge; slew repair in the routing session stopped by hand after 30 minutes | -124.1 on the first global route | not read | -4.2 (SS, first global route) | 2 | not run | |
| [ewc_top_cts_31](ewc_top_cts_31.rst) (run 34) | ff051b0 on run 33's tree | global route with setup repair, slew repair in a session of its own, overflow gate after both | -141.0 on the global route after its repairs | -2,409 (global route) | -11.6 (SS, global route) | 0 after the repairs' routes | not run | 1 slew miss (410 before the repair) |
| [ewc_top_cts_31](ewc_top_cts_31.rst) (run 35) | ff051b0 with late registers in the port balance (not kept) | tree and global route; the setup repair's incremental route stopped with GRT-0228 | -94.3 (after hold repair); -120.6 on the first global route | not read | +0.2 after hold repair; -13.9 (SS, first global route) | 2 on the first route | not run | |
| [ewc_top_grt_36](ewc_top_grt_36.rst) (run 36, global route) | 5b930b8 on run 33's tree, hold stage of 68d435a | global route with setup repair without buffer removal, slew repair, hold repair at SS and FF on the global route | -118.1 on the global route after its repairs | -1,360 (global route) | +12.3 (SS), +10.0 (FF), global route | 0 at the gates (see the record on incremental routes) | not run | 107 hold buffers, 0 slew misses |
| [ewc_top_grt_36](ewc_top_grt_36.rst) (run 36, detailed route) | 68d435a | detailed route, 8,584 s at 8 threads | -104.1 (SS, extracted) | -4,326 | -5.2 (SS), -19.6 (TT), -30.1 (FF), constraints read after the SPEF | | 1 router violation (a sketch net shorted into slice 3) | |
| [ewc_top_grt_36](ewc_top_grt_36.rst) (run 36, ECO) | 39ec11a | ECO repair at SS, TT and FF; its detailed route not finished | -8.6 on estimated new nets | not read | +23.3 (SS), +14.0 (TT), -11.0 (FF), estimated | incremental route warned of congestion, no report | 19,150 after the ECO route's first round, 876 after its second; not finished | 1,544 changed cells |
| [ewc_top_grt_36](ewc_top_grt_36.rst) (run 37) | branch: read channel's control pins at the centre, late registers in the port balance (not kept) | floorplan to the hold repair on the global route | -141.7 on the global route after its repairs | -3,571 (global route) | +10.5 (SS), -9.4 (FF), global route | 0 on the first route | not run | 373 hold buffers on the global route, 2,834 after the tree |
| [ewc_top_grt_38](ewc_top_grt_38.rst) (run 38) | 7fddbb8 on run 36's placement | tree, global route and hold repair on it, with the repair stages reading the constraints after their wire estimates | -134.9 on the global route after its repairs | -1,785 (global route, read again) | +16.2 (SS), +16.6 (TT), +7.1 (FF), global route | 0 | not run | 415 hold buffers on the global route |
| [ewc_top_grt_38](ewc_top_grt_38.rst) (run 40) | 0014121 on run 36's placement | as run 38, with the registers more than 100 ps behind the mean in the port balance | -114.4 on the global route after its repairs | -879 (global route, read again) | +10.3 (SS), +14.4 (TT), +7.5 (FF), global route | 0 | not run | 387 hold buffers on the global route, 1 slew miss |
| [ewc_top_grt_38](ewc_top_grt_38.rst) (run 40, detailed route) | 8f46bed (flow of 0014121 to the route) | detailed route, 10,520 s at 8 threads, and the route stage's reports | -67.0 (SS, extracted) | -3,254.5 | -11.8 (SS), -19.6 (TT), -27.3 (FF) | | 0 router violations | 290 slew misses at SS (upper slices' read data) |
| [ewc_top_final_grt_1](ewc_top_final_grt_1.rst) | 195ca54, final revision held to run 36's route | final revision's synthesis, frozen floorplan, tree, global route and hold repair on it | -120.5 on the global route after its repairs | -11,016 (global route, read again) | +13.1 (SS), +10.7 (TT), -1.5 (FF), global route | 0 at the slew session's gate | not run | 51,402 cells synthesized (base 47,416) |
| [ewc_top_eco_39](ewc_top_eco_39.rst) (run 39) | 9e158d5 ECO on run 36's route (68d435a) | ECO to its end, final database, GDS and the flow's reports; no sign-off run | -1,026.7 (SS, extracted, flow's report) | -24,386 | -2.4 (SS), -21.4 (TT), -34.0 (FF) | incremental route warned of congestion, no report | 760 router violations (run 36's route before it: 1) | 1,570 changed cells; 532 slew misses at SS |
| [ewc_top_eco_41](ewc_top_eco_41.rst) (run 41) | 8188f19 without its last slew repair, on run 36's route (68d435a) | trial of the ECO's repairs alone, new nets estimated from the placement; nothing legalised or routed | -32.3 (SS, estimated new nets; scan_out[15]) | not read | +23.3 (SS), +14.0 (TT), +0.3 (FF), estimated | not run | not run | 276 slew buffers, 24 setup buffers, 819 hold buffers, 43 delay cells; 14 slew misses before the last slew repair |
| [ewc_top_grt_42](ewc_top_grt_42.rst) (run 42) | branch 6a5eec3, 4fb7c9d, 0f0accf, 38c88c6 (not merged) | floorplan to the hold repair on the global route: read channel pins at the centre, scan repeaters, buffers under the upper slices' pins | 0.0 (tree stage); -172.2 on the global route after its repairs | -7,153 (global route, before the hold stage) | +11.0 (SS), +15.8 (TT), +2.4 (FF), global route | 14 on the first route, in the row channel; 0 at the gates | not run | 206 of 378 slew misses on the new buffers' nets before the slew repair |
| [ewc_top_grt_42](ewc_top_grt_42.rst) (run 43) | branch 0dbd6fd and b7df034 (not merged) | as run 42 without the buffers, with more setup repair rounds; stopped at the first repair's legalisation (DPL-0033, a resized fixed port buffer), then run again from the global route with c24028f | -52.9 (tree stage); -155.5 on the global route after three repair rounds (pred_experts) | -783 (global route) | -92.7 after the tree stage's hold repair | 16 on the first route, in cells cut by slice 1's edge; 0 after the repair's routes | not run | |
| [ewc_top_eco_44](ewc_top_eco_44.rst) (run 44) | 8188f19 on run 40's route | ECO repairs at SS, TT and FF; its detailed route stopped on DRT-1231 in its first round, its second route stopped before its end | +0.6 (SS, estimated new nets) | 0 (estimated) | +15.1 (SS), +13.2 (TT), +0.4 (FF), estimated | incremental route warned of congestion, no report | not finished | 1,140 changed cells: 282 + 23 slew buffers, 14 setup buffers, 79 resized, 70 delay cells |
| [ewc_slice_signoff_8](ewc_slice_signoff_8.rst) | 5fc308c (runs 1 and 2 on 9760d07 and c9a9e21) | slice rebuilt to GDS with scan_en timed in shift mode; full sign-off: SIGNOFF PASS (run 3) | +28.8 | 0 | +12.6 (FF) | 0 | 0 judged | 33.87 mW; 10,965 timed endpoints |
| [ewc_top_grt_45](ewc_top_grt_45.rst) (run 45) | 1877ba1 | repaired RTL, floorplan to the global route's setup repair, stopped after 45 minutes in its first iteration | -403.8 (tree stage; fill gate and end report) | -46,192 (global route, before repair) | +2.5 (SS, tree stage) | 682, four nets across upper slices | not run | 8,611 flip-flops |
| [ewc_top_grt_45](ewc_top_grt_45.rst) (run 46) | c9a9e21 with the end report's anchors of 4f6b188 | floorplan to the hold repair on the global route | -163.6 (tree stage); -185.5 on the global route after its repairs (axi_rid into the burst table) | -23,247 (global route, before the hold stage) | +20.5 (SS), +15.4 (TT), -8.0 (FF), global route | 0 | not run | 5 slew misses after the repairs |
| [ewc_top_grt_45](ewc_top_grt_45.rst) (run 47) | 4f6b188 | floorplan to the global route's setup repair, read channel control pins beside the address, strobes free; stopped after 27 minutes in the repair's first iteration (GRT-0232) | -101.3 (tree stage; scan_out[15], victim search); -163.6 on the first global route | -994 (tree stage report) | +5.7 (SS, tree stage) | 7, one net across an upper slice | not run | 185.6 ps worst clock slew at SS (tree stage) |
| [ewc_top_grt_48](ewc_top_grt_48.rst) (run 48) | 4f6b188 with the repeater moves of 130c8ca | tree stage to the global route's setup repair, stopped after the repair stalled on GRT-0232 | -105.5 (tree stage, after hold repair); -121.4 on the first global route | not read | -4.3 (SS, tree stage) | 7, hops into the cells that slice 2's west edge cuts | not run | 0 blocked pin pairs after the tree stage |
| [ewc_top_grt_48](ewc_top_grt_48.rst) (run 49) | 130c8ca on run 48's tree | global route with congestion allowed in the repair, adjustment 0.18, slew and hold repairs on it | -57.1 (SS, after the hold repair on the global route; scan_out[15], tag gates) | -1,360 (slew stage) | +16.8 (SS), +15.7 (TT), +8.9 (FF), global route | 0 at the gates; two sketch nets with M6 guides inside slice 2 | not run | 0 slew misses |
| [ewc_top_final_grt_2](ewc_top_final_grt_2.rst) | 130c8ca, final RTL as of 5fc308c, 6 threads | final revision, synthesis to the hold repair on the global route, floorplan held to the base floorplan | -290.3 (SS; tag gates, scan_out[7]) | -96,869 | +8.2 (SS), -41.2 (TT), -79.5 (FF) | 0 at the gates | not run | one victim search cell placed in the north band |
| [ewc_top_final_grt_2](ewc_top_final_grt_2.rst) (trial) | exp-stray (strays.tcl of 68683b2), 6 threads | final revision from its tree stage with the north-band cell pulled back, to the hold repair on the global route | -93.3 (tree stage); -238.5 (SS, after the hold repair on the global route; victim search, tag gates) | -93,983 (after the repair's routes) | +17.4 (SS), +15.3 (TT), +8.2 (FF), global route | 0 at the gates | not run | 12 slew misses |
| [ewc_top_grt_48](ewc_top_grt_48.rst) (run 49, route and ECO) | route 130c8ca, ECO ec2d033 | detailed route (7,844 s, 8 threads); ECO stopped at its overflow gate, and let through, its route stopped on DRT-1231 and was stopped in its second attempt | -85.0 (SS, extracted, flow's report, 262 endpoints); +0.2 after the ECO's repairs on estimated new nets | -5,776 | -10.5 (SS), -20.6 (TT), -28.8 (FF) on the route; shift -561.6, and -31.4 with the shift constraints of 68683b2 | ECO: 71 guides of 30 nets in slice edge cells | route: 24 violations (13 shorts of three sketch nets into slice 2) | 1,258 cells changed by the ECO |
| [ewc_top_grt_50](ewc_top_grt_50.rst) (run 50) | d25898b, hold repairs of e8fb578 | synthesis to the tree stage, stopped in its hold repair | -139.3 (tree stage; scan_out[15]) | not read | not run | not run | not run | 8,612 flip-flops |
| [ewc_top_grt_50](ewc_top_grt_50.rst) (run 51) | 75fce16 | synthesis to the tree stage, stopped in its hold repair | -154.3 (tree stage; spare tag -150.0, first stage -102.3) | not read | not run | not run | not run | 8,625 flip-flops |
| [ewc_top_grt_50](ewc_top_grt_50.rst) (run 52) | 0249fba | synthesis to the hold repair on the global route; detailed route stopped at 40% of round 0 | -124.3 (tree stage); -143.8 (SS, global route after hold repair; scan_out[15], first stage -90.3) | -11,408 (slew stage) | +19.2 (SS), +16.2 (TT), +7.2 (FF), global route | 4 on the first route; 0 at the gates; no guide inside a slice | 18,008 at 40% of round 0 (stopped) | 8,963 flip-flops, 2,871 hold buffers at the tree stage |
| [ewc_top_grt_50](ewc_top_grt_50.rst) (run 53) | 12c4ea4, flow of d54010e | synthesis to the hold repair on the global route | -165.1 (SS, global route after hold repair; endpoints not read) | -4,489 (slew stage) | +8.8 (SS), +15.1 (TT), +5.8 (FF), global route | 5 on the first route; repair's routes warned of congestion | not run | 8,755 flip-flops; 26 slew misses |
| [ewc_top_final_grt_3](ewc_top_final_grt_3.rst) (trials a, b) | final RTL on 0249fba, 6 threads; flows e8fb578 and 8922451 | tree stage | -469.2 (repeaters left in the channels); -84.6 with them moved (scan_out, slot gate enables -80.9) | not read | not run | not run | not run | 2 cells pulled back |
| [ewc_top_grt_54](ewc_top_grt_54.rst) (run 53, route) | 12c4ea4, flow of d54010e | detailed route of run 53's global route, stopped by hand in round 8 | not read | not read | not read | 5 on the first route | 2,970 after round 7; 2,581 of round 5's 2,643 along the west edges of slices 0 and 4 | |
| [ewc_top_grt_54](ewc_top_grt_54.rst) (run 54) | 0167925, flow of 5a1b5c5 | synthesis to the setup repair on the global route, stopped in its incremental route | -121.7 (tree stage; scan_out[15]); -228.3 (SS, global route after the setup repair; the search's first-stage runner-up) | -66,690 (global route) | -11.6 (after the tree stage's hold repair) | 3 on the first route (GRT-0115) | not run | 47,710 cells counted |
| [ewc_top_grt_54](ewc_top_grt_54.rst) (run 55, trial) | RTL of b075d42, flow of a59e730, 4 threads | synthesis to the tree stage, scan ports of slices 2, 3, 6 and 7 on the east edge | -114.5 (tree stage; runner4_q); worst scan output +2.7 | not read | not run | not run | not run | 16 scan pins on the east edge |
| [ewc_top_grt_54](ewc_top_grt_54.rst) (run 56) | 741f575 (RTL of c78aff4, scan ports of e0c094a) | synthesis to the hold repair on the global route | -48.3 (tree stage); -88.0 (SS, global route after the hold repair) | -12,375 (slew stage) | +12.5 (SS), +13.9 (TT), +8.5 (FF), global route | 0 on the first route; the repair's routes warned of congestion | not run | 0 slew misses; 4 port registers about 210 ps late |
| [ewc_top_grt_54](ewc_top_grt_54.rst) (final revision) | 741f575, 6 threads, floorplan held to run 56's | final revision, synthesis to the tree stage's setup repair | -181.9 (tree stage; the search's first-stage runner-up, 1,285 endpoints) | not read | not run | not run | not run | port registers -28.1 to +30.7 ps from the mean |
| [ewc_top_route_56](ewc_top_route_56.rst) (run 56) | 741f575 (RTL of c78aff4) | detailed route of run 56's global route, 20 rounds, 7,078 s at 8 threads | -118.8 (SS, before any ECO, on the ECO stage's extraction) | not read | -20.8 (SS), -21.6 (TT), -31.8 (FF) | 0 (global route) | 7 (shorts into slices 1, 2 and 3) | 114,733 placed, 66% |
| [ewc_top_route_56](ewc_top_route_56.rst) (run 56, ECO) | 741f575 | ECO repairs on run 56's route; stopped at its split of shorted nets, before its routes | +0.1 (SS, new nets estimated) | not read | +0.5 (SS), +11.2 (TT), +0.1 (FF), new nets estimated | not run | not run | 267 slew buffers, 72 setup buffers, 14 hold buffers, 89 delay cells |
| [ewc_top_route_56](ewc_top_route_56.rst) (final revision) | 741f575, 6 threads, floorplan held to run 56's | final revision to the hold repair on its global route; detailed route stopped in round 1 | -178.2 (tree stage); -365.0 (SS, global route after the hold repair) | -231,429 (slew stage) | -11.8 (SS), -19.3 (TT), -24.3 (FF), global route | 62 on the first route; 0 after the slew repair | 85,090 after round 0, stopped | |
| [ewc_slice_signoff_9](ewc_slice_signoff_9.rst) | f5d7f05 | slice rebuilt from an empty build folder to GDS and views; full sign-off: SIGNOFF PASS, the same layout and figures as ewc_slice_signoff_8 | +28.8 | 0 | +12.6 (FF) | 0 | 0 judged | 33.87 mW; 2,399.2 um2 cell area |
| [ewc_top_route_57](ewc_top_route_57.rst) (run 57) | f5d7f05 (RTL of c78aff4), from an empty build folder | synthesis to the detailed route, 20 rounds, 7,440 s at 8 threads | -45.8 (tree stage, run 56: -45.6); -236.3 (SS, global route after the hold repair, run 56: -88.0); -280.2 (SS, routed, merge level 2 to pred_experts) | -67,351 (routed) | -12.6 (SS), -8.0 (TT), -18.2 (FF), routed | 6 on the first route; 0 at the gates | 7 (shorts of two sketch column nets into slice 2, one M6 spacing) | 236.6 ps clock slew at the slices' reset copies |
| [ewc_top_route_57](ewc_top_route_57.rst) (run 57, ECO) | f5d7f05 | ECO on run 57's route: repairs and the split of the two shorted nets; stopped at its overflow gate after the incremental global route | +0.3 after the setup repair, -51.7 after the hold repair and delay cells (SS, new nets estimated) | not read | +2.5 (SS), +4.1 (TT), +0.8 (FF), new nets estimated | unknown (GRT-0115 without a report); 42 guides inside slices 0 and 1 on 16 nets; stopped at the gate | not run | 223 slew buffers, 143 setup buffers and 659 resizes, 42 hold buffers, 21 delay cells |
| [ewc_top_route_57](ewc_top_route_57.rst) (final revision) | f5d7f05, 6 threads, floorplan held to run 57's | final revision to the tree stage; useful-skew trial on its database | -181.9 (tree stage's setup repair), -178.2 after its hold repair; -168.6 after the skew trial (1,258 to 410 endpoints) | -67,750 before, -23,213 after the skew | +7.9 (tree stage) | not run | not run | 851 delay buffers in the trial |
