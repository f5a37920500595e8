# Global routing and repair on its wires

source flow/lib/platform.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
source flow/lib/libraries.tcl
set out build/$block_name/grt
file mkdir $out

read_db build/$block_name/cts/$design.odb
set_dont_use $dont_use
set ::clock_tree_built 1
source flow/lib/constraints.tcl

# route
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
pin_access
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "grt: flow constraints, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# Repair is left to the clock tree stage before and the ECO after. Repair
# here added 1,656 hold buffers and a legalisation that moved every cell, and
# the route after it overflowed by 3,240 at the read-data pins.
check_placement -verbose

# Antenna diodes, where the technology LEF has rules
repair_antennas -iterations 3
check_antennas -report_file $out/antenna.rpt

# Judge the gate on the functional constraints as sign-off reads them, with
# the test enables held. The flow frees them, and at 1111 ps their tree
# misses by up to 365 ps on paths that sign-off times only in shift mode.
read_sdc $sdc_func
estimate_parasitics -global_routing
report_clock_skew > $out/skew.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/hold.rpt
report_tns
report_design_area
set worst_setup {}
foreach corner $corners {
    set setup [worst_slack -corner $corner -max]
    set hold [worst_slack -corner $corner -min]
    puts "grt: $corner setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
    lappend worst_setup $setup
}

# Stop ahead of detailed routing unless setup is nearly met, because a far
# miss only grows in the router and costs its whole run. Hold is left to the
# ECO on extracted wires, since global routing's detours on the gated clock
# branches read up to 116 ps of skew that the placed tree did not have.
set worst_setup [tcl::mathfunc::min {*}$worst_setup]
if {$worst_setup < -$route_gate} {
    write_db $out/${design}_failed.odb
    error "grt: setup [format %.1f $worst_setup] ps, more than $route_gate ps short; detailed routing not started"
}
write_db $out/$design.odb
