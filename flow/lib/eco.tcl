# ECO on the routed database

source flow/lib/platform.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
source flow/lib/libraries.tcl
set out build/$block_name/eco
file mkdir $out

read_db build/$block_name/route/$design.odb
set ::clock_tree_built 1
source flow/lib/constraints.tcl

# the block's own edits
source flow/$block_name/eco.tcl

if {![design_is_routed]} {
    error "eco: unrouted nets remain"
}
write_db $out/$design.odb
