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
                    lappend found [list $net $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $name]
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
        lassign $box x0 y0 x1 y1
        puts [format "guides:     %s on %s inside %s at (%.2f %.2f) to (%.2f %.2f)" [$net getName] $layer $name \
            [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
    }
    puts "guides: $label, [llength $found] guides inside a slice on [dict size $nets] nets"
    return [dict size $nets]
}

# the shorts of a detailed route's violation report between a net and a slice, as
# {net layer box slice}, one for each net
proc guides::shorted_into_slices {report} {
    set block [ord::get_db_block]
    set fh [open $report]
    set text [read $fh]
    close $fh
    set found {}
    set seen [dict create]
    set type ""
    set sources ""
    foreach line [split $text \n] {
        if {[regexp {^violation type: (.*)$} $line -> type]} {
            set sources ""
        } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
            if {$type ne "Short"} {
                continue
            }
            set slice ""
            set net ""
            foreach source $sources {
                if {[regexp {^inst:(.*)$} $source -> name]} {
                    set inst [$block findInst $name]
                    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $::slice_master} {
                        set slice $name
                    }
                } elseif {[regexp {^net:(.*)$} $source -> name]} {
                    set net [$block findNet [string map {\\ {}} $name]]
                    if {$net eq "NULL"} {
                        set net [$block findNet $name]
                    }
                    if {$net eq "NULL"} {
                        error "guides: net $name of $report not found"
                    }
                }
            }
            if {$slice eq "" || $net eq "" || [dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            set box [list [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
                [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
            lappend found [list $net $layer $box $slice]
        } elseif {[string trim $line] ne "" && ![regexp {^\s*comment:} $line]} {
            error "guides: unparsed line '$line' in $report"
        }
    }
    return $found
}

# A net by its driver, as {inst NAME PIN} or {port NAME}. The repairs rename or replace nets, so
# that a name from the router's report is no longer found after them (run 56's ECO lost
# slice_rd_data[1395] so), while a driver keeps its cell and pin.
proc guides::driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list inst [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    error "guides: net [$net getName] has no driver"
}

# the net that a driver of guides::driver_of drives now
proc guides::net_of {driver} {
    set block [ord::get_db_block]
    if {[lindex $driver 0] eq "port"} {
        set bterm [$block findBTerm [lindex $driver 1]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "guides: port [lindex $driver 1] or its net not found"
        }
        return [$bterm getNet]
    }
    lassign $driver kind name pin
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "guides: driving cell $name not found"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "guides: pin $name/$pin or its net not found"
    }
    return [$iterm getNet]
}

# every net that a detailed route's violation report names
proc guides::report_nets {report} {
    set block [ord::get_db_block]
    set fh [open $report]
    set names [regexp -all -inline {net:(\S+)} [read $fh]]
    close $fh
    set nets {}
    foreach {whole name} $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
            error "guides: net $name of $report not found"
        }
        # the supply nets' wires are the grid's, and no route of theirs is torn up
        if {[$net isSpecial]} {
            puts "guides: supply net [$net getName] of $report left as it is"
            continue
        }
        if {$net ni $nets} {
            lappend nets $net
        }
    }
    return $nets
}

# Split each net of a list ahead of its slice. The loads beyond the slice, seen
# from the driver, get a buffer in the column channel beside it at the row channel's height, so
# that neither new net needs M7 over the slice. Run 49's three sketch column nets of column 2 had
# no free M7 track over slice 2's sketch pins, and the detailed route left them shorted into the
# slice. Returns the number of buffers inserted.
proc guides::split_nets {found buffer_cell channel_offset} {
    set block [ord::get_db_block]
    set done [dict create]
    set inserted 0
    foreach item $found {
        lassign $item net layer box name
        if {[dict exists $done [$net getName]]} {
            continue
        }
        dict set done [$net getName] 1
        set slice [[$block findInst $name] getBBox]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            puts "guides: [$net getName] has no driving cell, left as it is"
            continue
        }
        lassign [$driver getAvgXY] ok xd yd
        set above [expr {$yd < [$slice yMin]}]
        set beyond {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lassign [$iterm getAvgXY] ok x y
            if {($above && $y > [$slice yMax]) || (!$above && $y < [$slice yMin])} {
                lappend beyond $iterm
            }
        }
        set sta_net [get_nets [$net getName]]
        set loads {}
        foreach pin [get_pins -of_objects $sta_net] {
            if {[sta::sta_to_db_pin $pin] in $beyond} {
                lappend loads $pin
            }
        }
        if {![llength $loads]} {
            puts "guides: [$net getName] has no load beyond [$name], left as it is"
            continue
        }
        lassign $box box_x0 box_y0 box_x1 box_y1
        set west [expr {abs($box_x0 - [$slice xMin]) < abs($box_x1 - [$slice xMax])}]
        set x [expr {$west ? [$slice xMin] - $channel_offset : [$slice xMax] + $channel_offset}]
        set y [expr {$above ? [$slice yMax] + $channel_offset : [$slice yMin] - $channel_offset}]
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        set index [dict size $done]
        insert_buffer -buffer_cell $buffer_cell -net $sta_net -load_pins $loads \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_split_$index -net_name eco_split_net_$index
        $net setDoNotTouch $kept
        puts [format "guides: %s split ahead of %s, %d loads on a buffer at %.1f %.1f" [$net getName] $name \
            [llength $loads] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        incr inserted
    }
    return $inserted
}
