# Request and read-return paths of the top

source flow/lib/platform.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
source flow/lib/libraries.tcl
set stage $::env(STAGE)
set out build/$block_name/$stage/reports
file mkdir $out

read_db build/$block_name/$stage/$design.odb
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $wire_rc_clock_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
estimate_parasitics -placement

# Registers are found by structure, from the ports and the slice pins, so the report needs no
# register names.
proc registers_after {from} {
    return [get_fanout -from $from -endpoints_only -only_cells -flat]
}

proc registers_before {to} {
    return [get_fanin -to $to -startpoints_only -only_cells -flat]
}

proc register_outputs {cells} {
    set pins {}
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            lappend pins $pin
        }
    }
    return $pins
}

# Report the worst path of one step, with its cell levels and the delay on its wires.
proc report_step {fh label args} {
    sta::redirect_string_begin
    report_checks -path_delay max -format full -fields {fanout cap slew} -digits 1 {*}$args
    set text [sta::redirect_string_end]
    set levels 0
    set wire 0.0
    set cell 0.0
    set slack ""
    foreach line [split $text \n] {
        regexp {^\s*(-?[\d.]+)\s+slack} $line -> slack
        if {![regexp {^\s*(?:(\d+)\s+[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+-?[\d.]+\s+[v^]\s+\S+\s+\((\S+)\)} $line -> fanout delay master]} {
            continue
        }
        if {$master in {in out}} {
            continue
        }
        if {$fanout ne ""} {
            incr levels
            set cell [expr {$cell + $delay}]
        } else {
            set wire [expr {$wire + $delay}]
        }
    }
    puts $fh "== $label"
    puts $fh $text
    set summary [format "%-34s slack %8s ps  levels %2d  cells %7.1f ps  wires %7.1f ps" $label $slack $levels $cell $wire]
    puts "paths: $summary"
    return $summary
}

set fh [open $out/paths.rpt w]
set summaries {}

# request pipeline: pins, input registers, compare, hit vector, stall register, req_stall
set request_pins [get_ports {req_valid req_op[*] req_layer[*] req_data[*]}]
set input_registers [registers_after $request_pins]
set hit_registers [registers_after [register_outputs $input_registers]]
set stall_registers [registers_before [get_ports req_stall]]
puts "paths: request [llength $input_registers] input, [llength $hit_registers] compare and [llength $stall_registers] stall registers"
lappend summaries [report_step $fh "request pins to input registers" -from $request_pins]
lappend summaries [report_step $fh "input registers to compare" -from $input_registers -to $hit_registers]
lappend summaries [report_step $fh "compare to stall register" -from $hit_registers -to $stall_registers]
lappend summaries [report_step $fh "stall register to req_stall" -to [get_ports req_stall]]

# read return: slice read buses, column registers, output registers, rd_data
set slice_read_pins [get_pins {u_slice*/rd_data[*]}]
set column_registers [registers_after $slice_read_pins]
set output_registers [registers_before [get_ports {rd_data[*]}]]
puts "paths: read return [llength $slice_read_pins] slice pins, [llength $column_registers] column and [llength $output_registers] output registers"
lappend summaries [report_step $fh "slice rd_data to column registers" -through $slice_read_pins -to $column_registers]
lappend summaries [report_step $fh "column to output registers" -from $column_registers -to $output_registers]
lappend summaries [report_step $fh "output registers to rd_data" -to [get_ports {rd_data[*]}]]

puts $fh "== summary"
foreach summary $summaries {
    puts $fh $summary
}
close $fh
