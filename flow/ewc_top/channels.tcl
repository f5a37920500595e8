# Keep the nets between movable buffers off the slices' bodies
#
# The slice's layout view obstructs M1 to M6, so the top crosses a slice only on M7, which runs
# vertically. A horizontal wire at a height inside a slice row can't pass a slice. Repair buffers
# that the legaliser moves off a slice into the column channels on both sides of it are joined by
# such a wire: run 47 of ewc_top_grt_45 had two wire repeaters of slice 3's fill strobe, 100 um
# apart in the channels beside slice 6, and the global router left the net between them across
# the slice (7 overflow), after which the setup repair's incremental route stopped (GRT-0232).
#
# A pin pair is blocked when neither of its two L-shaped routes has a free horizontal leg. For each
# blocked pair whose load (or else driver) is a movable one-input buffer or inverter, the cell is
# moved to the point of a free horizontal line (the row channel, a band or its own height) that
# leaves the shortest path from the driver through the cell to the cell's own loads. Each round
# settles one cell of a chain; the caller legalises after the last.

namespace eval channels {
    variable edge_tolerance 500 ;# dbu: a pin on a slice's edge does not cross it
}

# the slices' boxes in dbu, as {xmin ymin xmax ymax}
proc channels::slice_boxes {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::slice_master} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength $boxes] == 0} {
        error "channels: no slice instance of $::slice_master"
    }
    return $boxes
}

# whether a horizontal wire at y from xa to xb passes through a slice's body
proc channels::h_blocked {boxes y xa xb} {
    variable edge_tolerance
    if {$xa > $xb} {
        lassign [list $xa $xb] xb xa
    }
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$y > $y0 + $edge_tolerance && $y < $y1 - $edge_tolerance
            && $xb > $x0 + $edge_tolerance && $xa < $x1 - $edge_tolerance} {
            return 1
        }
    }
    return 0
}

# whether a point lies inside a slice's body
proc channels::inside {boxes x y} {
    variable edge_tolerance
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $edge_tolerance && $x < $x1 + $edge_tolerance
            && $y > $y0 - $edge_tolerance && $y < $y1 + $edge_tolerance} {
            return 1
        }
    }
    return 0
}

# whether both L-shaped routes between two points need a horizontal leg across a slice
proc channels::pair_blocked {boxes x1 y1 x2 y2} {
    return [expr {[h_blocked $boxes $y1 $x1 $x2] && [h_blocked $boxes $y2 $x1 $x2]}]
}

proc channels::pin_xy {pin} {
    if {[string match *dbBTerm* $pin]} {
        set box [$pin getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lassign [$pin getAvgXY] ok x y
    if {!$ok} {
        set box [[$pin getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [list $x $y]
}

# driver and loads of a signal net, as pins; a net without one driver gives {}
proc channels::net_pins {net} {
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            lappend driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend driver $bterm
        } else {
            lappend loads $bterm
        }
    }
    if {[llength $driver] != 1} {
        return {}
    }
    return [list [lindex $driver 0] $loads]
}

# the blocked driver-load pairs of every signal and clock net, as {net driver load}
proc channels::blocked_pairs {boxes} {
    set pairs {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} {
            continue
        }
        set pins [net_pins $net]
        if {$pins eq {}} {
            continue
        }
        lassign $pins driver loads
        lassign [pin_xy $driver] xd yd
        foreach load $loads {
            lassign [pin_xy $load] xl yl
            if {[pair_blocked $boxes $xd $yd $xl $yl]} {
                lappend pairs [list $net $driver $load]
            }
        }
    }
    return $pairs
}

# a movable cell with one input and one output (buffer, inverter, delay cell)
proc channels::movable_repeater {pin} {
    if {[string match *dbBTerm* $pin]} {
        return ""
    }
    set inst [$pin getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        return ""
    }
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
        return ""
    }
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            incr inputs
        } elseif {[$iterm isOutputSignal]} {
            incr outputs
        }
    }
    if {$inputs != 1 || $outputs != 1} {
        return ""
    }
    return $inst
}

# the pins on the other side of a repeater from the given pin's net, averaged
proc channels::far_point {inst side_net} {
    set xs 0
    set ys 0
    set n 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq $side_net || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [concat [$net getITerms] [$net getBTerms]] {
            if {[string match *dbITerm* $other] && ([$other getInst] eq $inst
                    || [[$other getMTerm] getSigType] in {POWER GROUND})} {
                continue
            }
            lassign [pin_xy $other] x y
            incr xs $x
            incr ys $y
            incr n
        }
    }
    if {$n == 0} {
        return {}
    }
    return [list [expr {$xs / $n}] [expr {$ys / $n}]]
}

# the heights of the free horizontal lines: the row channels between slice rows, the bands above
# and below them, and the given heights
proc channels::free_lines {boxes} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set edges [list [$core yMin] [$core yMax]]
    foreach box $boxes {
        lappend edges [lindex $box 1] [lindex $box 3]
    }
    set edges [lsort -integer -unique $edges]
    set lines {}
    foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
        set mid [expr {($low + $high) / 2}]
        set blocked 0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$mid > $y0 && $mid < $y1} {
                set blocked 1
                break
            }
        }
        if {!$blocked} {
            lappend lines $mid
        }
    }
    return $lines
}

proc channels::manhattan {xa ya xb yb} {
    return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

# Move the repeater of each blocked pair to the best free point. Returns the number moved.
proc channels::move_round {boxes} {
    set lines [free_lines $boxes]
    set moved {}
    foreach pair [blocked_pairs $boxes] {
        lassign $pair net driver load
        # Move the load if it is a repeater, else the driver.
        set inst [movable_repeater $load]
        set fixed $driver
        if {$inst eq ""} {
            set inst [movable_repeater $driver]
            set fixed $load
        }
        if {$inst eq "" || [dict exists $moved [$inst getName]]} {
            continue
        }
        lassign [pin_xy $fixed] xf yf
        set far [far_point $inst $net]
        if {$far eq {}} {
            continue
        }
        lassign $far xt yt
        set best {}
        set best_cost 0
        foreach y [concat $lines [list $yf $yt]] {
            foreach x [list $xf $xt] {
                if {[inside $boxes $x $y]} {
                    continue
                }
                if {[pair_blocked $boxes $xf $yf $x $y] || [pair_blocked $boxes $x $y $xt $yt]} {
                    continue
                }
                set cost [expr {[manhattan $xf $yf $x $y] + [manhattan $x $y $xt $yt]}]
                if {$best eq {} || $cost < $best_cost} {
                    set best [list $x $y]
                    set best_cost $cost
                }
            }
        }
        if {$best eq {}} {
            continue
        }
        lassign $best x y
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        dict set moved [$inst getName] 1
    }
    return [dict size $moved]
}

# Move repeaters off blocked pairs for up to a number of rounds, and report what is left. Returns
# the number of repeaters moved.
proc channels::keep_off_slices {label rounds} {
    set boxes [slice_boxes]
    set total 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set pairs [blocked_pairs $boxes]
        if {[llength $pairs] == 0} {
            break
        }
        set moved [move_round $boxes]
        puts "channels: $label, round $round: [llength $pairs] blocked pin pairs, $moved repeaters moved"
        incr total $moved
        if {$moved == 0} {
            break
        }
    }
    report_blocked $label $boxes
    return $total
}

# the blocked pairs left, the first twenty by name; returns their number
proc channels::report_blocked {label boxes} {
    set pairs [blocked_pairs $boxes]
    puts "channels: $label: [llength $pairs] blocked pin pairs"
    foreach pair [lrange $pairs 0 19] {
        lassign $pair net driver load
        lassign [pin_xy $driver] xd yd
        lassign [pin_xy $load] xl yl
        puts [format "channels:     %s from %.1f %.1f to %.1f %.1f" [$net getName] \
            [ord::dbu_to_microns $xd] [ord::dbu_to_microns $yd] \
            [ord::dbu_to_microns $xl] [ord::dbu_to_microns $yl]]
    }
    return [llength $pairs]
}

# Legalise, move the repeaters of blocked pairs, and split the nets that the moves lengthened with
# the given repair_design arguments, until no repeater moves (at most three times). Returns the
# number of blocked pairs left on the legal placement.
proc channels::settle {label repair_args} {
    for {set pass 1} {$pass <= 3} {incr pass} {
        detailed_placement
        if {[keep_off_slices "$label, pass $pass" 4] == 0} {
            break
        }
        estimate_parasitics -placement
        repair_design {*}$repair_args
    }
    if {$pass > 3} {
        detailed_placement
    }
    estimate_parasitics -placement
    return [report_blocked "$label, legal" [slice_boxes]]
}
