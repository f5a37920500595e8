# Placement repair and legalisation

source flow/lib/platform.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
source flow/lib/libraries.tcl
set out build/$block_name/place

read_db $out/global.odb
set_dont_use $dont_use
set_dont_use $place_dont_use
source flow/lib/constraints.tcl
estimate_parasitics -placement

# Buffer every port. Clock ports are left to the clock tree, and an input
# that still drives logic directly stops the flow, since sign-off wants a
# buffer at every port that switches.
buffer_ports -inputs -outputs
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] > 1 || ([llength $loads] == 1 && ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]])} {
        error "port [$bterm getName] drives [llength $loads] loads without a port buffer"
    }
}

# repair slew, capacitance and fanout
repair_design

# legalise
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of the new cells
global_connect

report_design_area
write_db $out/$design.odb
