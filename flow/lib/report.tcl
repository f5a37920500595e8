# Timing, congestion and picture of a stage

source flow/lib/platform.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
source flow/lib/libraries.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
set out build/$block_name/$stage/reports
file mkdir $out

read_db build/$block_name/$stage/$design.odb
read_sdc [set sdc_$mode]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $wire_rc_clock_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
estimate_parasitics -placement

# timing at the slow corner
set prefix $out/${mode}_slow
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

# congestion and picture in functional mode only
if {$mode eq "func"} {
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

    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
    global_route -allow_congestion -congestion_report_file $out/congestion.rpt -verbose
    source flow/lib/boxes.tcl
    write_boxes $out/$design.boxes
}
