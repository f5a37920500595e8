# Constraint, macro and supply checks of a placed block

source flow/lib/platform.tcl
set block_name $::env(BLOCK)
source [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/$block_name/setup.tcl"}]
source flow/lib/libraries.tcl
set database $::env(DATABASE)
set out [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/$block_name/check"}]
file mkdir $out
set failures {}

read_db $database
set block [ord::get_db_block]
puts "check: $database"

# Read the mode's constraints with every STA warning raised as an error, so
# that a name which matches nothing stops the read.
set mode $::env(MODE)
rename sta::sta_warn sta::sta_warn_plain
proc sta::sta_warn {id message} {
    utl::error STA $id $message
}
if {[catch {read_sdc [set sdc_$mode]} message]} {
    lappend failures "$mode constraints: $message"
} else {
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks > $out/setup_$mode.rpt
    set fh [open $out/setup_$mode.rpt]
    set text [string trim [read $fh]]
    close $fh
    if {$text ne ""} {
        lappend failures "$mode check_setup: [lindex [split $text \n] 0] (see $out/setup_$mode.rpt)"
    }
    puts "check: $mode constraints read, check_setup [expr {$text eq "" ? "clean" : "not clean"}]"
}
rename sta::sta_warn ""
rename sta::sta_warn_plain sta::sta_warn

# macros: fixed, inside the core, on the grid, pins on track, no overlap
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set layer [[lindex [$mterm getMPins] 0] getGeometry]
        set layer [[lindex $layer 0] getTechLayer]
        set box [$iterm getBBox]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            set tracks [[$block findTrackGrid $layer] getGridY]
        } else {
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            set tracks [[$block findTrackGrid $layer] getGridX]
        }
        if {$centre ni $tracks} {
            lappend failures "macro $name pin [$mterm getName] is off the [$layer getName] tracks"
            break
        }
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set first [[lindex $macros $i] getBBox]
        set second [[lindex $macros $j] getBBox]
        if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
            lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}
puts "check: [llength $macros] macros checked"

# every supply pin on a supply net of its kind
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $loose]} {
    lappend failures "supply pins off their nets: [llength $loose], first [lrange $loose 0 4]"
} else {
    puts "check: every supply pin on its net"
}

# Check the supplies. Before legalisation the cells stand off their rails,
# so only the grid and the macros are judged.
set grid_options [expr {[info exists ::env(GLOBAL)] ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_options -error_file $out/grid_$net.rpt} message]} {
        lappend failures "supply $net: $message"
    } else {
        puts "check: supply $net connected"
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "check: FAIL $failure"
    }
    exit 1
}
puts "check: PASS"
