# Top clock tree and timing repair

source flow/lib/platform.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
source flow/lib/libraries.tcl
set out build/$block_name/cts
file mkdir $out

read_db build/$block_name/place/$design.odb

# pull back the cells that placement left in the far band
source flow/$block_name/strays.tcl
set slice_edges {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend slice_edges [[$inst getBBox] yMin] [[$inst getBBox] yMax]
    }
}
set slice_edges [lsort -integer $slice_edges]
set pulled [strays::pull_back [lindex $slice_edges 0] [lindex $slice_edges end]]
puts "strays: $pulled cells pulled back"
if {$pulled > 0} {
    detailed_placement
}
set_dont_use $dont_use
set_dont_use $place_dont_use
source flow/lib/constraints.tcl

# build the tree and hang the slices on it
source flow/$block_name/clock.tcl

# restitch the scan chains leaf by leaf
source flow/$block_name/scan_order.tcl

# Bring the port registers to the mean clock arrival once the chains are restitched, because the
# flops that the restitching puts at the chains' ends become port registers (run ewc_top_clock_2).
source flow/$block_name/port_balance.tcl

# Balance the registers that arrive far behind the mean with the port registers. The tree
# builder feeds some leaves from the far side of the die: on run 34's global route two event
# registers in the north band arrived at 1,032.6 ps against a mean of 748.9 ps, behind four wire
# repeaters from the south band, and their paths to the counters set the worst slack (record
# ewc_top_cts_31).
set late_register_margin 100.0
rename balance_port_registers balance_port_only
proc balance_port_registers {} {
    set registers [balance_port_only]
    set late 0
    foreach clock [all_clocks] {
        lassign [::clock_arrival::measure [get_name $clock]] name pins means
        if {[dict size $means] != 1} {
            error "clock: one corner expected for the late registers of $name, found [dict keys $means]"
        }
        set mean [sta::time_sta_ui [lindex [dict values $means] 0]]
        dict for {pin corners} $pins {
            set arrival [sta::time_sta_ui [lindex [dict values $corners] 0]]
            set name [get_name [get_cells -of_objects $pin]]
            if {$arrival - $mean > $::late_register_margin && ![dict exists $registers $name]} {
                dict set registers $name 1
                incr late
            }
        }
    }
    puts "clock: $late registers more than $::late_register_margin ps behind the mean join the balance"
    return $registers
}
port_balance $corners
detailed_placement

# Read the constraints again on the built tree and its estimated wires, so that the port budgets
# count from the mean register arrival. The constraints choose the budgets' reference register by
# its clock arrival as they are read, and before the estimate that arrival has no wire in it: one
# session on run 36's route read TT hold as -49.7 ps with the constraints read first and -19.6 ps
# with them read after the parasitics.
set ::clock_tree_built 1
estimate_parasitics -placement
source flow/lib/constraints.tcl
report_clock_skew -digits 1 > $out/skew.rpt

# Leave the test enables out of setup repair. Sign-off holds them constant in the functional
# mode, and their nets reach every register, so they would take the setup repair's whole effort.
# Their nets keep slew and capacitance repair, and hold.tcl repairs scan_en's hold for shift.
set_false_path -from [get_ports $test_enables]

# Free the nets from input port buffers to slice pins. The floorplan leaves the nets that reach a
# port free, but the port buffers put in at placement drive new nets that keep its repair exclusion,
# so the slices' scan inputs stayed unbuffered: on the global route's estimates slice 3's read
# -423.4 ps (run ewc_top_cts_12). These nets run along the bands, where buffers can stand.
set freed_nets 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set port_net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $port_net eq "NULL"} {
        continue
    }
    foreach load [$port_net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        foreach output [[$load getInst] getITerms] {
            set net [$output getNet]
            if {![$output isOutputSignal] || $net eq "NULL" || ![$net isDoNotTouch]} {
                continue
            }
            $net setDoNotTouch 0
            incr freed_nets
        }
    }
}
puts "clock: $freed_nets nets from port buffers freed for repair"

# Repair slew and capacitance on the built tree first. Without it a merge register far from its
# driver kept a 95 fF net with 1.9 ns of slew, which set the worst setup path. Wires are split
# every 100 um: the scan inputs of slices 3 and 7 run 400 um from their port buffers, which
# placement estimates took as 21 ps short and the global route as 2 ns of slew and 290 ps short
# (run ewc_top_cts_13).
repair_design -max_wire_length 100
source flow/$block_name/channels.tcl
channels::settle "after the slew repair" {-max_wire_length 100}

# Repair setup on every failing path. Kept to the worst path and
# five passes, run ewc_top_cts_9 left x1 gates driving 20 fF on the victim search's path at -224 ps.
# The full repair took that database to -101.8 ps and TNS -273 ps in 272 s. Pin swaps are left
# out, because the swap move rewires cells on the slice bus nets that the floorplan keeps untouched
# and stops the run (ODB-0372, OpenROAD issue 10031).
repair_timing -setup -repair_tns 100 -skip_pin_swap -verbose
puts [format "clock: after setup repair, setup %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# legalise, with the setup repair's new buffers kept off the slices
channels::settle "after the setup repair" {-max_wire_length 100}
optimize_mirroring
check_placement -verbose

# supplies of the new cells
global_connect

report_design_area
write_db $out/${design}_setup.odb
