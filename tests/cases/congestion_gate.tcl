# Overflow gate on made-up congestion reports

source flow/lib/congestion.tcl
set out $::env(CHECK_OUT)
file mkdir $out

# one slice from 10 to 20 um in x and y
set boxes {{10.0 10.0 20.0 20.0}}

proc entry {capacity overflow box} {
    return "violation type: Horizontal congestion\n\tsrcs: net:n1\n\tcomment: capacity:$capacity usage:[expr {$capacity + $overflow}] overflow:$overflow\n\tbbox = $box on Layer -\n"
}

proc write_report {name text} {
    set file [file join $::out $name.rpt]
    set fh [open $file w]
    puts -nonewline $fh $text
    close $fh
    return $file
}

# a cell cut by the slice's west edge is set apart
set edge [write_report edge [entry 0 1 {(9.69, 12.0) - (10.26, 12.57)}]]
lassign [congestion_overflow $edge $boxes] overflow at_edges
puts "congestion: edge cell counted $overflow, set apart $at_edges"
if {$overflow != 0 || $at_edges != 1} {
    puts "congestion: FAIL, the edge cell was not set apart"
    exit 1
}

# the gate as the flow applies it, on the report named by CASE
set cases [dict create \
    inside [entry 0 1 {(12.0, 12.0) - (12.57, 12.57)}] \
    channel [entry 22 1 {(9.69, 12.0) - (10.26, 12.57)}] \
    unparsed "violation type: Horizontal congestion\n\tcomment: capacity:22 use:23 overflow:1\n\tbbox = (0.0, 0.0) - (0.57, 0.57) on Layer -\n"]
set report [write_report $::env(CASE) [dict get $cases $::env(CASE)]]
lassign [congestion_overflow $report $boxes] overflow at_edges
if {$overflow > 0} {
    puts "congestion: FAIL, $overflow overflow left"
    exit 1
}
puts "congestion: PASS"
