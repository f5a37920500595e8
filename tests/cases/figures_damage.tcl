# Floorplans that miss the figures

# Slice: remove every other logic cell, which takes utilization under its
# lower limit. Top: move one slice 6 um east, which widens a channel past
# 12 um, then widen the die to 1.5 times its height, an aspect ratio far from
# 1.3 whatever the outline was.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set out $::env(CHECK_OUT)
set dbu [$block getDbUnitsPerMicron]

if {$::env(BLOCK) eq "ewc_slice"} {
    set index 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE" && [incr index] % 2 == 0} {
            odb::dbInst_destroy $inst
        }
    }
    write_db $out/sparse.odb
    puts "figures case: $out/sparse.odb"
} else {
    set slice [$block findInst u_slice1]
    lassign [$slice getLocation] x y
    $slice setPlacementStatus PLACED
    $slice setLocation [expr {$x + 6 * $dbu}] $y
    write_db $out/wide_channel.odb
    puts "figures case: $out/wide_channel.odb"
    $slice setLocation $x $y

    set die [$block getDieArea]
    set wider [odb::Rect]
    $wider init [$die xMin] [$die yMin] [expr {[$die xMin] + round(1.5 * [$die dy])}] [$die yMax]
    $block setDieArea $wider
    write_db $out/wide_die.odb
    puts "figures case: $out/wide_die.odb"
}
