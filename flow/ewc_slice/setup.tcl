# Toubkal-EWC slice settings

set design ewc_slice
set macro_masters {fakeram7_64x256 fakeram_256x64}
set sdc_func constraints/ewc_slice_func.sdc
set sdc_shift constraints/ewc_slice_shift.sdc
set clock_ports {core_clk}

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

# Floorplan. The core is 1778 sites by 494 rows (96.012 by 133.38 um), with
# an 0.594 um margin to the die at the sides and 0.54 um at top and bottom.
set die_area {0 0 97.2 134.46}
set core_area {0.594 0.54 96.606 133.92}
set tap_cell TAPCELL_ASAP7_75t_L
# Rows stop 3 um left and right of each SRAM, so that no tap or end cap falls
# into the pin keep-out.
set macro_rows_halo {3 2}
set pin_keepout 3.0
set slot_channel 12.0

# placement
set place_density 0.62
# Placement repair uses LVT alone. RVT and SLVT are left for timing repair
# after the clock tree, where SLVT counts against its 25% share.
set place_dont_use {*_ASAP7_75t_R *_ASAP7_75t_SL}
set test_enables {scan_en scan_mode}
set test_enable_clock core_clk
set test_enable_delay 444

# Clock tree. The SRAMs' clock pins join the register tree after it is
# built, and the tree's wires are estimated on M5, where it is routed.
set macro_clock_pin_names {clk}
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx12_ASAP7_75t_L}
# Each SRAM's own buffer is fed five buffers above the registers' leaf
# level. Fed at the leaf level, the SRAMs were clocked 40 to 60 ps after the
# registers at FF, and their 50 ps input hold took 1,475 hold buffers.
set macro_clock_tap_levels 5

# Repair margins. The hold margin covers the 4 to 6 ps by which flat timing
# reads hold worse inside a block than the block alone.
set setup_margin 10
set hold_margin 15

# routing
set min_routing_layer M2
set max_routing_layer M6
set clock_routing_layers M4-M6
set wire_rc_clock_layer M5
set routing_adjustment 0.25
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Detailed routing starts only when global routing leaves every corner
# within this many picoseconds of met.
set route_gate 20

# scan chains: scan input, scan output, clock port
set scan_chains {
    {scan_in[0] scan_out[0] core_clk}
    {scan_in[1] scan_out[1] core_clk}
}
set scan_enable scan_en
set scan_chain_max 1200
set scan_chain_end_avoid {*stage1_q*}

# floorplan and scan targets
set utilization_target 53
set utilization_limits {45 60}
set pin_sides {fill_* north * south}
set keepout_masters $macro_masters
set pin_edge_clearance 10.0
