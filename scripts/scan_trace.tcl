# Scan chain trace and netlist

source flow/lib/platform.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
set database $::env(DATABASE)
set out $::env(CHECK_OUT)
set flow_chains [expr {[info exists ::env(CHAIN_FILE)] ? $::env(CHAIN_FILE) : "build/$block_name/place/scan_chains.txt"}]
file mkdir $out
set failures 0

proc problem {text} {
    global failures
    puts "scan_trace: FAIL $text"
    incr failures
}

foreach required [list $database $flow_chains] {
    if {![file exists $required]} {
        puts "scan_trace: FAIL missing $required"
        exit 1
    }
}
read_db $database
set block [ord::get_db_block]
puts "scan_trace: $database, [llength [$block getInsts]] instances"

# write the netlist for simulation
write_verilog $out/$block_name.v
puts "scan_trace: wrote $out/$block_name.v"

# Read a hardened block's chains from its own trace, which has a line for
# each chain: the word chain, the block, its scan input and output pins, the
# flop count and the inversions.
set block_chains [dict create]
if {[info exists ::env(BLOCK_TRACES)]} {
    foreach trace $::env(BLOCK_TRACES) {
        if {![file exists $trace]} {
            puts "scan_trace: FAIL missing $trace"
            exit 1
        }
        set fh [open $trace]
        foreach line [split [read $fh] \n] {
            if {[lindex $line 0] eq "chain"} {
                lassign $line - master pin_in pin_out flops inversions
                dict set block_chains $master $pin_in [list $pin_out $flops $inversions]
            }
        }
        close $fh
    }
}

# Follow a net through buffers and inverters to the scan loads that it
# reaches: a flop's SI, a scan output port, or a hardened block's scan input.
proc scan_loads {net inversions} {
    global block_chains
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName] $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
            lappend found [list flop $inst $inversions]
        } elseif {[dict exists $block_chains $master $pin]} {
            lappend found [list block [list $inst $pin] $inversions]
        } elseif {[regexp {^(BUF|HB|INV)} $master -> kind]} {
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL"} {
                lappend found {*}[scan_loads $next [expr {$inversions + ($kind eq "INV")}]]
            }
        }
    }
    return $found
}

# Trace each chain from its scan input, the chains of hardened blocks
# included. Chain i runs from scan_in[i] to scan_out[i].
set inputs {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend inputs $index
    }
}
if {![llength $inputs]} {
    puts "scan_trace: FAIL no scan inputs in $database"
    exit 1
}
set trace_fh [open $out/chains.txt w]
set traced [dict create]
foreach index [lsort -integer $inputs] {
    set scan_in "scan_in\[$index\]"
    set scan_out "scan_out\[$index\]"
    set net [[$block findBTerm $scan_in] getNet]
    set flops {}
    set inversions 0
    set error ""
    while {1} {
        set loads [expr {$net eq "NULL" ? {} : [scan_loads $net $inversions]}]
        if {[llength $loads] != 1} {
            set error "[llength $loads] scan loads after [expr {[llength $flops] ? [lindex $flops end] : $scan_in}]"
            break
        }
        lassign [lindex $loads 0] kind target inversions
        if {$kind eq "port"} {
            if {$target ne $scan_out} {
                set error "ends at $target"
            }
            break
        }
        if {$kind eq "block"} {
            lassign $target inst pin
            lassign [dict get $block_chains [[$inst getMaster] getName] $pin] pin_out count block_inversions
            for {set k 0} {$k < $count} {incr k} {
                lappend flops "[$inst getName]/$pin#$k"
            }
            incr inversions $block_inversions
            set net [[$inst findITerm $pin_out] getNet]
            continue
        }
        if {[llength $flops] > 20000} {
            set error "no end after 20000 flops"
            break
        }
        lappend flops [string map {\\[ [ \\] ]} [$target getName]]
        incr inversions
        set net [[$target findITerm QN] getNet]
    }
    if {$error ne ""} {
        problem "chain $scan_in -> $scan_out: $error"
    }
    dict set traced $scan_in $flops
    puts $trace_fh [list chain $block_name $scan_in $scan_out [llength $flops] $inversions]
    puts "scan_trace: chain $scan_in -> $scan_out, [llength $flops] flops, $inversions inversions"
}
close $trace_fh

# compare with the chain order that the flow wrote
set fh [open $flow_chains]
set written [dict create]
set current ""
foreach line [split [read $fh] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[lindex $line 0] eq "chain"} {
        set current [lindex $line 2]
        dict set written $current {}
    } elseif {$current ne ""} {
        dict lappend written $current $line
    }
}
close $fh
dict for {scan_in flops} $traced {
    set own {}
    foreach flop $flops {
        if {[string first # $flop] < 0} {
            lappend own $flop
        }
    }
    if {![llength $own] && [llength $flops]} {
        puts "scan_trace: chain $scan_in runs through hardened blocks only"
        continue
    }
    if {![dict exists $written $scan_in]} {
        problem "chain $scan_in is not in $flow_chains"
    } elseif {[dict get $written $scan_in] ne $own} {
        problem "chain $scan_in differs from $flow_chains ([llength [dict get $written $scan_in]] written, [llength $own] traced)"
    } else {
        puts "scan_trace: chain $scan_in matches $flow_chains"
    }
}

if {$failures} {
    puts "scan_trace: FAIL ($failures)"
    exit 1
}
puts "scan_trace: PASS"
