# Route guides inside the slices

# The router's overflow figures miss routes restored from a saved database. Run 49's slew and hold
# sessions read no overflow, while two sketch column nets kept a guide on M6 inside slice 2 from
# the routing session, whose incremental route had warned of congestion without a report. A guide
# on M1 to M6 inside a slice's body, more than a routing cell from its edge, can't be routed.

namespace eval guides {
    variable blocked_layers {M1 M2 M3 M4 M5 M6}
}

# guides on the blocked layers inside a slice, as {net layer box slice}
proc guides::inside_slices {} {
    variable blocked_layers
    set block [ord::get_db_block]
    # a routing cell is 0.57 um
    set margin 600
    set slices {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::slice_master} {
            set box [$inst getBBox]
            lappend slices [list [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
                [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}] [$inst getName]]
        }
    }
    if {[llength $slices] == 0} {
        error "guides: no slice instance of $::slice_master"
    }
    set found {}
    foreach net [$block getNets] {
        foreach guide [$net getGuides] {
            set layer [[$guide getLayer] getName]
            if {$layer ni $blocked_layers} {
                continue
            }
            set box [$guide getBox]
            foreach slice $slices {
                lassign $slice x0 y0 x1 y1 name
                if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
                    lappend found [list $net $layer $box $name]
                }
            }
        }
    }
    return $found
}

proc guides::report {label found} {
    set nets {}
    foreach item $found {
        lassign $item net layer box name
        if {[dict exists $nets [$net getName]]} {
            continue
        }
        dict set nets [$net getName] 1
        puts [format "guides:     %s on %s inside %s at (%.2f %.2f) to (%.2f %.2f)" [$net getName] $layer $name \
            [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
    puts "guides: $label, [llength $found] guides inside a slice on [dict size $nets] nets"
    return [dict size $nets]
}
