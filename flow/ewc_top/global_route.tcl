# Top global routing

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

# Take the tree's non-default rules off its nets. In the congested bands the router otherwise
# drops them a few nets at a time, each time starting its rounds against overflow again.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "grt: non-default rules taken off $ndr_nets clock nets"

# Route with an adjustment of 0.22 where placement counted with the settings' 0.25. At 0.25 run 26
# of ewc_top_cts_25 left 38 overflow, one track over in a few cells of the row channel beside the
# pin blocks, while the die used 23% of its tracks, and the router asked for 0.22. A region
# adjustment over the row channel alone broke the router's capacity count (46 million tracks on
# M4, 3,474 overflow).
# Run 48 left 7 overflow at 0.22, each a hop from the column channel between slices 1 and 2 into
# the cells that slice 2's west edge cuts, where the channel's vertical tracks were full. 0.18
# gives the channels about 5% more tracks.
set grt_adjustment 0.18
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $grt_adjustment
set_global_routing_layer_adjustment $max_routing_layer $routing_adjustment_top
pin_access
# Pin pairs that can't be joined without a horizontal wire across a slice (channels.tcl); the tree
# stage moves the repeaters of such pairs, so a figure above zero here names what is left.
source flow/$block_name/channels.tcl
channels::report_blocked "ahead of the global route" [channels::slice_boxes]
# Ten rounds against overflow rather than the settings' two: after two, run ewc_top_cts_4 kept
# 18,933 overflow spread thinly, at most 8 in any one cell, with its non-default rules already off
# so that no round restarts.
set grt_rounds 10
file delete -force $out/congestion.rpt $out/congestion_repair.rpt $out/congestion_repair.log \
    $out/${design}_congested.odb
global_route -allow_congestion -congestion_iterations $grt_rounds \
    -congestion_report_file $out/congestion.rpt -verbose

source flow/lib/congestion.tcl

# Count the overflow ahead of the repairs, and keep the database to read the map from. The slew
# repair's session judges the routes after both repairs, whose incremental routes move many nets:
# in run 29 of ewc_top_cts_28 the setup repair's cleared two overflows in cells that slice 2's
# edge cuts.
set overflow [congestion_overflow $out/congestion.rpt]
puts "grt: overflow $overflow"
if {$overflow > 0} {
    write_db $out/${design}_congested.odb
}

estimate_parasitics -global_routing
# Read the constraints again on the estimated wires. They choose the port budgets' reference
# register by its clock arrival as they are read, and before the estimate that arrival has no wire
# in it: one session on run 36's route read TT hold as -49.7 ps with the constraints read first and
# -19.6 ps with them read after the parasitics.
source flow/lib/constraints.tcl
# Leave the test enables out of the figures, as the tree stage leaves them out of its repair.
# Sign-off holds them constant in both modes.
set_false_path -from [get_ports $test_enables]

# Hold is repaired after the tree (hold.tcl), on the saved global route (global_route_hold.tcl) and
# on the extracted wires of the routed database (the ECO). In this session, with the router's usage
# grid in memory, repair on the global route had not passed its first report after 25 minutes (run
# ewc_top_cts_10).
puts "grt: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# Repair setup on the global route's wires, which read 100 to 160 ps worse than the placement's
# estimates on the tile control's paths (run 26 of ewc_top_cts_25). The repair stays in this
# session, on the routes in memory: from a saved route the router restored no guides for some
# wire buffers (GRT-0304) and then stopped with GRT-0228 during the repair. The stage loads the
# slow corner alone, since with both corners the repair had not passed its first report after 20
# minutes. Pin swaps are left out (ODB-0372). So are buffer removals: with them the incremental
# route stopped on an edge usage below zero (GRT-0228 and GRT-0229, usage 65535) in two of three
# runs, in the routing session and from the saved route alike, and without them the same repair
# of run 35's saved route passed (record ewc_top_cts_31).
# Print the worst setup endpoints at each step of the repair, since the setup figure reads worse
# after the repair's legalisation and incremental route than at the repair's end (run 38: -101.8
# ps in the repair's last line, -154.4 ps after the route).
proc grt_worst {label} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1] {
        lappend ends [format "%s %.1f" [get_full_name [get_property $path_end endpoint]] \
            [get_property $path_end slack]]
    }
    puts "grt: $label, setup [format %.1f [worst_slack -max]] ps, tns [format %.1f [total_negative_slack -max]] ps"
    foreach line $ends {
        puts "grt:     $line"
    }
}
set_dont_use $place_dont_use
# Allow congestion in the repair's incremental routes. Without it they stop on any overflow that
# this route left (GRT-0232), and the repair of run 48 stalled after that error with 7 overflow.
# The gates below and in the slew session still hold the stage to none.
global_route -start_incremental -allow_congestion
repair_timing -setup -repair_tns 100 -skip_pin_swap -skip_buffer_removal
grt_worst "after the setup repair"
detailed_placement
grt_worst "after legalisation"
check_placement -verbose
global_connect
set overflow [end_incremental_route $out/congestion_repair.rpt]
puts "grt: overflow [overflow_text $overflow] after the repair's routes"

# Route the nets of overflowing cells again. The router turns some column channel nets in cells
# that a slice's edge cuts, where no track is left (seven of the nine overflows of run 32 of
# ewc_top_cts_31, which one round cleared in a trial).
reroute_overflow $out/congestion_repair.rpt 3 $overflow

# The slew repair's session (global_route_slew.tcl) routes again and holds the stage to no overflow.
estimate_parasitics -global_routing
puts "grt: after repair, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
grt_worst "after the repair's routes"
write_db $out/${design}_setup.odb
