# Detailed routing and fill

source flow/lib/platform.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
source flow/lib/libraries.tcl
set out build/$block_name/route
file mkdir $out

read_db build/$block_name/grt/$design.odb
if {![grt::have_routes]} {
    error "route: the database holds no global routes"
}

# route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
detailed_route -output_drc $out/drc.rpt -output_maze $out/maze.log \
    -drc_report_iter_step 5 -verbose 1

# Repair antennas and route again, a few rounds at most.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $out/drc.rpt -output_maze $out/maze.log \
        -drc_report_iter_step 5 -verbose 1
}
check_antennas -report_file $out/antenna.rpt

# Keep the routed database before fill, since the route takes half an hour.
write_db $out/${design}_unfilled.odb

# Fill every row, with a filler of each Vt, because a row of RVT cells takes
# no LVT filler (DPL-0050).
set fill_masters {}
foreach cell $fill_cells {
    foreach vt $flow_vts {
        lappend fill_masters [regsub {_[A-Z]+$} $cell _$vt]
    }
}
filler_placement $fill_masters
check_placement -verbose
global_connect

if {![design_is_routed]} {
    error "route: unrouted nets remain"
}
report_design_area
write_db $out/$design.odb
