# Floorplan

source flow/lib/platform.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
source flow/lib/libraries.tcl

# read the netlist
read_lef $tech_lef
foreach lef [concat [cell_lefs $flow_vts] [macro_lefs $macro_masters]] {
    read_lef $lef
}
read_verilog build/$block_name/synth/$design.v
link_design $design
set_dont_use $dont_use

# drop the buffers that ABC placed without wires, and give each tie load its own tie cell
remove_buffers
repair_tie_fanout [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout [lindex $tie_high 0]/[lindex $tie_high 1]

# swap in scan flops
source flow/lib/scan.tcl
scan_swap $scan_enable

# outline, macros, keep-outs, taps, grid and pins
source flow/$block_name/floorplan.tcl

# every pin placed
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place"
    }
}

report_design_area
file mkdir build/$block_name/floorplan
write_db build/$block_name/floorplan/$design.odb
