include = ["signoff/ewc_top.limits.toml", "signoff/ewc_top_bumps.toml"]
design = "designs/ewc_top.json"
patience = 3

[files]
synth = "build/ewc_top/synth/ewc_top.v"
odb = "build/ewc_top/final/ewc_top.odb"
gds = "build/ewc_top/final/ewc_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/ewc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ewc_top_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "ewc_slice"
lef = "build/ewc_slice/final/ewc_slice.lef"
gds = "build/ewc_slice/final/ewc_slice.gds"
lib = { slow = "build/ewc_slice/final/ewc_slice_slow.lib", typical = "build/ewc_slice/final/ewc_slice_typical.lib", fast = "build/ewc_slice/final/ewc_slice_fast.lib" }

# coverage
[[coverage.exclude]]
module = "ewc_scorer"
text = ["end else if (mult_valid)"]
reason = "At 32 lanes ROW_CYCLES is 1 and the one-bit phase counter never leaves LAST_PHASE (0), so the arm that steps it is reached only at 8 and 16 lanes, where every gate row steps it. Remove this exclusion if LANES changes."

[[coverage.exclude]]
module = "ewc_counters"
text = ["default: read_value"]
reason = "The AHB-Lite slave starts a core-side read only for word indices 0 to 11 (0x100 to 0x12C), and the core loads its index register only with such a read. Before the first read that register holds its power-up value, but no read takes the mux output then, so the default never gives a read value."

# faults
[[fault]]
patch = "tests/cases/use_count_wraps.patch"
fails = "bench:run/test=replacement"

# scan, stitched during layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flip-flops replace the plain ones at floorplan and the chains are stitched by location at global placement, so the RTL and the synthesized netlist tie scan_out low and leave scan_in unread."
