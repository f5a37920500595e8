# Top slew repair on the global route

source flow/lib/platform.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
source flow/lib/libraries.tcl
set out build/$block_name/grt

read_db $out/${design}_setup.odb
if {![grt::have_routes]} {
    error "grt: $out/${design}_setup.odb holds no global routes"
}
set_dont_use $dont_use
set_dont_use $place_dont_use
set ::clock_tree_built 1
source flow/lib/constraints.tcl
set_false_path -from [get_ports $test_enables]
source flow/lib/congestion.tcl

# route with the global route session's adjustments
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.18
set_global_routing_layer_adjustment $max_routing_layer $routing_adjustment_top
estimate_parasitics -global_routing
# Read the constraints again on the estimated wires. They choose the port budgets' reference
# register by its clock arrival as they are read, and before the estimate that arrival has no wire
# in it: one session on run 36's route read TT hold as -49.7 ps with the constraints read first and
# -19.6 ps with them read after the parasitics.
source flow/lib/constraints.tcl
set_false_path -from [get_ports $test_enables]
puts "grt: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses on the global route"

# Repair slew and capacitance on the global route's wires, with the bus nets at slice pins freed
# for it. The placement's estimates take each net straight, but the router sends the upper
# slices' read-data and result nets about 140 um down a column channel on M3, because each 256-pin
# read-data block is denser than M7's free tracks over the lower slice. On run 28's detailed route
# 833 of the 899 slew misses at SS were those nets (ewc_top_signoff_4). Kept off repair they stayed
# (run 31 of ewc_top_cts_31: 387 misses before the repair and 383 after it); freed, 355 of 356
# were mended with 950 buffers, none moved more than 1.8 um by legalisation. The repair runs in a
# session of its own because in the routing session each repeater made the router rebuild its
# usage grid, and the repair had not passed its first report after 30 minutes (run 33).
global_route -start_incremental
set kept_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend kept_nets $net
    }
}
repair_design -slew_margin 10 -cap_margin 10
foreach net $kept_nets {
    $net setDoNotTouch 1
}
detailed_placement
check_placement -verbose
global_connect
set overflow [end_incremental_route $out/congestion_slew.rpt]
set overflow [reroute_overflow $out/congestion_slew.rpt 3 $overflow]

# Stop ahead of detailed routing on any overflow, and keep the database to read the map from.
# ALLOW_OVERFLOW lets a run go on to detailed routing all the same, to see what the router makes
# of it; such a run is never a clean one.
puts "grt: overflow [overflow_text $overflow] after the slew repair's routes"
if {$overflow != 0} {
    write_db $out/${design}_congested.odb
    if {![info exists ::env(ALLOW_OVERFLOW)] || !$::env(ALLOW_OVERFLOW)} {
        error "grt: overflow [overflow_text $overflow] left, see $out/congestion_slew.rpt and .log; detailed routing not started"
    }
    puts "grt: overflow [overflow_text $overflow] let through to detailed routing (ALLOW_OVERFLOW)"
}
estimate_parasitics -global_routing
puts "grt: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses after the repair, [llength $kept_nets] slice nets freed for it"

# Repair antennas where the technology LEF has rules. The kit's has none, so the check is the record.
if {[check_antennas]} {
    repair_antennas -iterations 3
}
check_antennas -report_file $out/antenna.rpt

# reports
report_clock_skew -digits 1 > $out/skew.rpt
puts [format "grt: %s setup %.1f ps, tns %.1f ps, hold %.1f ps" $corners [worst_slack -max] \
    [total_negative_slack -max] [worst_slack -min]]
report_design_area
write_db $out/$design.odb
