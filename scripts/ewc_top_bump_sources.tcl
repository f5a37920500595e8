# Bump feed points of the top grid

set bump_pitch 50.0
set pad_size 16.0
set points_per_strap 3
set layer_name M9
set database $::env(DATABASE)
set output [expr {[info exists ::env(OUTPUT)] ? $::env(OUTPUT) : "build/ewc_top/power_sources.toml"}]

read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
puts "bumps: $database, die $die_width x $die_height um"

# collect the M9 straps of each rail
set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "bumps: no net $net_name in $database"
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
                continue
            }
            dict lappend straps $net_name [list \
                [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
        }
    }
    if {![llength [dict get $straps $net_name]]} {
        error "bumps: $net_name has no $layer_name straps in $database"
    }
    puts "bumps: $net_name has [llength [dict get $straps $net_name]] $layer_name straps"
}

# Lay a lattice at half the bump pitch over the die centre: VDD where both indices are even,
# VSS where both are odd. Keep each pad inside the die. A bump feeds every M9 strap of its own
# net under its pad at points spread along the strap, because on this thin top layer the pad's
# width counts in the drop.
set half [expr {$bump_pitch / 2}]
set reach [expr {$pad_size / 2}]
set centre_x [expr {$die_width / 2}]
set centre_y [expr {$die_height / 2}]
set steps_x [expr {int(($centre_x - $reach) / $half)}]
set steps_y [expr {int(($centre_y - $reach) / $half)}]
set sources [dict create VDD {} VSS {}]
set bumps [dict create VDD 0 VSS 0]
for {set i [expr {-$steps_x}]} {$i <= $steps_x} {incr i} {
    for {set j [expr {-$steps_y}]} {$j <= $steps_y} {incr j} {
        if {($i + $j) % 2} {
            continue
        }
        set net_name [expr {$i % 2 ? "VSS" : "VDD"}]
        set bump_x [expr {$centre_x + $i * $half}]
        set bump_y [expr {$centre_y + $j * $half}]

        # feed points on every strap of the rail under the pad
        set found 0
        foreach strap [dict get $straps $net_name] {
            lassign $strap x1 y1 x2 y2
            set strap_x [expr {($x1 + $x2) / 2}]
            set low [expr {max($y1, $bump_y - $reach)}]
            set high [expr {min($y2, $bump_y + $reach)}]
            if {abs($strap_x - $bump_x) > $reach || $high <= $low} {
                continue
            }
            for {set k 0} {$k < $points_per_strap} {incr k} {
                set y [expr {$low + ($high - $low) * ($k + 0.5) / $points_per_strap}]
                dict lappend sources $net_name [format {["%s", %.3f, %.3f]} $layer_name $strap_x $y]
            }
            incr found
        }
        if {!$found} {
            error "bumps: the $net_name pad at ($bump_x, $bump_y) covers no $net_name strap on $layer_name"
        }
        dict incr bumps $net_name
    }
}

# write the table
set fh [open $output w]
puts $fh "# bump feed points from $database: each rail's bumps $bump_pitch um apart, $pad_size um pads"
puts $fh "\[power\]"
foreach net_name {VDD VSS} {
    puts $fh "sources.$net_name = \["
    puts $fh "    [join [dict get $sources $net_name] ",\n    "],"
    puts $fh "\]"
    puts "bumps: $net_name [dict get $bumps $net_name] bumps, [llength [dict get $sources $net_name]] feed points"
}
close $fh
puts "bumps: wrote $output"
