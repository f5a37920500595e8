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
