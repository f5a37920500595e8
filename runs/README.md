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
