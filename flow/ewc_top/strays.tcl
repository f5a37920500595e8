# Cells placed in the far band

# Global placement can leave a logic cell in one band while every cell that it reads or drives,
# through buffers, stands in the other: in the final revision's run beside base run 49 a victim
# search compare stood in the north band with all its neighbours in the south band, and its path
# crossed the die twice. Such a cell and the repeaters between it and its neighbours that stand
# outside their band go to the neighbours' centre; the caller legalises.

namespace eval strays {}

proc strays::repeater {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        return 0
    }
    return [regexp {^(BUF|INV|HB)} [$master getName]]
}

# the far ends of a pin's net through repeaters: {ends repeaters}, where an end is an instance,
# "port" or "block"
proc strays::far_ends {iterm} {
    set ends {}
    set repeaters {}
    set queue [list $iterm]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue pin]
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        if {[llength [$net getBTerms]]} {
            lappend ends port
        }
        foreach other [$net getITerms] {
            if {$other eq $pin || [[$other getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set inst [$other getInst]
            if {[repeater $inst]} {
                lappend repeaters $inst
                foreach next [$inst getITerms] {
                    if {$next ne $other && ([$next isInputSignal] || [$next isOutputSignal])} {
                        lappend queue $next
                    }
                }
            } elseif {[[$inst getMaster] isBlock]} {
                lappend ends block
            } else {
                lappend ends $inst
            }
        }
    }
    return [list $ends $repeaters]
}

# Move each logic cell of one band whose every neighbour stands in the other band. Returns the
# number of cells moved.
proc strays::pull_back {south_top north_bottom} {
    set block [ord::get_db_block]
    set moved 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isPhysicalOnly] || [repeater $inst]
                || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
            continue
        }
        lassign [$inst getLocation] x y
        if {$y >= $south_top && $y <= $north_bottom} {
            continue
        }
        set in_north [expr {$y > $north_bottom}]
        set ends {}
        set repeaters {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
                lassign [far_ends $iterm] pin_ends pin_repeaters
                lappend ends {*}$pin_ends
                lappend repeaters {*}$pin_repeaters
            }
        }
        if {![llength $ends] || "port" in $ends || "block" in $ends} {
            continue
        }
        set xs 0
        set ys 0
        set far 1
        foreach end $ends {
            lassign [$end getLocation] ex ey
            if {$in_north ? $ey > $south_top : $ey < $north_bottom} {
                set far 0
                break
            }
            incr xs $ex
            incr ys $ey
        }
        if {!$far} {
            continue
        }
        set cx [expr {$xs / [llength $ends]}]
        set cy [expr {$ys / [llength $ends]}]
        # Every repeater found serves only the paths between the cell and its neighbours, so all
        # that stand outside the neighbours' band move, also those in the channels between: in the
        # final revision's run beside base run 52 the repeaters left in the column and row
        # channels took two pulled-back cells' paths up to 146 um north and back.
        foreach cell [concat [list $inst] [lsort -unique $repeaters]] {
            lassign [$cell getLocation] rx ry
            if {$in_north ? $ry > $south_top : $ry < $north_bottom} {
                $cell setLocation $cx $cy
                $cell setPlacementStatus PLACED
            }
        }
        puts [format "strays: %s (%s) from %.1f %.1f to %.1f %.1f, %d neighbours" [$inst getName] [$master getName] \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy] [llength $ends]]
        incr moved
    }
    return $moved
}
