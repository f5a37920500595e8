# Toubkal-EWC top, scan shift

set shift_period 10000

# core_clk
create_clock -name core_clk -period $shift_period [get_ports core_clk]

# fabric_clk
create_clock -name fabric_clk -period $shift_period [get_ports fabric_clk]

# clock margins
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan_mode high. scan_en is timed as an input below and not held, because OpenSTA passes
# no clock edge through a clock gate whose SE is held at 1, and the registers behind the gates
# would then be unclocked in this mode.
set_case_analysis 1 [get_ports scan_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]
set shift_budget [expr {0.4 * $shift_period}]

# core domain ports
set core_in [get_ports {req_valid req_op[*] req_layer[*] req_data[*] sk_valid sk_layer[*] sk_data[*]
    axi_arready axi_rvalid axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast}]
set core_out [get_ports {req_stall rd_valid rd_last rd_data[*] sk_ready
    axi_arvalid axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_rready}]
set_input_delay {*}$core_outside -max $shift_budget $core_in
set_input_delay {*}$core_outside -min 0 $core_in
set_output_delay {*}$core_outside -max $shift_budget $core_out
set_output_delay {*}$core_outside -min 0 $core_out

# fabric domain ports
set fabric_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set fabric_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric_outside -max $shift_budget $fabric_in
set_input_delay {*}$fabric_outside -min 0 $fabric_in
set_output_delay {*}$fabric_outside -max $shift_budget $fabric_out
set_output_delay {*}$fabric_outside -min 0 $fabric_out

# scan chains, 24 on core_clk and one on fabric_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 24} {incr chain} {
    lappend core_scan_in [get_ports scan_in\[$chain\]]
    lappend core_scan_out [get_ports scan_out\[$chain\]]
}
set fabric_scan_in [get_ports {scan_in[24]}]
set fabric_scan_out [get_ports {scan_out[24]}]
set_input_delay {*}$core_outside -max $shift_budget $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $shift_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fabric_outside -max $shift_budget $fabric_scan_in
set_input_delay {*}$fabric_outside -min 0 $fabric_scan_in
set_output_delay {*}$fabric_outside -max $shift_budget $fabric_scan_out
set_output_delay {*}$fabric_outside -min 0 $fabric_scan_out

# Time the test controls against the flops of both domains, with their earliest change after
# core_clk's edge. core_clk's tree arrives about 660 ps after fabric_clk's in this mode, so a
# change at fabric_clk's edge would break hold at every core flop's SE pin, while one after
# core_clk's edge keeps hold at the fabric flops too.
set test_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -max $shift_budget $test_controls
set_input_delay {*}$core_outside -min 0 $test_controls
set_input_delay {*}$fabric_outside -max $shift_budget -add_delay $test_controls

# resets and crossings
set crossing_bound 1111
set reset_pins [get_ports {core_rst_n fabric_rst_n}]

# Start each reset pin on its own clock, so that the bound below has a launch to count from.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$fabric_outside 0 [get_ports fabric_rst_n]

set sync_inputs [get_pins {*u_sync_*stage1_q*/D}]

# Synthesis names a register after the net that it drives, which for the crossings' hold
# registers is often the top's own net: match both names.
set fabric_held [get_cells -regexp {(u_config_cdc\.)?(cfg_hold_q|read_index_hold_q|gate_slice_hold_q|gate_row_hold_q|gate_data_hold_q|gate_slice|gate_row|gate_data)\\?\[[0-9]+\\?\].*}]
set core_held [get_cells -regexp {(u_counters\.)?read_data(_q)?\\?\[[0-9]+\\?\].*}]

# Bound each reset pin to one core period and drop its hold check, because the pin is
# asynchronous and enters every domain through a reset synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# Bound every synchronizer's first stage to one core period and drop its hold check, because it
# samples a toggle launched by the other clock and its second stage resolves metastability.
set_max_delay $crossing_bound -ignore_clock_latency -to $sync_inputs
set_false_path -hold -to $sync_inputs

# Bound the configuration, gate-row and read-index hold registers into the core domain. They stay
# unchanged from the request toggle until the acknowledge has crossed back, and the core samples
# them only while that request is pending, so hold cannot fail.
set_max_delay $crossing_bound -ignore_clock_latency -from $fabric_held -to [get_clocks core_clk]
set_false_path -hold -from $fabric_held -to [get_clocks core_clk]

# Bound the counter read value into the fabric domain. It is held from the core's acknowledge until
# the next read, so the fabric samples it settled and hold cannot fail.
set_max_delay $crossing_bound -ignore_clock_latency -from $core_held -to [get_clocks fabric_clk]
set_false_path -hold -from $core_held -to [get_clocks fabric_clk]
