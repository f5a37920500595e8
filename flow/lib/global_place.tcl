# Global placement and scan chains

source flow/lib/platform.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
source flow/lib/libraries.tcl
set out build/$block_name/place
file mkdir $out

read_db build/$block_name/floorplan/$design.odb
set_dont_use $dont_use
set_dont_use $place_dont_use
source flow/lib/constraints.tcl

# place
global_placement -timing_driven -routability_driven -density $place_density

# stitch the chains by location
source flow/lib/scan.tcl
scan_stitch $scan_chains $scan_chain_end_avoid $out/scan_chains.txt

# supplies of the new cells
global_connect

write_db $out/global.odb
