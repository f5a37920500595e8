# Global-route overflow gate

# Sum the overflow that a congestion report lists, cell by cell. The router gives a cell that a
# slice's edge cuts no track across it, although the part outside the slice keeps its tracks, so a
# net that turns there to reach a pin shows one overflow. Such cells are counted apart, and only
# when the slice covers part of the cell and the cell's capacity is zero. A cell wholly over a
# slice, or with any capacity, always counts.
proc cut_by_edge {cell boxes} {
    lassign $cell x0 y0 x1 y1
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        set overlaps [expr {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0}]
        set inside [expr {$x0 >= $bx0 && $x1 <= $bx1 && $y0 >= $by0 && $y1 <= $by1}]
        if {$overlaps && !$inside} {
            return 1
        }
    }
    return 0
}

proc congestion_overflow {report boxes} {
    set overflow 0
    set at_edges 0
    if {![file exists $report]} {
        return [list 0 0]
    }
    set fh [open $report]
    set text [read $fh]
    close $fh
    set capacity ""
    foreach line [split $text \n] {
        if {[regexp {^\s*comment:} $line]} {
            if {![regexp {capacity:\s*(\d+)\s+usage:\s*\d+\s+overflow:\s*(-?\d+)} $line -> capacity value]} {
                error "grt: unparsed congestion line '$line' in $report"
            }
        } elseif {[regexp {^\s*bbox\s*=} $line]} {
            if {![regexp {\(([-0-9.]+),\s*([-0-9.]+)\)\s*-\s*\(([-0-9.]+),\s*([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
                error "grt: unparsed congestion line '$line' in $report"
            }
            if {$capacity eq ""} {
                error "grt: congestion box without its capacity in $report"
            }
            if {$capacity == 0 && [cut_by_edge [list $x0 $y0 $x1 $y1] $boxes]} {
                incr at_edges $value
            } else {
                incr overflow $value
            }
            set capacity ""
        }
    }
    if {$capacity ne ""} {
        error "grt: congestion entry without a box in $report"
    }
    return [list $overflow $at_edges]
}

# outlines of the hardened blocks, in um
proc block_boxes {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
        }
    }
    return $boxes
}
