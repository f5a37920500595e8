# Toubkal-EWC top ECO

# Time the routed wires on the functional constraints as sign-off reads them, with the test
# enables held.
proc eco_report {when} {
    set holds {}
    foreach corner $::corners {
        lappend holds [format "%.1f ps at the %s" [worst_slack -corner $corner -min] $corner]
    }
    puts [format "eco: %s, setup %.1f ps at the slow corner, hold %s corner" \
        $when [worst_slack -corner slow -max] [join $holds ", "]]
}

# The flow's timing constraints, without its wire and layer settings. In a trial on run 36's route,
# with the wire settings, the filler removal and the incremental route's start between the wire
# estimate below and the first repair, the repair stopped with EST-0104 (inconsistent parasitics
# state); with these constraints alone read in between, it ran.
proc flow_constraints {} {
    read_sdc $::sdc_func
    unset_case_analysis [get_ports $::test_enables]
    set_input_delay {*}[at_mean_arrival $::test_enable_clock] $::test_enable_delay [get_ports $::test_enables]
}

set_dont_use $dont_use
set block [ord::get_db_block]

# Take the nets that the detailed route left with a violation by their drivers, before the repairs
# rename or replace them.
source flow/$block_name/guides.tcl
set route_report build/$block_name/route/drc.rpt
if {![file exists $route_report]} {
    error "eco: $route_report not found"
}
set shorted_drivers {}
foreach item [guides::shorted_into_slices $route_report] {
    lassign $item net layer box slice
    lappend shorted_drivers [list [guides::driver_of $net] $layer $box $slice]
}
set violated_drivers {}
foreach net [guides::report_nets $route_report] {
    lappend violated_drivers [guides::driver_of $net]
}
puts "eco: [llength $violated_drivers] nets with routing violations, [llength $shorted_drivers] of them shorted into a slice"
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Reopen the routing. Congestion is allowed in the repairs' incremental routes, which otherwise
# stop on any overflow (GRT-0232), as in the global route stage; the gate below reads what is left.
remove_fillers
global_route -start_incremental -allow_congestion

# Estimate every net's wires from the placement, then read the routed wires' parasitics from the
# extraction session before this one over the estimates. The repairs then time each net they leave
# as routed, and estimate each net they make or change from its placement. With the routed wires
# read alone, they timed a changed net on wire-load models, that is without its wire (EST-0027 in
# run 39's log): there the repair judged -8.6 ps of setup, and its routed result read -1,026.7 ps,
# which had other causes too (record ewc_top_eco_39). Extracting here instead drops the router's
# patches from the session, and on run 28's route the ECO's router then found some 400,000
# violations in a tenth of the die.
estimate_parasitics -placement
foreach corner $corners {
    read_spef -corner $corner build/$block_name/route/$design.spef
}
read_sdc $sdc_func
eco_report "routed wires"

# Repair slew and capacitance on the flow's constraints, which leave the test enables free, so
# that their trees are repaired too. The bus nets at slice pins are freed for it, as on the global
# route.
flow_constraints
set kept_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend kept_nets $net
    }
}
repair_design
foreach net $kept_nets {
    $net setDoNotTouch 1
}

# Repair setup with the test enables held. Pin swaps are left out, because they rewire cells on
# the slice bus nets that the floorplan keeps untouched (ODB-0372). Buffer removal is left out as
# on the global route: it merges the two nets' global routes, and on run 36's route, with the new
# nets estimated, its first move stopped the repair with GRT-0703 (no segment at the pin).
read_sdc $sdc_func
if {[catch {repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_pin_swap -skip_buffer_removal} message]} {
    puts "eco: setup repair stopped: $message"
}

# Repair hold at both corners on the flow's constraints, which time the shift paths too. The
# low-Vt delay cells are freed here and not before: freed ahead of the slew repair, they became
# its buffers: on run 36's route 263 of its wire buffers were HB1xp67 cells, and after its route
# slews reached 2.67 ns at the inputs of such buffers (run 39 of ewc_top_eco_39).
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]
flow_constraints
# The test enables as in the hold repair stages: out of setup, scan_mode out of hold, and scan_en
# held to its earliest change at core_clk's mean arrival, as shift sign-off times it.
set_false_path -setup -from [get_ports $test_enables]
set_false_path -hold -from [get_ports scan_mode]
set_input_delay {*}[at_mean_arrival $test_enable_clock] -min 0 [get_ports scan_en]
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent} message]} {
    puts "eco: hold repair stopped: $message"
}

# Put a delay cell in front of each register input still short of the margin. Repair leaves an
# endpoint where its fan-in also drives paths with little setup slack, and the cell delays that
# endpoint alone. The merge's input registers take their data straight from slice pins on nets
# that the floorplan keeps untouched, so such a net is freed for the one insertion. One cell was
# not enough on run 36's route: the merge's input registers stayed 11 ps short at FF after it, so
# up to three passes are made, each on the endpoints still short.
set index 0
set unmended {}
for {set pass 1} {$pass <= 3} {incr pass} {
# The endpoint pins are taken first: a slack query or an insertion updates the timing, which
# frees the path ends that find_timing_paths returned (the second pass crashed in getProperty on
# them). The pins themselves stay valid.
set short {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max 0] {
    lappend short [get_property $path_end endpoint]
}
puts "eco: delay cell pass $pass, [llength $short] endpoints short"
if {![llength $short]} {
    break
}
set unmended {}
foreach pin $short {
    if {[get_property $pin direction] ne "input" || [get_cells -quiet -of_objects $pin] eq ""} {
        continue
    }
    # a further cell goes only where the setup slack at the pin leaves room for it at SS
    if {$pass > 1 && [get_property $pin slack_max] < 60.0} {
        puts "eco: no further delay cell in front of [get_full_name $pin]: setup slack [get_property $pin slack_max] ps"
        lappend unmended [get_full_name $pin]
        continue
    }
    set net [get_nets -of_objects $pin]
    set db_net [sta::sta_to_db_net $net]
    set kept [expr {$db_net ne "NULL" && [$db_net isDoNotTouch]}]
    if {$kept} {
        $db_net setDoNotTouch 0
    }
    if {[catch {insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -net $net -load_pins $pin \
            -buffer_name eco_hold_$index -net_name eco_hold_net_$index} message]} {
        puts "eco: no delay cell in front of [get_full_name $pin]: $message"
        lappend unmended [get_full_name $pin]
    } else {
        incr index
    }
    if {$kept} {
        $db_net setDoNotTouch 1
    }
}
}
puts "eco: $index delay cells in front of endpoints still short, [llength $unmended] left"

# Mend the slews that the hold buffers and delay cells left: in a trial on run 36's route, with the
# new nets estimated, 14 pins were over their limit here. The delay cells stay free for it, so that
# it has a delay cell to size a delay cell to.
flow_constraints
foreach net $kept_nets {
    $net setDoNotTouch 0
}
repair_design
foreach net $kept_nets {
    $net setDoNotTouch 1
}
read_sdc $sdc_func
eco_report "after repair, new nets estimated"

# split the nets that the detailed route left shorted into a slice
guides::report "on the routed database" [guides::inside_slices]
set shorted {}
foreach item $shorted_drivers {
    lassign $item driver layer box slice
    lappend shorted [list [guides::net_of $driver] $layer $box $slice]
}
puts "eco: [llength $shorted] nets shorted into a slice,\
    [guides::split_nets $shorted BUFx4_ASAP7_75t_L 5000] split ahead of it"

# Legalise the new and resized cells alone, with a site free on each side of a new cell. Every
# other cell is locked, so that as few routed nets as possible are torn up.
proc unchanged {inst} {
    set name [$inst getName]
    return [expr {[dict exists $::before $name] && [dict get $::before $name] eq \
        [list [$inst getLocation] [[$inst getMaster] getName]]}]
}
set locked {}
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend added [$inst getName]
    } elseif {[unchanged $inst] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
if {[llength $added]} {
    set_placement_padding -instances [get_cells $added] -left 1 -right 1
}
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Tear up the wires of the cells within a reach of the given ones. A slice is no neighbour: its
# pins stand at its edge, outside the rows. Cells are binned by 10 um so that each centre looks at
# its own neighbourhood only.
proc tear_up {centers reach} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set reach [expr {int($reach * $units)}]
    set bin [expr {10 * $units}]
    set bins [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
            for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
                dict lappend bins $x,$y $inst
            }
        }
    }
    set torn 0
    foreach center $centers {
        set box [$center getBBox]
        set x_low [expr {[$box xMin] - $reach}]
        set x_high [expr {[$box xMax] + $reach}]
        set y_low [expr {[$box yMin] - $reach}]
        set y_high [expr {[$box yMax] + $reach}]
        set near {}
        for {set x [expr {$x_low / $bin}]} {$x <= $x_high / $bin} {incr x} {
            for {set y [expr {$y_low / $bin}]} {$y <= $y_high / $bin} {incr y} {
                if {[dict exists $bins $x,$y]} {
                    lappend near {*}[dict get $bins $x,$y]
                }
            }
        }
        foreach inst [lsort -unique $near] {
            set other [$inst getBBox]
            if {[$other xMax] < $x_low || [$other xMin] > $x_high || [$other yMax] < $y_low || [$other yMin] > $y_high} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr torn
                }
            }
        }
    }
    return $torn
}
# Tear up the wires of every new, moved or resized cell. Its neighbours are left routed: on run
# 28's route, 1,337 changed cells and their neighbours within 1 um gave 18,190 torn nets, and the
# router's first round found 243,891 violations at a tenth of the die. A neighbour whose pin loses
# its access point stops the router with DRT-1231, and is torn up below.
set changed {}
foreach inst [$block getInsts] {
    if {![unchanged $inst] && ![string match FILLER* [[$inst getMaster] getName]]} {
        lappend changed $inst
    }
}
set torn 0
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr torn
        }
    }
}
puts "eco: [llength $changed] new or changed cells, $torn nets torn up"

# Tear up the nets that the detailed router left with a violation too, and connect a pin of each
# again, so that the incremental route gives them new guides. It keeps the old guides of a net
# whose wires alone are destroyed. In run 28 two sketch nets kept guides through a cell that slice
# 2's edge cuts and were routed into the slice.
source flow/lib/congestion.tcl
proc reconnect {net} {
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
set violated 0
foreach driver $violated_drivers {
    set net [guides::net_of $driver]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr violated
    }
    reconnect $net
}
puts "eco: $violated nets with routing violations torn up"
set overflow [end_incremental_route $out/congestion.rpt]

# Route the nets of overflowing cells again, as the global route stage does.
for {set round 1} {$round <= 3 && $overflow > 0} {incr round} {
    set nets [congestion_nets $block $out/congestion.rpt]
    file rename -force $out/congestion.rpt $out/congestion_$round.rpt
    global_route -start_incremental -allow_congestion
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        reconnect $net
    }
    set overflow [end_incremental_route $out/congestion.rpt]
    puts "eco: round $round, [llength $nets] nets of overflowing cells routed again"
}
puts "eco: overflow [overflow_text $overflow] on the incremental global route"
guides::report "after the incremental global route" [guides::inside_slices]
if {$overflow != 0 && (![info exists ::env(ALLOW_OVERFLOW)] || !$::env(ALLOW_OVERFLOW))} {
    error "eco: overflow [overflow_text $overflow] left on the incremental global route, see $out/congestion.rpt and .log"
}

# Route the torn-up nets. Should the router stop on a pin without an access point (DRT-1231), the
# nets of every cell within 6 um of that pin are torn up too and the route runs once more.
kit_set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set route_command [list detailed_route -output_drc $out/drc.rpt -droute_end_iter 20 -drc_report_iter_step 4 -verbose 1]
if {[catch {tee -file $out/route_attempt.log $route_command} message]} {
    if {![string match *DRT-1231* $message]} {
        error $message
    }
    set file [open $out/route_attempt.log]
    set text [read $file]
    close $file
    set centers {}
    foreach {whole name} [regexp -all -inline {Pin (\S+)/\S+ does not have access point} $text] {
        lappend centers [$block findInst $name]
    }
    if {![llength $centers]} {
        error "eco: router stopped with DRT-1231, and no pin was found in its output"
    }
    puts "eco: router stopped with DRT-1231, [tear_up [lsort -unique $centers] 6.0] more nets torn up"
    detailed_route -output_drc $out/drc.rpt -droute_end_iter 20 -drc_report_iter_step 4 -verbose 1
}
puts "eco: [detailed_route_num_drvs] routing violations left"

# fill every row, in each threshold flavour
set fillers {}
foreach cell $fill_cells {
    foreach flavour {L R SL} {
        lappend fillers [regsub {_L$} $cell _$flavour]
    }
}
filler_placement $fillers
check_placement -verbose
global_connect
