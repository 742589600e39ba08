# Partition views for the top

source flow/vnm_partition/setup.tcl
read_stage place

# Time the views without a driving cell, which write_timing_model would count
# into every arc through the clock port. CORNER picks the Liberty of this session.
read_sdc $build_dir/views.sdc
estimate_parasitics -placement

set view_dir $build_dir/views
file mkdir $view_dir
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
puts "flow: wrote $view_dir/${design}_$corner.lib"

# Write the abstract once, from the slow session
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    puts "flow: wrote $view_dir/$design.lef"
}
