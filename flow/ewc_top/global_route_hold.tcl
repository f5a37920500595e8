# Top hold repair on the global route

source flow/lib/platform.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
source flow/lib/libraries.tcl
set out build/$block_name/grt_hold
file mkdir $out

read_db build/$block_name/grt/$design.odb
if {![grt::have_routes]} {
    error "grt: build/$block_name/grt/$design.odb holds no global routes"
}
set_dont_use $dont_use
set_dont_use $place_dont_use
set ::clock_tree_built 1
source flow/lib/constraints.tcl
# Leave the test enables out of setup repair, and scan_mode out of hold repair: sign-off holds
# scan_mode by case analysis in both modes. Shift sign-off times scan_en's hold with its earliest
# change at core_clk's mean arrival, so hold repair sees scan_en with that minimum. Set at both
# limits, as the functional budget, it had left a scan enable pin 31 ps short at shift sign-off.
set_false_path -setup -from [get_ports $test_enables]
set_false_path -hold -from [get_ports scan_mode]
set_input_delay {*}[at_mean_arrival $test_enable_clock] -min 0 [get_ports scan_en]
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
# the test enables as above, after the constraints are read again
set_false_path -setup -from [get_ports $test_enables]
set_false_path -hold -from [get_ports scan_mode]
set_input_delay {*}[at_mean_arrival $test_enable_clock] -min 0 [get_ports scan_en]

proc hold_summary {label} {
    set figures {}
    foreach corner $::corners {
        lappend figures [format "%s setup %.1f ps, hold %.1f ps" $corner \
            [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
    }
    puts "grt: $label, [join $figures {; }]"
}
hold_summary "hold repair's start"

# Repair hold at the corners loaded (slow, typical and fast) on the global route's wires, ahead of
# the detailed route. The tree stage repairs hold on the placement's estimates only, and on run 30's global route
# 476 endpoints still missed hold at FF (-34.5 ps worst), from the AXI read data (171), the slices'
# result scores (144), read data (61) and sketch data (39) (record ewc_top_cts_31). An ECO that
# mended such misses on run 28's detailed route added 1,100 cells and its incremental route did not
# converge (record ewc_top_cts_28). Most of these paths end on bus nets at slice pins, which the
# floorplan keeps from repair, so those nets are freed for this repair alone, as for the slew
# repair. The low-Vt delay cells are freed as in the tree stage's hold repair.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]
global_route -start_incremental
set kept_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend kept_nets $net
    }
}
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose} message]} {
    puts "grt: hold repair stopped: $message"
}
foreach net $kept_nets {
    $net setDoNotTouch 1
}
# Legalise without mirroring: here every mirrored cell would move its pins under routes already made
# (22,624 cells in a first run of this stage).
detailed_placement
check_placement -verbose
global_connect
set overflow [end_incremental_route $out/congestion.rpt]
set overflow [reroute_overflow $out/congestion.rpt 3 $overflow]

# Stop ahead of detailed routing on any overflow, as the global route stage does.
puts "grt: overflow [overflow_text $overflow] after the hold repair's routes"
if {$overflow != 0} {
    write_db $out/${design}_congested.odb
    if {![info exists ::env(ALLOW_OVERFLOW)] || !$::env(ALLOW_OVERFLOW)} {
        error "grt: overflow [overflow_text $overflow] left, see $out/congestion.rpt and .log; detailed routing not started"
    }
    puts "grt: overflow [overflow_text $overflow] let through to detailed routing (ALLOW_OVERFLOW)"
}
estimate_parasitics -global_routing
hold_summary "after the hold repair's routes"
puts "grt: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses after the hold repair"

report_design_area
write_db $out/$design.odb
