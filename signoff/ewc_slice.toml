include = "signoff/ewc_slice.limits.toml"
design = "designs/ewc_slice.json"

[files]
synth = "build/ewc_slice/synth/ewc_slice.v"
odb = "build/ewc_slice/final/ewc_slice.odb"
gds = "build/ewc_slice/final/ewc_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/ewc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ewc_slice_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# Port budgets of the slice. They are the project's own, not the
# specification's: every slice input comes from a top register over a long
# wire and every output goes to a top register, so 60% of the period is
# given to the outside part (constraints/ewc_slice_func.sdc derives it).
[[timing.port]]
name = ["fill_*", "sk_*", "rd_valid", "rd_row*", "rst_n"]
modes = ["func"]
input_ns = [0.04, 0.667]

[[timing.port]]
name = ["rd_data*", "res_*"]
modes = ["func"]
output_ns = [0.0, 0.667]

[[timing.port]]
name = ["scan_*"]
input_pct = [3.6, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.4, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# coverage
[[coverage.exclude]]
module = "ewc_scorer"
text = ["end else if (mult_valid)"]
reason = "At 32 lanes ROW_CYCLES is 1 and the one-bit phase counter never leaves LAST_PHASE (0), so the arm that steps it is reached only at 8 and 16 lanes, where every gate row steps it. Remove this exclusion if LANES changes."

# structure
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "Every register has a synchronous reset or none and the clock gates open on scan_en, so no slice logic needs scan_mode. The port stays so that the slice carries the block's scan interface as the interface document lists it, and a later test-mode function can use it without moving pins."

# scan, stitched during layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flip-flops replace the plain ones at floorplan and the chains are stitched by location at global placement, so the RTL and the synthesized netlist tie scan_out low and leave scan_in unread."
