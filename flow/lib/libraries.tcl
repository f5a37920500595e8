# Liberty for an OpenROAD session

set_thread_count $::env(THREADS)
source $platform_dir/liberty_suppressions.tcl

# Read one corner plainly, or several as named corners. The timing views of a
# block are written with one corner loaded, so most sessions read one.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
if {[llength $corners] == 1} {
    foreach lib [concat [cell_liberty $corners $flow_vts] [macro_liberty $macro_masters]] {
        read_liberty $lib
    }
} else {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat [cell_liberty $corner $flow_vts] [macro_liberty $macro_masters]] {
            read_liberty -corner $corner $lib
        }
    }
}
