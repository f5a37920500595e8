# Timing, congestion and picture of a top stage

source flow/lib/platform.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
source flow/lib/libraries.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
set out build/$block_name/$stage/reports
file mkdir $out

read_db build/$block_name/$stage/$design.odb
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $wire_rc_clock_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# Estimate wires until they are routed, then time the extracted ones, from the SPEF that the
# stage's extraction session wrote. Extracted in this session instead, 11,210 drivers of run 56's
# route were left unannotated.
if {$stage in {route final}} {
    set spef build/$block_name/$stage/$design.spef
    if {![file exists $spef]} {
        error "report: $spef not found, the stage's wires are not extracted"
    }
    read_spef $spef
    puts "report: parasitics from $spef"
    report_parasitic_annotation
} else {
    estimate_parasitics -placement
}

# Read the constraints once the wires are timed, because they choose the register that the port
# budgets count from by its clock arrival then. Read before the SPEF, they chose one by arrivals
# without wires, and on run 36's route hold at TT read -49.7 ps against -19.6 ps (record
# ewc_top_grt_36).
read_sdc [set sdc_$mode]

# timing at the loaded corner
set prefix $out/${mode}_$corners
puts "report: $block_name $stage, $mode mode, corner $corners"
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $prefix.hold.rpt
report_checks -path_delay max -group_path_count 200 -format end > $prefix.setup_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.drv.rpt
set fh [open $prefix.summary w]
foreach {name value} [list \
        setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]] \
        hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
        setup_violations [sta::endpoint_violation_count max]] {
    set value [expr {[string is integer $value] ? $value : [format %.1f $value]}]
    puts $fh "$name $value"
    puts "report: $name $value"
}
close $fh
report_design_area

# Report the skew and the worst clock slew at a register pin once the tree is built.
if {$stage ne "place"} {
    report_clock_skew -digits 1 > $prefix.skew.rpt
    set worst_slew 0.0
    set worst_pin ""
    set clock_pins 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential]} {
            continue
        }
        if {[$inst findITerm CLK] eq "NULL"} {
            continue
        }
        set pin [get_pins [$inst getName]/CLK]
        incr clock_pins
        foreach property {slew_max_rise slew_max_fall} {
            set slew [get_property $pin $property]
            if {[string is double -strict $slew] && $slew > $worst_slew} {
                set worst_slew $slew
                set worst_pin [get_full_name $pin]
            }
        }
    }
    puts [format "report: clock_slew_max %.1f at %s, over %d register clock pins" $worst_slew $worst_pin $clock_pins]
    set fh [open $prefix.summary a]
    puts $fh [format "clock_slew_max %.1f" $worst_slew]
    close $fh
}

# congestion at placement, cell counts and picture in functional mode at the slow corner only
if {$mode eq "func" && $corners eq "slow"} {
    set fh [open $out/cells.rpt w]
    set total 0
    dict set counts macro 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict incr counts macro
        } elseif {[$master getType] eq "CORE"} {
            incr total
            regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
            dict incr counts vt_$vt
            if {[$master isSequential]} {
                dict incr counts sequential
            }
        }
    }
    puts $fh "cells $total"
    dict for {name count} $counts {
        puts $fh "$name $count"
    }
    close $fh

    # Stop the router's repair of overflow after a few rounds, because at the top each round takes
    # minutes and the figure wanted here is the congestion as placed.
    if {$stage eq "place"} {
        set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
        set_global_routing_layer_adjustment $max_routing_layer $routing_adjustment_top
        global_route -allow_congestion -congestion_iterations $congestion_iterations \
            -congestion_report_file $out/congestion.rpt -verbose
    }
    source flow/lib/boxes.tcl
    write_boxes $out/$design.boxes
}
