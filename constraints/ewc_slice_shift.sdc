# Toubkal-EWC slice, scan shift

# core clock at the shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Hold scan_mode high. scan_en is timed as an input and not held, because
# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, and
# the registers behind the gates would then be unclocked in this mode.
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads of the top's wires
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Port budgets. Every port keeps 40% of the shift period (4000 ps) outside,
# as at the top. The shortest outside path is taken as 40 ps, as in functional
# mode.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set inputs [get_ports {fill_* sk_* rd_valid rd_row* rst_n scan_in* scan_en}]
set outputs [all_outputs]

set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 40 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs
