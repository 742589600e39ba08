# Top final views and reports

source flow/bhangra_vnm/setup.tcl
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

# Report at SS only, as the partition does: with the FF scene loaded as well,
# OpenSTA crashed in its fanout check once the SPEF was read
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

# Give each partition's register arrival, its clk pin plus the view's
# latency, beside the mean of the top's registers
set registers {}
dict for {pin scenes} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    lappend registers [lindex [dict values $scenes] 0]
}
set mean [expr {1e12 * [tcl::mathop::+ {*}$registers] / [llength $registers]}]
set handle [open ${block_libs}_SS.lib]
regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*.\s*values\("([0-9.]+)"} [read $handle] -> early
seek $handle 0
regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*.\s*values\("([0-9.]+)"} [read $handle] -> late
close $handle
set handle [open $summary a]
puts $handle [format "top registers: mean clock arrival %.1f ps" $mean]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set arrival [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/clk] vertices] 0] rise]
        set inside [expr {1e12 * [lindex [dict values [dict get $arrival clk]] 0] + ($early + $late) / 2.0}]
        puts $handle [format "%s registers: clock arrival %.1f ps, off the top's mean %+.1f ps" \
            [$inst getName] $inside [expr {$inside - $mean}]]
    }
}
close $handle

set handle [open $summary]
foreach line [split [string trim [read $handle]] \n] {
    puts "flow: $line"
}
close $handle
