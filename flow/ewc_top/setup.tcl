# Toubkal-EWC top settings

set design ewc_top
set macro_masters {ewc_slice}
set sdc_func constraints/ewc_top_func.sdc
set sdc_shift constraints/ewc_top_shift.sdc

# slice abstract
set slice_master ewc_slice
set slice_views [expr {[info exists ::env(SLICE_VIEWS)] ? $::env(SLICE_VIEWS) : "build/ewc_slice/final"}]

# Take the slice's LEF and per-corner Liberty from its own flow, and any other macro from the kit.
# A session that reads one corner names it in corners, a multi-corner one loops over corner.
rename macro_lefs kit_macro_lefs
rename macro_liberty kit_macro_liberty

proc macro_lefs {masters} {
    global slice_master slice_views
    set files {}
    foreach master $masters {
        if {$master eq $slice_master} {
            lappend files $slice_views/$master.lef
        } else {
            lappend files {*}[kit_macro_lefs $master]
        }
    }
    return $files
}

proc macro_liberty {masters} {
    global slice_master slice_views
    upvar 1 corner loop_corner corners session_corners
    set corner slow
    if {[info exists session_corners] && [llength $session_corners] == 1} {
        set corner $session_corners
    } elseif {[info exists loop_corner]} {
        set corner $loop_corner
    }
    set files {}
    foreach master $masters {
        if {$master eq $slice_master} {
            set view $slice_views/${master}_$corner.lib
            if {![file exists $view]} {
                error "missing slice view $view"
            }
            lappend files $view
        } else {
            lappend files {*}[kit_macro_liberty $master]
        }
    }
    return $files
}

# libraries
set flow_vts {L R SL}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# synthesis
set synth_vt L
set clock_period 1111
set abc_driver BUFx2_ASAP7_75t_L
set abc_load 3.898
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set synth_buffer {BUFx2_ASAP7_75t_L A Y}

# floorplan: two rows of four slices between a south and a north band
# The south band holds about 46,000 cells of the top's own logic against the 16,000 first
# estimated. At 45 um its global route still overflowed by 4,000 in every 40 by 25 um between
# x = 160 and 320 um (run ewc_top_cts_3), so it went to 55 um. At 55 um, ten global-route rounds
# still left 4,100 horizontal overflow in it and 2,300 in the 12 um north band, where the fill bus
# fans out to the four columns (run ewc_top_cts_9). Every overflowing layer there runs horizontally
# (M2, M4, M6), whose tracks grow with a band's height, so the south band is 66 um and the north
# band 20 um tall. The side bands keep the aspect.
set south_band 66.0
set north_band 20.0
set slice_channel 10.0
set channel_limit 12.0
set slice_grid_x 0.432
set slice_grid_y 2.16
set slice_halo 1.0
set core_inset 0.54
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# column buffers and fixed registers
set column_buffer BUFx4_ASAP7_75t_L
set column_strip 6.0

# Repair keeps off a net at slice pins with at most this many other terminals until the global
# route. The slices' read and fill strobes have a second load in the fill engine at the north band's
# centre (a driver and two loads), and left unbuffered their NOR drove a slice pin across the band
# with 415 ps of slew (run 46 of ewc_top_grt_45, -164.0 ps into the fill gate), so they stay free.
set slice_net_terminals 1
set south_anchors {u_tile_control.issue_address* u_tile_control.issue_id* u_tile_control.issue_slot* u_tile_control.issue_valid*
    u_tile_control.done_* u_tile_control.ended_* u_tile_control.taken_valid* pred_*}
set north_registers {*u_fill_engine.entry_data* slice_fill_data*}

# The rest of the fill engine's registers and clock gates stand in the north band too, at the read
# address pins: the address issue, the burst table, the read buffer's control, the fill register's
# row and valid, and the reports back to the allocation (burst written, last beat accepted). Their
# only links to the south band are register to register (the issue register, the reports) and the
# slices' read strobes. Synthesis names a report register after the tile control's net.
# The event registers that feed the counters stay free: fixed in the north band, they put the
# die's height between them and the counters' clock gates (run ewc_top_cts_6, -238 ps).
set north_control {*u_fill_engine.* axi_ar* axi_rready* u_tile_control.complete_* u_tile_control.end_*
    u_tile_control.issue_taken* slice_fill_row*}

# Width (um) over which the fill engine's control registers are spread at the centre of the north
# band. Spread over 160 um (run ewc_top_cts_7), the free registers among them stretched the clock
# tree: its mean register arrival rose from 715 to 868 ps and the clock gates stood up to 600 ps
# ahead of the registers that feed their enables. They stand together at the centre.
set north_control_span 0.0

# Registers fixed at the foot of a slice column: the merge's inputs by slice, at the column's
# centre. The database escapes the brackets of flattened names, so the patterns take them with or
# without.
set slice_input_anchors {{^u_merge\.g_input\\?\[(\d+)\\?\]\.}}

# The read return's column registers, flattened to one index of 256 bits a column, each fixed below
# its own bit's read-data pins. The output register stands in a strip along the south edge, each
# bit above its own rd_data pin.
set column_register_pattern {^u_read_return\.column_q\\?\[(\d+)\\?\]}
set column_register_width 256
set output_register_pattern {^rd_data\\?\[(\d+)\\?\]}
set output_strip {1.0 8.0}

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_depth 0.2
set pin_edge_margin 2.0
set address_pitch 0.384

# power grid: M7 and M8 over everything, M9 on top
set grid_m7 {width 0.544 pitch 10.8 offset 2.0}
set grid_m8 {width 1.6 pitch 10.8 offset 2.0}
set grid_m9 {width 1.6 pitch 10.8 offset 2.0}
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# pdngen ends the M5 straps about 0.1 um beyond this halo from the slices' M5 edge pins. At the
# placement halo of 1 um every strap over a pin field stopped short of the first rail outside it,
# a VSS rail 1.08 um from the slice, so that rail fed its column buffers from via stacks up to 32 um
# apart and VSS dropped 2.50% (run ewc_top_ir_1). At 0.9 um on the north and south edges every strap
# reaches that rail. The halo is given as left, bottom, right and top.
set grid_slice_halo {1.0 0.9 1.0 0.9}

# The platform gives M8 and M9 no resistance, which stops the flow's own drop analysis: a session that
# analyses the grid sets these first.
set layer_resistance_m8 8.4e-3
set layer_resistance_m9 8.9e-3

# placement
# At 0.45 the placer spread the top's logic over the whole south band and stretched every loop
# across it. At 0.65 the wire length fell by 11% and the global route's overflow by a third
# (run ewc_top_place_4), on a south band of 45 um. On the 66 um band the top's cells take
# 8,149 um2, 7,228 of them in the south band's 31,400 (23%), but at 0.65 they stood in its centre
# third, where the global route kept 387 overflow (run ewc_top_cts_12) and detailed routing's first
# round left 43,715 violations, mostly end-of-line keep-out, spacing and shorts on M2 and M3, where
# the cells' pins are reached (run ewc_top_route_2). The placer now aims at 0.55 and pads every cell
# by one site on each side, in global placement and in every legalisation, so that the real cell
# area stands at about 0.46 of the area it takes and neighbouring cells' pins lie further apart.
set place_density 0.55
set place_padding 1

# The allocator, directory and victim-search loops came out of placement about half wire (run
# ewc_top_cts_3), so the placer weights its most critical nets up to four times rather than the
# default 1.9.
set place_timing_weight 4.0
if {[info commands global_placement] ne "" && [info commands kit_global_placement] eq ""} {
    rename global_placement kit_global_placement
    proc global_placement {args} {
        kit_global_placement {*}$args -timing_driven_net_weight_max $::place_timing_weight \
            -pad_left $::place_padding -pad_right $::place_padding
    }
}
if {[info commands detailed_placement] ne "" && [info commands kit_detailed_placement] eq ""} {
    rename detailed_placement kit_detailed_placement
    # The padding holds while cells are legalised and is taken off again, so that check_placement
    # judges overlaps alone: the floorplan's fixed column buffers and registers stand side by side.
    proc detailed_placement {args} {
        set_placement_padding -global -left $::place_padding -right $::place_padding
        set failed [catch {kit_detailed_placement {*}$args} message options]
        set_placement_padding -global -left 0 -right 0
        return -options $options $message
    }
}
set place_dont_use {*_ASAP7_75t_R *_ASAP7_75t_SL}
set port_buffer BUFx2_ASAP7_75t_L
set test_enables {scan_en scan_mode}
set test_enable_clock core_clk
set test_enable_delay 444

# clock tree
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# Leaves of eight registers. Where the floorplan fixes registers in strips about 6 um apart, a leaf
# of 20 spread over up to 127 um, and 983 register clock pins read over 60 ps of slew at the typical
# corner on the global route's wires (run ewc_top_cts_13).
set clock_cluster_size 8
set clock_cluster_diameter 40
set clock_gate_pattern ICG*
set clock_gate_reach 20.0
set clock_gate_span 40.0
set clock_gate_min_registers 4

# slice clock taps, with the delay estimates used to pick each tap
set slice_clock_pin core_clk
set slice_clock_port core_clk
set slice_clock_buffer BUFx12_ASAP7_75t_L
set slice_buffer_delay 60.0
set clock_wire_delay 0.25
set slice_tap_passes 4
set other_clock_ports {fabric_clk}

# timing repair after the tree
set hold_margin 10
set hold_buffer_percent 10

# step of clock arrival (ps) by which the scan chains take their leaves, latest first
set scan_leaf_step 20.0

# routing
set min_routing_layer M2
set max_routing_layer M7
set clock_routing_layers M4-M7
set wire_rc_clock_layer M5
set congestion_iterations 5

# Each of the global router's rounds against overflow takes 40 s to 5 minutes at the top, and
# after ten it relaxes the clock nets' rules and starts ten more, so the gate reads the overflow
# after two rounds rather than the default 50.
set routing_congestion_iterations 2
set routing_adjustment 0.25

# M7 holds no cell pins and, over the slices, only the crossing buses, so it keeps more of its
# tracks than the lower layers.
set routing_adjustment_top 0.0

# The global router takes the top routing layer as blocked over a macro that blocks the layer below
# it, so M7 would lose every track over the slices, and placement would see the whole crossing
# traffic as congestion. Give the router M8 as a layer of zero capacity above M7, which keeps M7
# open over the slices and gives no signal a track on M8. Detailed routing calls the kit's own
# command, so that it never sees M8.
if {[info commands set_routing_layers] ne "" && [info commands kit_set_routing_layers] eq ""} {
    rename set_routing_layers kit_set_routing_layers
    proc set_routing_layers {args} {
        set index [lsearch -exact $args -signal]
        if {$index >= 0} {
            lset args [expr {$index + 1}] [regsub {M7$} [lindex $args [expr {$index + 1}]] M8]
        }
        kit_set_routing_layers {*}$args
        set_global_routing_layer_adjustment M8 1.0
    }
}

# fill
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# scan chains of the top's own flops: scan input, scan output, clock port
set scan_chains {
    {scan_in[16] scan_out[16] core_clk}
    {scan_in[17] scan_out[17] core_clk}
    {scan_in[18] scan_out[18] core_clk}
    {scan_in[19] scan_out[19] core_clk}
    {scan_in[20] scan_out[20] core_clk}
    {scan_in[21] scan_out[21] core_clk}
    {scan_in[22] scan_out[22] core_clk}
    {scan_in[23] scan_out[23] core_clk}
    {scan_in[24] scan_out[24] fabric_clk}
}
set scan_enable scan_en
set scan_chain_max 1200
# No chain ends on a synchronizer's first stage or on a reset copy, whose output would
# then also drive a scan port.
set scan_chain_end_avoid {*stage1_q* *reset_copy*}

# floorplan and scan targets
set aspect_target 1.3
set pin_sides {ahb_* west fabric_* west {scan_*\[[4-7]\]} east {scan_*\[1[2-5]\]} east scan_* west axi_* north * south}
