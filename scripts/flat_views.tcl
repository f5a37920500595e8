# Netlist and placement parasitics of one level for flat timing

source flow/lib/platform.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
# read one corner, which serves the netlist and the wire estimate
set ::env(CORNERS) slow
source flow/lib/libraries.tcl
set database $::env(DATABASE)
set out $::env(CHECK_OUT)
file mkdir $out

if {![file exists $database]} {
    puts "flat_views: FAIL missing $database"
    exit 1
}
read_db $database
write_verilog $out/$design.v
puts "flat_views: wrote $out/$design.v from $database"

# count the clock tree's buffers
set tree 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        incr tree
    }
}
puts "flat_views: clock tree of $tree buffers"

# Estimate the wires from the placement, for a level with no routed
# parasitics yet.
if {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE)} {
    read_sdc $sdc_func
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $wire_rc_clock_layer
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
    estimate_parasitics -placement -spef_file $out/$design.spef
    puts "flat_views: wrote $out/$design.spef, placement estimate"
}
