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
set grt_adjustment 0.22
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $grt_adjustment
set_global_routing_layer_adjustment $max_routing_layer $routing_adjustment_top
pin_access
# Ten rounds against overflow rather than the settings' two: after two, run ewc_top_cts_4 kept
# 18,933 overflow spread thinly, at most 8 in any one cell, with its non-default rules already off
# so that no round restarts.
set grt_rounds 10
file delete -force $out/congestion.rpt $out/congestion_repair.rpt
global_route -allow_congestion -congestion_iterations $grt_rounds \
    -congestion_report_file $out/congestion.rpt -verbose

source flow/lib/congestion.tcl

# Route the nets of each overflowing cell again, up to three times. The router turns some column
# channel nets in cells that a slice's edge cuts, where no track is left (seven of the nine
# overflows of run 32 of ewc_top_cts_31). A net is rerouted in the incremental mode only once a
# pin of it is connected again, and a rerouted net sees the congestion that every other net makes.
set block [ord::get_db_block]
for {set round 1} {$round <= 3 && [congestion_overflow $out/congestion.rpt] > 0} {incr round} {
    set nets [congestion_nets $block $out/congestion.rpt]
    file rename -force $out/congestion.rpt $out/congestion_$round.rpt
    global_route -start_incremental
    foreach net $nets {
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $net
                break
            }
        }
        $net setDoNotTouch $kept
    }
    global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion.rpt
    puts "grt: round $round, [llength $nets] nets of overflowing cells routed again,\
        [congestion_overflow $out/congestion.rpt] overflow left"
}

# Stop ahead of detailed routing on any overflow, and keep the database to read the map from.
# ALLOW_OVERFLOW lets a run go on to detailed routing all the same, to see what the router makes
# of it; such a run is never a clean one.
set overflow [congestion_overflow $out/congestion.rpt]
puts "grt: overflow $overflow"
if {$overflow > 0} {
    write_db $out/${design}_congested.odb
    if {![info exists ::env(ALLOW_OVERFLOW)] || !$::env(ALLOW_OVERFLOW)} {
        error "grt: $overflow overflow left, see $out/congestion.rpt; detailed routing not started"
    }
    puts "grt: overflow $overflow let through to detailed routing (ALLOW_OVERFLOW)"
}

# Leave the test enables out of the figures, as the tree stage leaves them out of its repair.
# Sign-off holds them constant in both modes.
set_false_path -from [get_ports $test_enables]

# Hold is repaired after the tree (hold.tcl) and on the extracted wires of the routed database (the
# ECO). Repair here, on the global route's estimates, had not passed its first report after 25
# minutes (run ewc_top_cts_10), and the buffers it adds need a legalisation that moves cells under
# the global routes.
estimate_parasitics -global_routing
puts "grt: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# Repair setup on the global route's wires, which read 100 to 160 ps worse than the placement's
# estimates on the tile control's paths (run 26 of ewc_top_cts_25). The repair stays in this
# session, on the routes in memory: from a saved route the router restored no guides for some
# wire buffers (GRT-0304) and then stopped with GRT-0228 during the repair. The stage loads the
# slow corner alone, since with both corners the repair had not passed its first report after 20
# minutes. Pin swaps are left out (ODB-0372).
set_dont_use $place_dont_use
global_route -start_incremental
# Repair slew and capacitance on the global route's wires first, with the bus nets at slice pins
# freed for it. The placement's estimates take each net straight, but the router sends the upper
# slices' read-data and result nets about 140 um down a column channel on M3, because each 256-pin
# read-data block is denser than M7's free tracks over the lower slice. On run 28's detailed route
# 833 of the 899 slew misses at SS were those nets (ewc_top_signoff_4), and kept off repair they
# stayed (run 31's global route: 387 misses before this repair and 383 after it). Freed, a trial
# on that global route mended 355 of 356 with 950 buffers, none moved more than 1.8 um by
# legalisation. The margins leave room for the detailed route's longer wires.
puts "grt: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses on the global route"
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
puts "grt: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses after repair_design, [llength $kept_nets] slice nets freed for it"
repair_timing -setup -repair_tns 100 -skip_pin_swap
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion_repair.rpt
set overflow [congestion_overflow $out/congestion_repair.rpt]
puts "grt: overflow $overflow after the repair's routes"
if {$overflow > 0 && (![info exists ::env(ALLOW_OVERFLOW)] || !$::env(ALLOW_OVERFLOW))} {
    write_db $out/${design}_congested.odb
    error "grt: $overflow overflow left after setup repair, see $out/congestion_repair.rpt"
}
estimate_parasitics -global_routing
puts "grt: after repair, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"


# Repair antennas where the technology LEF has rules. The kit's has none, so the check is the record.
if {[check_antennas]} {
    repair_antennas -iterations 3
}
check_antennas -report_file $out/antenna.rpt

# reports
estimate_parasitics -global_routing
report_clock_skew -digits 1 > $out/skew.rpt
puts [format "grt: %s setup %.1f ps, tns %.1f ps, hold %.1f ps" $corners [worst_slack -max] \
    [total_negative_slack -max] [worst_slack -min]]
report_design_area
write_db $out/$design.odb
