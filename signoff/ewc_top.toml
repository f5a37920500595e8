include = "signoff/ewc_top.limits.toml"
design = "designs/ewc_top.json"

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
