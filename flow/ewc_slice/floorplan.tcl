# Slice floorplan

# outline and tracks
initialize_floorplan -die_area $die_area -core_area $core_area -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $core_area core_left core_bottom core_right core_top
lassign $die_area die_left die_bottom die_right die_top

# find the SRAMs
set gate_store {}
set slot_banks {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram7_64x256 { lappend gate_store [$inst getName] }
        fakeram_256x64 { lappend slot_banks [$inst getName] }
    }
}
set slot_banks [lsort -dictionary $slot_banks]
if {[llength $gate_store] != 1 || [llength $slot_banks] != 4} {
    error "expected one gate SRAM and four slot SRAMs, found '$gate_store' and '$slot_banks'"
}

# Every SRAM has its pins on the left edge of its LEF. The gate SRAM stands
# against the west edge, mirrored so that its pins face the scorer. The slot
# SRAMs stand in two facing pairs on the east side, with a channel between
# the two SRAMs of a pair. The lower pair holds banks 0 and 1, the upper pair
# banks 2 and 3. A band is left above and below the pairs for the fill and read
# buses to reach their pins.
set sram_height 42.0
set sram_width 16.72
set bus_band 6.48
set east_bank [expr {$core_right - $sram_width}]
set west_bank [expr {$east_bank - $slot_channel - $sram_width}]
set lower_pair [expr {$core_bottom + $bus_band}]
set upper_pair [expr {$core_top - $bus_band - $sram_height}]
set gate_bottom [expr {($lower_pair + $sram_height + $upper_pair) / 2.0 - 23.4}]

place_macro -macro_name [lindex $gate_store 0] -location [list $core_left $gate_bottom] -orientation MY
place_macro -macro_name [lindex $slot_banks 0] -location [list $west_bank $lower_pair] -orientation MY
place_macro -macro_name [lindex $slot_banks 1] -location [list $east_bank $lower_pair] -orientation R0
place_macro -macro_name [lindex $slot_banks 2] -location [list $west_bank $upper_pair] -orientation MY
place_macro -macro_name [lindex $slot_banks 3] -location [list $east_bank $upper_pair] -orientation R0

# keep cells out of the pin access channels
foreach name [concat $gate_store $slot_banks] {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set keepout [expr {round($pin_keepout * $dbu)}]
    if {[$inst getOrient] eq "MY"} {
        set left [$box xMax]
        set right [expr {$left + $keepout}]
    } else {
        set right [$box xMin]
        set left [expr {$right - $keepout}]
    }
    set blockage [odb::dbBlockage_create $block $left [$box yMin] $right [$box yMax]]
    puts "floorplan: [$inst getName] at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]"
}

# taps
set ::env(TAP_CELL_NAME) $tap_cell
set ::env(MACRO_ROWS_HALO_X) [lindex $macro_rows_halo 0]
set ::env(MACRO_ROWS_HALO_Y) [lindex $macro_rows_halo 1]
source $platform_dir/openRoad/tapcell.tcl

# power grid
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 and straps on M5 and M6, with the supply pins on M6 where
# the top joins them from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The SRAM supply pins are M4 bars across the whole macro, reached by the
# M5 straps that pass over it.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

# Pins follow the data flow. On the south edge from west to east: the sketch
# bus under the gate SRAM, the results, clock, reset and test, then the read
# bus under the slot channel. The fill bus enters on the north edge above the
# slot channel. Pins sit on every second M5 track, the closest legal pitch.
proc pin_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set found {}
        set pattern [string map {[ \\[ ] \\]} $pattern]
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
        if {![llength $found]} {
            error "no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $found]
    }
    return $names
}

proc place_pin_row {names edge start pitch} {
    global die_top
    set track 0.048
    set length 0.24
    set y [expr {$edge eq "north" ? $die_top - $length / 2 : $length / 2}]
    set x [expr {0.012 + $track * round(($start - 0.012) / $track)}]
    foreach name $names {
        place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size [list 0.024 $length]
        set x [expr {$x + $pitch}]
    }
    return $x
}

set slot_channel_centre [expr {$west_bank + $sram_width + $slot_channel / 2.0}]
set bus_pitch 0.096

set sketch [pin_names {sk_valid sk_write sk_layer* sk_row* sk_data*}]
place_pin_row $sketch south 2.0 $bus_pitch

set results [pin_names {res_valid res_expert* res_score*}]
place_pin_row $results south 30.0 0.144

set control [pin_names {scan_in[0] scan_out[0] scan_en scan_mode rst_n core_clk scan_in[1] scan_out[1]}]
place_pin_row $control south 45.0 0.672

set read [pin_names {rd_valid rd_row* rd_data*}]
place_pin_row $read south [expr {$slot_channel_centre - [llength $read] * $bus_pitch / 2}] $bus_pitch

set fill [pin_names {fill_valid fill_row* fill_data*}]
place_pin_row $fill north [expr {$slot_channel_centre - [llength $fill] * $bus_pitch / 2}] $bus_pitch
