# Constraints for repair

read_sdc $sdc_func

# Free the test enables, which sign-off holds by case analysis, so that repair
# buffers their nets and sees the shift paths for hold.
unset_case_analysis [get_ports $test_enables]
set_input_delay {*}[at_mean_arrival $test_enable_clock] $test_enable_delay [get_ports $test_enables]

# wire estimates on the routing layers
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $wire_rc_clock_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
