# Top hold repair after the tree

source flow/lib/platform.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
source flow/lib/libraries.tcl
set out build/$block_name/cts

read_db $out/${design}_setup.odb
set_dont_use $dont_use
set_dont_use $place_dont_use
set ::clock_tree_built 1
source flow/lib/constraints.tcl
# Leave the test enables out of setup repair, and scan_mode out of hold repair: sign-off holds
# scan_mode by case analysis in both modes. Shift sign-off times scan_en's hold with its earliest
# change at core_clk's mean arrival, so hold repair sees scan_en with that minimum. Set at both
# limits, as the functional budget, it had left a scan enable pin 31 ps short at shift sign-off.
set_false_path -setup -from [get_ports $test_enables]
set_false_path -hold -from [get_ports scan_mode]
set_input_delay {*}[at_mean_arrival $test_enable_clock] -min 0 [get_ports scan_en]
estimate_parasitics -placement
# Read the constraints again on the estimated wires. They choose the port budgets' reference
# register by its clock arrival as they are read, and before the estimate that arrival has no wire
# in it: one session on run 36's route read TT hold as -49.7 ps with the constraints read first and
# -19.6 ps with them read after the parasitics.
source flow/lib/constraints.tcl
# the test enables as above, after the constraints are read again
set_false_path -setup -from [get_ports $test_enables]
set_false_path -hold -from [get_ports scan_mode]
set_input_delay {*}[at_mean_arrival $test_enable_clock] -min 0 [get_ports scan_en]

# Free the low-Vt delay cells for hold. The dont-use list bars them with every xp cell, and run
# ewc_top_cts_10 then mended a scan input short by 36 ps with buffers of 10 ps each until it gave up.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]

# repair hold at both corners
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose} message]} {
    puts "clock: hold repair stopped: $message"
}
puts [format "clock: after hold repair, setup %.1f ps, hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# legalise
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of the new cells
global_connect

report_design_area
write_db $out/$design.odb
