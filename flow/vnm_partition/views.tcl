# Partition views for the top

source flow/vnm_partition/setup.tcl
read_stage final
read_spef $build_dir/final.spef

# Time the views on the built tree and without a driving cell, which
# write_timing_model would count into every arc through the clock port.
# CORNER picks the Liberty of this session. With a second corner loaded, the
# fast view would get the slow clock-to-output and hide hold misses at the top.
set ::clock_tree_built 1
read_sdc $build_dir/views.sdc

set view_dir $build_dir/views
file mkdir $view_dir
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
puts "flow: wrote $view_dir/${design}_$corner.lib"

# Report the clock latency that the view carries to the top
report_clock_latency -digits 1
puts [format "flow: %s mean register clock arrival %.1f ps" $corner [mean_clock_arrival clk]]

# Write the abstract once, from the slow session
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    puts "flow: wrote $view_dir/$design.lef"
}
