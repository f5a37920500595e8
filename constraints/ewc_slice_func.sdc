# Toubkal-EWC slice, functional mode

# core clock
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan and test enables are held low in functional mode.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# drivers and loads of the top's wires
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Port budgets. Every slice input comes from a top register across a long
# wire, and every slice output goes to a top register the same way. The outside
# part takes 60% of the period (667 ps), which leaves the slice 444 ps for its
# pin, a buffer tree and the setup of its port register. The shortest outside
# path is a top register's clock-to-output at the fast corner with one buffer,
# taken as 40 ps. The test ports keep 40% of the period (444 ps), as at the top.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set data_inputs [get_ports {fill_* sk_* rd_valid rd_row* rst_n}]
set data_outputs [get_ports {rd_data* res_*}]

set_input_delay {*}$outside -max 667 $data_inputs
set_input_delay {*}$outside -min 40 $data_inputs
set_output_delay {*}$outside -max 667 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

set_input_delay {*}$outside -max 444 [get_ports scan_in*]
set_input_delay {*}$outside -min 40 [get_ports scan_in*]
set_output_delay {*}$outside -max 444 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
