# Slice with one scan flop off the scan enable

# Tie the scan enable of the middle flop of the first chain low, so that the
# flop captures its functional input in shift. The chain still traces
# whole, so only the shift simulation can see the fault.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set fh [open $::env(CHAIN_FILE)]
set flops {}
set chain -1
foreach line [split [read $fh] \n] {
    if {[lindex $line 0] eq "chain"} {
        incr chain
    } elseif {$chain == 0 && $line ne "" && [string index $line 0] ne "#"} {
        lappend flops $line
    }
}
close $fh
set name [lindex $flops [expr {[llength $flops] / 2}]]
set flop [$block findInst [string map {[ \\[ ] \\]} $name]]
if {$flop eq "NULL"} {
    error "no flop $name"
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_case_tie]
set low [odb::dbNet_create $block scan_case_low]
[$tie findITerm L] connect $low
set enable [$flop findITerm SE]
$enable disconnect
$enable connect $low
puts "scan case: $name SE tied low"
write_db $::env(OUTPUT)
