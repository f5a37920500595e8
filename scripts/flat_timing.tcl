# Flat timing across the hierarchy, one corner and one mode

source flow/lib/platform.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set top $::env(TOP_DESIGN)
set block_module $::env(BLOCK_DESIGN)
set sdc $::env(SDC)
set block_spef [expr {[info exists ::env(BLOCK_SPEF)] ? $::env(BLOCK_SPEF) : ""}]
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : ""}]
set parasitics $::env(PARASITICS)
set out $::env(CHECK_OUT)
set label "$corner $mode"
set prefix $out/${corner}_$mode
file mkdir $out

proc stop {text} {
    puts "flat: FAIL $::label, $text"
    exit 1
}

# Count the warnings that a step wrote to its log, and keep the first few.
proc warnings {log pattern} {
    set fh [open $log]
    set found [lsearch -all -inline -regexp [split [read $fh] \n] $pattern]
    close $fh
    return $found
}

foreach file [concat $::env(NETLISTS) $sdc $block_spef $top_spef] {
    if {![file exists $file]} {
        stop "missing $file"
    }
}

# cells of every flavour at this corner, and the SRAMs' typical view
set flavours [expr {[info exists ::env(FLAVOURS)] ? $::env(FLAVOURS) : {L R SL}}]
suppress_msg 1212
foreach lib [concat [cell_liberty $corner $flavours] [macro_liberty {fakeram7_64x256 fakeram_256x64}]] {
    read_liberty $lib
}

# link the top with each hardened block as a hierarchical instance
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design $top
set instances {}
foreach inst [get_cells *] {
    if {[get_property $inst ref_name] eq $block_module} {
        lappend instances [get_full_name $inst]
    }
}
if {![llength $instances]} {
    stop "no instance of $block_module in $top"
}
puts "flat: $label, $top with [llength $instances] instances of $block_module: [join [lsort -dictionary $instances] { }]"

# parasitics of each block instance by its path, then of the top
log_begin $prefix.spef.log
if {$block_spef ne ""} {
    foreach inst $instances {
        read_spef -path $inst $block_spef
    }
}
if {$top_spef ne ""} {
    read_spef $top_spef
}
log_end
puts "flat: $label, parasitics $parasitics: [expr {$block_spef eq "" ? "none" : $block_spef}] in each instance, [expr {$top_spef eq "" ? "none" : $top_spef}] at the top"

# The constraints propagate the clocks once the trees are built.
set ::clock_tree_built [expr {[info exists ::env(CLOCKS)] && $::env(CLOCKS) eq "propagated"}]
puts "flat: $label, clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
log_begin $prefix.sdc.log
read_sdc $sdc
log_end

# The SRAMs have a typical view only, so they carry the same 10% derate as
# in the block's own constraints.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Fail on a constraint that matches nothing, or on a line of parasitics that
# names no net or pin, since either leaves paths timed otherwise than meant.
set problems {}
set unmatched [warnings $prefix.sdc.log {^Warning .*(not found|no valid objects)}]
if {[llength $unmatched]} {
    lappend problems "[llength $unmatched] constraints match nothing"
    foreach line [lrange $unmatched 0 1] {
        puts "flat: $label, $line"
    }
}
set unapplied [warnings $prefix.spef.log {^Warning }]
if {[llength $unapplied]} {
    lappend problems "[llength $unapplied] lines of parasitics not applied"
    puts "flat: $label, [lindex $unapplied 0]"
}

# annotation
if {$block_spef ne "" || $top_spef ne ""} {
    report_parasitic_annotation -report_unannotated > $prefix.annotation.rpt
    set fh [open $prefix.annotation.rpt]
    set text [read $fh]
    close $fh
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
        stop "no annotation count in $prefix.annotation.rpt"
    }
    puts "flat: $label, $unannotated drivers without parasitics"
}

# worst paths
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $prefix.hold.rpt

proc worst {side} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return [list "" "" ""]
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

foreach {side check} {max setup min hold} {
    lassign [worst $side] slack from to
    if {$slack eq ""} {
        stop "no $check path found"
    }
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set violations [sta::endpoint_violation_count $side]
    puts [format "flat: %s %s worst %.1f ps, total %.1f ps, %d endpoints failing, worst path %s -> %s" \
        $label $check $slack $tns $violations $from $to]
    if {$slack < 0} {
        lappend problems "negative $check slack"
    }
}
if {[llength $problems]} {
    puts "flat: FAIL $label, [join $problems {, }] (paths in $prefix.setup.rpt and .hold.rpt)"
    exit 1
}
puts "flat: PASS $label"
