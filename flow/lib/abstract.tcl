# Abstract views for the top

source flow/lib/platform.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
set corner $::env(CORNERS)
source flow/lib/libraries.tcl
set out build/$block_name/final
file mkdir $out

read_db build/$block_name/$::env(SOURCE_STAGE)/$design.odb
# Read the constraints without a driver on the clock ports, because
# write_timing_model adds the clock driver's delay to every arc of the view.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    set ports {}
    foreach port [lindex $args end] {
        if {[get_full_name $port] ni $::clock_ports} {
            lappend ports $port
        }
    }
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
# Time a routed block on its extracted wires with the tree propagated, and a
# placed one on estimates with ideal clocks.
set spef build/$block_name/$::env(SOURCE_STAGE)/$design.spef
if {[file exists $spef]} {
    set ::clock_tree_built 1
}
read_sdc $sdc_func
if {[file exists $spef]} {
    read_spef $spef
    puts "abstract: parasitics from $spef"
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $wire_rc_clock_layer
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
    estimate_parasitics -placement
}

# One corner is loaded, because with several the fast view takes the slow
# corner's clock-to-output.
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
puts "abstract: wrote $out/${design}_$corner.lib"

# The layout view obstructs every layer that the block uses, so the top
# routes over it on M7 only.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    puts "abstract: wrote $out/$design.lef"
}
