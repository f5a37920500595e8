# Clock tree and repair after it

source flow/lib/platform.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
source flow/lib/libraries.tcl
set out build/$block_name/cts
file mkdir $out

read_db build/$block_name/place/$design.odb
set_dont_use $dont_use
set_dont_use $place_dont_use
source flow/lib/constraints.tcl
set block [ord::get_db_block]

# Take the SRAM clock pins off the clock net, so that the tree builder puts
# them on no macro tree of their own. They join the register tree below.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getName] ni $macro_clock_pin_names} {
            continue
        }
        lappend macro_clock_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off their nets"

# build the tree
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -repair_clock_nets

# The buffer that drives a tree net, or NULL at a port or a clock gate
proc tree_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

# Follow a tree net up through the builder's buffers, delay buffers too, to
# the net that it grew from.
proc tree_origin {net} {
    for {set depth 0} {$depth < 30} {incr depth} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return [$net getName]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

proc drives_registers {net} {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
            return 1
        }
    }
    return 0
}

# Give each SRAM a leaf buffer of its own beside its clock pin, fed from the
# net that feeds the nearest leaf buffer of the registers on the same
# ungated clock. The SRAM is then clocked at the registers' latency, without
# a long leaf wire and without a macro tree of its own.
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach pair $macro_clock_pins {
    lassign $pair iterm root_name
    lassign [$iterm getAvgXY] found pin_x pin_y
    set leaf ""
    set best_distance 0
    foreach inst [$block getInsts] {
        if {![string match "clkbuf_*" [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || ![drives_registers $net] || [tree_origin $net] ne $root_name} {
            continue
        }
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$leaf eq "" || $distance < $best_distance} {
            set leaf $inst
            set best_distance $distance
        }
    }
    set macro [$iterm getInst]
    if {$leaf eq ""} {
        error "cts: no register leaf buffer of $root_name for [$macro getName]"
    }

    # Walk up the given number of buffers from the leaf's input.
    set tap [[$leaf findITerm A] getNet]
    for {set level 0} {$level < $macro_clock_tap_levels} {incr level} {
        set driver [tree_driver $tap]
        if {$driver eq "NULL"} {
            break
        }
        set tap [[$driver findITerm A] getNet]
    }

    # Place the buffer just outside the pin keep-out, on the pin's side.
    set master [$leaf getMaster]
    set buffer [odb::dbInst_create $block $master clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $tap
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set box [$macro getBBox]
    set gap [expr {round(($pin_keepout + 1.0) * $dbu)}]
    if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {[$box xMax] + $gap}]
    } else {
        set x [expr {[$box xMin] - $gap - [$master getWidth]}]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s/%s on clkbuf_macro_%d, fed from %s, %d levels above %s %.1f um away" [$macro getName] \
        [[$iterm getMTerm] getName] $index [$tap getName] $level [$leaf getName] [expr {$best_distance / double($dbu)}]]
    incr index
}
global_connect

# legalise the clock buffers
estimate_parasitics -placement
detailed_placement

# Read the constraints again with the tree built, so that port budgets count
# from the registers' mean clock arrival.
set ::clock_tree_built 1
source flow/lib/constraints.tcl
estimate_parasitics -placement
report_clock_skew > $out/skew_before_repair.rpt
report_worst_slack -max
report_worst_slack -min

# Repair with every Vt free. Hold is repaired with a margin, because flat
# timing reads hold inside a block a few picoseconds worse than the block alone.
set_dont_use $dont_use
unset_dont_use $place_dont_use
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# reports at each corner
estimate_parasitics -placement
report_clock_skew > $out/skew.rpt
foreach corner $corners {
    puts "cts: $corner setup [format %.1f [worst_slack -corner $corner -max]] ps,\
        hold [format %.1f [worst_slack -corner $corner -min]] ps"
}
report_tns
report_design_area
write_db $out/$design.odb
