# Partition final views and reports

source flow/vnm_partition/setup.tcl
read_stage eco

# Write the database, DEF and netlist before extraction, which drops the
# router's patches
write_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v
puts "flow: wrote $build_dir/final.def and $build_dir/final.v"

# Extract with the platform's rules for the stage report
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc $func_sdc

# Report at SS only. With the FF scene loaded as well, OpenSTA crashed in its
# fanout check once the SPEF was read, and sign-off times every corner anyway.
set summary $build_dir/final_timing.txt
sta::redirect_file_begin $summary
puts "stage final, corner SS, extracted parasitics, propagated clocks"
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
puts "max slew violations [sta::max_slew_violation_count]"
puts "max capacitance violations [sta::max_capacitance_violation_count]"
report_clock_skew -setup -digits 1
sta::redirect_file_end

set handle [open $summary]
foreach line [split [string trim [read $handle]] \n] {
    puts "flow: $line"
}
close $handle
