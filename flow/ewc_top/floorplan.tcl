# Toubkal-EWC top floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_near {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

# find the slices
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        lappend slices [$inst getName]
    }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 8} {
    error "expected 8 instances of $slice_master, found [llength $slices]: $slices"
}
set master [[ord::get_db] findMaster $slice_master]
set slice_width [ord::dbu_to_microns [$master getWidth]]
set slice_height [ord::dbu_to_microns [$master getHeight]]
puts "floorplan: slice outline $slice_width x $slice_height um"

# derive the outline from the slice and the bands
set column_pitch [snap_near [expr {$slice_width + $slice_channel}] $slice_grid_x]
set lower_y [snap_up $south_band $slice_grid_y]
set upper_y [snap_near [expr {$lower_y + $slice_height + $slice_channel}] $slice_grid_y]
set die_height [snap_up [expr {$upper_y + $slice_height + $north_band}] $slice_grid_y]

# Widen the die to the aspect target with a band on each side of the slices. The west band also
# gives slice column 0 a vertical channel beside its sketch pins, as the columns to its east have.
set slices_width [expr {3 * $column_pitch + $slice_width}]
set die_width [snap_near [expr {$aspect_target * $die_height}] $slice_grid_x]
set west_band [snap_near [expr {($die_width - $slices_width) / 2}] $slice_grid_x]
if {$west_band < 0} {
    error "slices of $slices_width um do not fit a die of $die_width um"
}
set column_gap [expr {$column_pitch - $slice_width}]
set row_gap [expr {$upper_y - $lower_y - $slice_height}]
foreach gap [list $column_gap $row_gap] {
    if {$gap > $channel_limit} {
        error "slice channel of $gap um is wider than $channel_limit um"
    }
}
puts [format "floorplan: outline %.3f x %.3f um, aspect %.3f, channels %.3f and %.3f um, side bands %.3f and %.3f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $column_gap $row_gap \
    $west_band [expr {$die_width - $west_band - $slices_width}]]

# Inset the rows from the south and north edges, so that the outer rails and their vias stay
# inside the die.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $core_inset $die_width [expr {$die_height - $core_inset}]] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# Place u_slice0 to u_slice3 west to east in the lower row and u_slice4 to u_slice7 above them,
# so that each column holds the pair that one read-return column register merges.
foreach name $slices {
    set index [string range $name [string length u_slice] end]
    set column [expr {$index % 4}]
    set y [expr {$index < 4 ? $lower_y : $upper_y}]
    set inst [$block findInst $name]
    $inst setOrient R0
    $inst setLocation [ord::microns_to_dbu [expr {$west_band + $column * $column_pitch}]] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
}

# keep the top's cells off the slices
set halo [ord::microns_to_dbu $slice_halo]
foreach name $slices {
    set box [[$block findInst $name] getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Keep global placement out of the channels and side bands with soft blockages, so that the merge
# and the request logic settle in the south band. Repair buffers may still stand there.
set channel_boxes [list [list 0 [expr {$lower_y + $slice_height}] $die_width $upper_y]]
for {set column 0} {$column < 3} {incr column} {
    set west [expr {$west_band + $column * $column_pitch + $slice_width}]
    lappend channel_boxes [list $west $lower_y [expr {$west + $column_gap}] [expr {$upper_y + $slice_height}]]
}
lappend channel_boxes [list 0 $lower_y $west_band [expr {$upper_y + $slice_height}]]
lappend channel_boxes [list [expr {$west_band + $slices_width}] $lower_y $die_width [expr {$upper_y + $slice_height}]]
foreach box $channel_boxes {
    lassign $box x1 y1 x2 y2
    set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
        [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
    $blockage setSoft
}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $slice_halo -halo_width_y $slice_halo

# Place a bus's ports bit by bit in index order, and ports one after another as listed.
proc ordered_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set found {}
        foreach port [get_ports $pattern] {
            lappend found [get_full_name $port]
        }
        if {![llength $found]} {
            error "no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $found]
    }
    return $names
}

# Spread ports evenly over a stretch of one edge, each on a routing track of its layer.
proc place_edge_pins {names edge layer from to} {
    global tech block die_width die_height pin_depth
    set layer_object [$tech findLayer $layer]
    set width [ord::dbu_to_microns [$layer_object getWidth]]
    set track_pitch [ord::dbu_to_microns [$layer_object getPitch]]
    set grid [$block findTrackGrid $layer_object]
    if {$edge in {south north}} {
        set track_offset [ord::dbu_to_microns [lindex [$grid getGridX] 0]]
    } else {
        set track_offset [ord::dbu_to_microns [lindex [$grid getGridY] 0]]
    }
    set count [llength $names]
    set tracks [expr {int(($to - $from) / $track_pitch)}]
    set step [expr {max(1, $tracks / max(1, $count))}]
    if {$step * ($count - 1) > $tracks} {
        error "$count pins do not fit on $layer between $from and $to um"
    }
    set first [expr {ceil(($from - $track_offset) / $track_pitch) + ($tracks - $step * ($count - 1)) / 2}]
    set index 0
    foreach name $names {
        set along [expr {$track_offset + ($first + $index * $step) * $track_pitch}]
        switch $edge {
            south { set location [list $along [expr {$pin_depth / 2}]]; set size [list $width $pin_depth] }
            north { set location [list $along [expr {$die_height - $pin_depth / 2}]]; set size [list $width $pin_depth] }
            west { set location [list [expr {$pin_depth / 2}] $along]; set size [list $pin_depth $width] }
            east { set location [list [expr {$die_width - $pin_depth / 2}] $along]; set size [list $pin_depth $width] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        incr index
    }
    puts "pins: $count on the $edge edge between $from and $to um"
}

# south edge: sketch link and request inputs, core clock at the centre, stall and read data
set centre [expr {$die_width / 2}]
set margin $pin_edge_margin
place_edge_pins [ordered_ports {sk_valid sk_layer[*] sk_data[*] sk_ready req_valid req_op[*] req_layer[*] req_data[*] core_rst_n}] \
    south $pin_layer_vertical $margin [expr {$centre - $margin}]
place_edge_pins [ordered_ports {core_clk}] south $pin_layer_vertical [expr {$centre - 0.1}] [expr {$centre + 0.1}]
place_edge_pins [ordered_ports {req_stall rd_valid rd_last rd_data[*]}] \
    south $pin_layer_vertical [expr {$centre + $margin}] [expr {$die_width - $margin}]

# North edge: the read address at the centre, above the south band's issue registers, with the read
# data on both sides, each half nearest the columns that its fill buffers feed. The read channel's
# control pins stand at the inner end of the west half, beside the address, because the burst table
# that axi_rid selects sits with the fill engine's control at the band's centre. At the edge's west
# end the ID crossed 230 um of the band before its compare (run 40 of ewc_top_grt_38, -112.3 ps).
set address_pins [ordered_ports {axi_arvalid axi_arready axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*]}]
set control_pins [ordered_ports {axi_rvalid axi_rready axi_rid[*] axi_rresp[*] axi_rlast}]
set data_pins [ordered_ports {axi_rdata[*]}]
set address_span [expr {[llength $address_pins] * $address_pitch / 2}]
set half [expr {[llength $data_pins] / 2}]
place_edge_pins [concat [lrange $data_pins 0 [expr {$half - 1}]] $control_pins] \
    north $pin_layer_vertical $margin [expr {$centre - $address_span - $margin}]
place_edge_pins $address_pins north $pin_layer_vertical [expr {$centre - $address_span}] [expr {$centre + $address_span}]
place_edge_pins [lrange $data_pins $half end] \
    north $pin_layer_vertical [expr {$centre + $address_span + $margin}] [expr {$die_width - $margin}]

# West edge, south band: fabric clock and reset, AHB-Lite, scan of the lower row's two western
# slices and of the top. The scan ports of the two eastern slices of each row stand on the east
# edge, nearer their slices' pins: from the west edge, slice 7's and slice 3's scan outputs crossed
# most of the die and missed their budgets by up to 164 ps in every run.
place_edge_pins [ordered_ports {fabric_clk fabric_rst_n ahb_hsel ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_haddr[*]
    ahb_hwdata[*] ahb_hready ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_mode scan_en
    scan_in[0] scan_in[1] scan_in[2] scan_in[3]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3]
    scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23] scan_in[24]
    scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23] scan_out[24]}] \
    west $pin_layer_horizontal 1.0 [expr {$lower_y - $slice_halo - 1.0}]

# east edge, south band: scan of slices 2 and 3
place_edge_pins [ordered_ports {scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}] \
    east $pin_layer_horizontal 1.0 [expr {$lower_y - $slice_halo - 1.0}]

# middle channel: scan of the upper row, whose ports face this channel, slices 4 and 5 on the west
# edge and slices 6 and 7 on the east edge
place_edge_pins [ordered_ports {scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}] \
    west $pin_layer_horizontal [expr {$lower_y + $slice_height + $slice_halo + 0.5}] [expr {$upper_y - $slice_halo - 0.5}]
place_edge_pins [ordered_ports {scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}] \
    east $pin_layer_horizontal [expr {$lower_y + $slice_height + $slice_halo + 0.5}] [expr {$upper_y - $slice_halo - 0.5}]

# Buffer the input ports now, because timing-driven placement adds buffers of its own behind a port
# that fans out (the resets reach synchronizers in both domains), and the port then has no buffer.
# The constraints name the clock ports, which stay unbuffered for the tree, and the test enables are
# freed as in repair.
read_sdc $sdc_func
unset_case_analysis [get_ports $test_enables]
buffer_ports -inputs -buffer_cell $port_buffer

# Set cells on free sites of the rows between two heights, each as near its wanted x as the row
# allows, in the row where it moves least, and fix them. Only fixed cells (taps, end caps and
# cells set before) block a site, because nothing else is placed yet.
proc fix_in_rows {wanted low high} {
    global block
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
            lappend fixed [$inst getBBox]
        }
    }
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $low || [$box yMax] > $high} {
            continue
        }
        set taken {}
        foreach inst_box $fixed {
            if {[$inst_box yMin] < [$box yMax] && [$inst_box yMax] > [$box yMin]} {
                lappend taken [list [$inst_box xMin] [$inst_box xMax]]
            }
        }
        lappend rows [dict create row $row y [$box yMin] x_min [$box xMin] x_max [$box xMax] \
            site [[$row getSite] getWidth] taken [lsort -integer -index 0 $taken] cursor [$box xMin]]
    }
    if {![llength $rows]} {
        error "no rows between [ord::dbu_to_microns $low] and [ord::dbu_to_microns $high] um"
    }
    foreach item [lsort -integer -index 1 $wanted] {
        lassign $item inst x
        set width [[$inst getMaster] getWidth]
        set best ""
        for {set index 0} {$index < [llength $rows]} {incr index} {
            set row [lindex $rows $index]
            set site [dict get $row site]
            set origin [dict get $row x_min]
            set start [expr {max([dict get $row cursor], $origin + ($x - $width / 2 - $origin) / $site * $site)}]
            foreach interval [dict get $row taken] {
                lassign $interval from to
                if {$start < $to && $start + $width > $from} {
                    set start [expr {$origin + ($to - $origin + $site - 1) / $site * $site}]
                }
            }
            if {$start + $width > [dict get $row x_max]} {
                continue
            }
            set cost [expr {abs($start + $width / 2 - $x)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $index $start]
            }
        }
        if {$best eq ""} {
            error "no free site for [$inst getName] between [ord::dbu_to_microns $low] and [ord::dbu_to_microns $high] um"
        }
        lassign $best cost index start
        set row [lindex $rows $index]
        $inst setOrient [[dict get $row row] getOrient]
        $inst setLocation $start [dict get $row y]
        $inst setPlacementStatus FIRM
        dict set row cursor [expr {$start + $width}]
        lset rows $index $row
    }
}

# Give every net that reaches more than one slice column a buffer per column, fixed in the band next
# to the column's pins, so that each column's pair of pins hangs on one straight M7 run over the
# other row. The sketch buses then run along the south band and the fill buses along the north band,
# and neither needs the middle channel.
set split_nets 0
set column_buffers 0
set south_wanted {}
set north_wanted {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set groups [dict create]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne $slice_master || ![$iterm isInputSignal] || [$iterm getSigType] eq "CLOCK"} {
            continue
        }
        set index [string range [$inst getName] [string length u_slice] end]
        dict lappend groups [expr {$index % 4}] $iterm
    }
    if {[dict size $groups] < 2} {
        continue
    }
    set base [regsub -all {\W+} [$net getName] _]
    dict for {column iterms} $groups {
        set pins {}
        foreach iterm $iterms {
            lappend pins [get_pins [$iterm getName]]
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set slice_box [[$iterm getInst] getBBox]
            set south [expr {[$box yMin] - [$slice_box yMin] < [$slice_box yMax] - [$box yMax]}]
        }
        insert_buffer -buffer_cell $column_buffer -net [$net getName] -load_pins $pins \
            -buffer_name ${base}_column${column}_buffer -net_name ${base}_column$column
        foreach driver [[[lindex $iterms 0] getNet] getITerms] {
            if {[$driver isOutputSignal]} {
                lappend [expr {$south ? "south_wanted" : "north_wanted"}] [list [$driver getInst] $x]
            }
        }
        incr column_buffers
    }
    incr split_nets
}
puts "floorplan: $column_buffers column buffers on $split_nets nets that reach several slice columns"

# fix the column buffers in strips along the slices
fix_in_rows $south_wanted [expr {[ord::microns_to_dbu [expr {$lower_y - $column_strip}]] - $halo}] \
    [expr {[ord::microns_to_dbu $lower_y] - $halo}]
fix_in_rows $north_wanted [expr {[ord::microns_to_dbu [expr {$upper_y + $slice_height}]] + $halo}] \
    [ord::microns_to_dbu [expr {$die_height - $core_inset}]]
puts "floorplan: [llength $south_wanted] column buffers fixed in the south band, [llength $north_wanted] in the north band"

# Keep repair off the bus nets at slice pins. Such a net crosses the other row in one M7 run, and a
# repair buffer set on its straight line lands over a slice, so legalisation moves it into a channel
# and the net then needs horizontal tracks over the slices, where there are none. Nets that also
# fan out into the top's own logic (the scan enables and the resets) stay free, because unbuffered
# they reach thousands of pins. So do the slices' scan nets to the top's ports, which run along the
# south band or the row channel, where buffers can stand. Kept off, slice 3's scan output drove
# 79 fF to its port on the west edge and missed its budget by 102 ps (run ewc_top_cts_9).
set slice_nets 0
set shared_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set at_slice 0
    set other 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $slice_master} {
            incr at_slice
        } else {
            incr other
        }
    }
    if {!$at_slice} {
        continue
    }
    if {$other > $slice_net_terminals || [llength [$net getBTerms]]} {
        incr shared_nets
        continue
    }
    $net setDoNotTouch 1
    incr slice_nets
}
puts "floorplan: repair kept off $slice_nets bus nets at slice pins, $shared_nets shared nets left free"

# Fix the allocator's issue register and the registers that take the fill engine's reports in the
# south band, next to the directory that they update in the same cycle. Fix the whole fill engine in
# the north band: the read-data buffer's data and the fill data register each bit below its
# read-data pin, with the read-data pins' own buffers, and its control registers and clock gates
# below the read address pins, each address register below its own pin.
set data_x [dict create]
foreach name [ordered_ports {axi_rdata[*]}] {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    dict set data_x [regsub -all {\D} $name {}] [expr {([$box xMin] + [$box xMax]) / 2}]
}
set address_x [dict create]
foreach name [ordered_ports {axi_araddr[*] axi_arid[*]}] {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    dict set address_x $name [expr {([$box xMin] + [$box xMax]) / 2}]
}
set anchors {}
set inputs {}
set outputs {}
set north_anchors {}
set controls {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    set name [$inst getName]
    set north 0
    foreach pattern $north_registers {
        set north [expr {$north || [string match $pattern $name]}]
    }
    if {$north} {
        regexp {(\d+)\\?\][^\[]*$} $name -> bit
        lappend north_anchors [list $inst [dict get $data_x [expr {$bit % 256}]]]
        continue
    }
    set control 0
    foreach pattern $north_control {
        set control [expr {$control || [string match $pattern $name]}]
    }
    if {$control} {
        if {[regexp {^(axi_ar(addr|id))\\?\[(\d+)\\?\]} $name -> port kind bit]} {
            lappend north_anchors [list $inst [dict get $address_x "$port\[$bit\]"]]
        } else {
            lappend controls $inst
        }
        continue
    }
    foreach pattern $south_anchors {
        if {[string match $pattern $name]} {
            lappend anchors [list $inst [ord::microns_to_dbu $centre]]
            break
        }
    }
    foreach pattern $slice_input_anchors {
        if {[regexp $pattern $name -> index]} {
            set x [expr {$west_band + ($index % 4) * $column_pitch + $slice_width / 2}]
            lappend inputs [list $inst [ord::microns_to_dbu $x]]
            break
        }
    }
    if {[regexp $column_register_pattern $name -> index]} {
        set column [expr {$index / $column_register_width}]
        set bit [expr {$index % $column_register_width}]
        set iterm [[$block findInst u_slice$column] findITerm "rd_data\[$bit\]"]
        set box [$iterm getBBox]
        lappend inputs [list $inst [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    if {[regexp $output_register_pattern $name -> bit]} {
        set box [[lindex [[$block findBTerm "rd_data\[$bit\]"] getBPins] 0] getBBox]
        lappend outputs [list $inst [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
}
foreach bterm [$block getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$bterm getIoType] ne "INPUT" || [$box yMax] < [[$block getDieArea] yMax] || [$bterm getNet] eq "NULL"} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        lappend north_anchors [list [$iterm getInst] [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
}
# Spread the other control registers in name order over north_control_span at the centre, so that
# each register group stays together. Stacked at the centre, they and their logic overflowed the
# band's horizontal tracks there by 3,600 (run ewc_top_cts_5).
set named {}
foreach inst $controls {
    lappend named [list [$inst getName] $inst]
}
set step [expr {$north_control_span / max(1, [llength $controls])}]
set x [expr {$centre - $north_control_span / 2 + $step / 2}]
foreach item [lsort -dictionary -index 0 $named] {
    lappend north_anchors [list [lindex $item 1] [ord::microns_to_dbu $x]]
    set x [expr {$x + $step}]
}
if {![llength $anchors] || ![llength $inputs] || ![llength $north_anchors] || ![llength $controls]
    || [llength $outputs] != 256} {
    error "no register matches $south_anchors, $north_registers, $slice_input_anchors or $column_register_pattern,\
        or [llength $outputs] of 256 output registers found"
}
fix_in_rows $anchors [ord::microns_to_dbu [expr {$lower_y / 3}]] [ord::microns_to_dbu [expr {2 * $lower_y / 3}]]
puts "floorplan: [llength $anchors] issue and report registers fixed in the south band"
fix_in_rows $north_anchors [expr {[ord::microns_to_dbu [expr {$upper_y + $slice_height}]] + $halo}] \
    [ord::microns_to_dbu [expr {$die_height - $core_inset}]]
puts "floorplan: [llength $north_anchors] fill engine registers, clock gates and pin buffers fixed in the north band"

# Fix the merge's input registers and the read return's column registers at the foot of their
# column. The merge then stays in the south band instead of drifting to the north band, and each
# column register stays under the two slices that load it.
fix_in_rows $inputs [ord::microns_to_dbu [expr {$lower_y / 2}]] \
    [expr {[ord::microns_to_dbu [expr {$lower_y - $column_strip}]] - $halo}]
puts "floorplan: [llength $inputs] merge input and read-return column registers fixed below their columns"

# fix the read return's output register along the south edge
lassign $output_strip strip_low strip_high
fix_in_rows $outputs [ord::microns_to_dbu $strip_low] [ord::microns_to_dbu $strip_high]
puts "floorplan: [llength $outputs] read-return output registers fixed above their pins"

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails and the band straps, as in a slice
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7, M8 and M9 over the whole die, each rail at every half pitch, the upper two out to the
# die's edges where the bumps sit
foreach layer {M7 M8 M9} settings [list $grid_m7 $grid_m8 $grid_m9] {
    set width [dict get $settings width]
    set pitch [dict get $settings pitch]
    set extend [expr {$layer eq "M7" ? "" : "-extend_to_boundary"}]
    add_pdn_stripe -grid top -layer $layer -width $width -spacing [expr {$pitch / 2 - $width}] \
        -pitch $pitch -offset [dict get $settings offset] {*}$extend
}

# Give the stacked vias a wider cut pitch on V6 and V8, because the default arrays break the
# kit's via spacing rules.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# join each slice's M6 supply pins from the M7 straps above it
define_pdn_grid -name slices -macro -cells $slice_master -voltage_domains CORE \
    -halo $grid_slice_halo
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

pdngen
