# Top clock gate balancing

# The tree builder balances each clock gate's clock pin against the free registers, so the
# registers below some gates arrive ahead of the free ones: 31 to 52 ps for seven of 194 gates
# on the core clock (run ewc_top_cts_12), among them the sketch front end's, the read return's
# output and some directory slots. Their paths from the ports then lose that much against
# budgets that count from the mean arrival. Delay each such gate's clock pin with a chain of
# buffers beside it until its registers arrive near the mean of the free registers.

set gate_delay_buffer BUFx4_ASAP7_75t_L
set gate_delay_step 20.0
set gate_balance_threshold 30.0

# registers clocked through a gate's output, below any buffers
proc gated_registers {net} {
    set registers {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set next {}
        foreach current $frontier {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[string match BUF* [$master getName]]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend next $output
                    }
                } elseif {[$master isSequential] && ![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
                    lappend registers $iterm
                }
            }
        }
        set frontier $next
    }
    return $registers
}

proc gated_mean {gate} {
    set registers [gated_registers [[$gate findITerm GCLK] getNet]]
    if {![llength $registers]} {
        return ""
    }
    return [mean [lmap iterm $registers {clock_arrival [$iterm getName]}]]
}

# the gates on the core clock, and the mean arrival of the free registers
set gates {}
set gated {}
foreach inst [$block getInsts] {
    if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] eq "NULL" || [tree_root $clock_pin] ne $slice_clock_port} {
        continue
    }
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} {
        continue
    }
    lappend gates $inst
    foreach iterm [gated_registers $output] {
        dict set gated [$iterm getName] 1
    }
}
set free {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match $clock_gate_pattern [$master getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [dict exists $gated [$clock_pin getName]]} {
        continue
    }
    if {[tree_root $clock_pin] eq $slice_clock_port} {
        lappend free [clock_arrival [$clock_pin getName]]
    }
}
set free_mean [mean $free]
puts [format "clock: %d free registers at %.1f ps on average, %d gates, %d gated registers" \
    [llength $free] $free_mean [llength $gates] [dict size $gated]]

# Add buffers in two passes: the first from an estimated delay a buffer, the second from the delay
# that the first pass measured at that gate.
set buffer_master [[ord::get_db] findMaster $gate_delay_buffer]
set index 0
set delays {}
for {set pass 1} {$pass <= 2} {incr pass} {
    set added 0
    foreach gate $gates {
        set arrival [gated_mean $gate]
        if {$arrival eq ""} {
            continue
        }
        set lag [expr {$free_mean - $arrival}]
        set name [$gate getName]
        if {$pass == 2 && [dict exists $delays $name]} {
            lassign [dict get $delays $name] before count
            set step [expr {max(5.0, ($arrival - $before) / $count)}]
        } else {
            set step $gate_delay_step
        }
        set count [expr {int(floor($lag / $step + 0.5))}]
        if {$lag < $gate_balance_threshold || $count < 1} {
            continue
        }
        set clock_pin [$gate findITerm CLK]
        lassign [$clock_pin getAvgXY] found x y
        for {set stage 0} {$stage < $count} {incr stage} {
            set net [$clock_pin getNet]
            insert_buffer -buffer_cell $gate_delay_buffer -net [$net getName] -load_pins [get_pins [$clock_pin getName]] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name clock_gate_delay_$index -net_name clock_gate_delay_net_$index
            set new_net [$block findNet clock_gate_delay_net_$index]
            if {$new_net ne "NULL"} {
                $new_net setSigType CLOCK
            }
            incr index
        }
        dict set delays $name [list $arrival $count]
        incr added $count
        if {$pass == 1} {
            puts [format "clock: %s registers at %.1f ps, %.1f ps early, %d buffers" $name $arrival $lag $count]
        }
    }
    detailed_placement
    estimate_parasitics -placement
    puts "clock: pass $pass, $added delay buffers ahead of clock gates"
}
foreach gate $gates {
    set arrival [gated_mean $gate]
    if {$arrival ne "" && [dict exists $delays [$gate getName]]} {
        puts [format "clock: %s registers at %.1f ps, %+.1f ps from the free registers" [$gate getName] $arrival \
            [expr {$arrival - $free_mean}]]
    }
}
