# Top extraction of the second eco route

source flow/bhangra_vnm/setup.tcl
read_stage eco2

# Write the parasitics for the ECO stage, and leave the database as it is,
# since extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/eco2.spef
puts "flow: wrote $build_dir/eco2.spef"
