# Flat timing case

# A 60 ps clock, which the path from one block's flop into the other's
# cannot meet.
create_clock -name clk -period 60 [get_ports clk]
set_input_delay 30 -clock clk [get_ports din]
set_output_delay 0 -clock clk [get_ports dout]
