# Parasitics of a routed stage

source flow/lib/platform.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
set out build/$block_name/$::env(STAGE)

# Extract in a session that writes no database, because extraction drops the
# router's patches from the database that it reads.
read_db $out/$design.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$design.spef
puts "extract: wrote $out/$design.spef"
