# Flat timing case with an exception that matches nothing

# The clock is slow enough to meet, so only the lost exception can fail.
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 30 -clock clk [get_ports din]
set_output_delay 0 -clock clk [get_ports dout]
set_false_path -from [get_cells u_block0/u_no_such_flop]
