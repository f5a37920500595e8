# Cell models from Liberty

source flow/lib/platform.tcl
set output $::env(CELL_MODELS)

# Build the models from the functions in the slow corner's Liberty, for every
# Vt flavour. Yosys makes no model of a clock gate, so sim/extra_cells.v
# stands in for those.
foreach lib [cell_liberty slow {L R SL}] {
    yosys read_liberty -ignore_miss_func $lib
}
yosys write_verilog -noattr $output
