# Vt mix

set database $::env(DATABASE)
set slvt_limit 25.0
if {![file exists $database]} {
    puts "check_vt: FAIL missing $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
puts "check_vt: [$block getName] from $database"

# Count logic cells by the flavour that ends the master's name. Taps,
# fillers and decaps have no logic and are counted apart.
set flavours [dict create L 0 R 0 SL 0]
set physical 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]]} {
        continue
    }
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        incr physical
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        lappend unknown $name
        continue
    }
    dict incr flavours $flavour
}
set total [tcl::mathop::+ {*}[dict values $flavours]]
foreach {flavour label} {L LVT R RVT SL SLVT} {
    set count [dict get $flavours $flavour]
    puts [format "check_vt: %-5s %7d cells %6.2f%%" $label $count [expr {$total ? 100.0 * $count / $total : 0}]]
}
puts "check_vt: $total logic cells, $physical taps, fillers and decaps left out"

# verdict
if {[llength $unknown]} {
    puts "check_vt: FAIL [llength $unknown] cells of no known flavour: [lrange [lsort -unique $unknown] 0 4]"
    exit 1
}
if {$total == 0} {
    puts "check_vt: FAIL no logic cells in $database"
    exit 1
}
set share [expr {100.0 * [dict get $flavours SL] / $total}]
if {$share > $slvt_limit} {
    puts [format "check_vt: FAIL SLVT is %.2f%% of cells, more than %.0f%%" $share $slvt_limit]
    exit 1
}
puts [format "check_vt: PASS SLVT is %.2f%% of cells, at most %.0f%%" $share $slvt_limit]
