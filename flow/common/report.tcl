# Stage reports

# Write slack, the worst paths, the constraint check and utilization of a stage
proc report_stage {stage} {
    global build_dir
    set block [ord::get_db_block]

    # Summarize slack at the loaded corner
    set summary $build_dir/${stage}_timing.txt
    sta::redirect_file_begin $summary
    puts "stage $stage, corner SS, ideal clocks"
    report_wns
    report_tns
    report_worst_slack -max
    report_worst_slack -min
    report_clock_min_period
    puts "max slew violations [sta::max_slew_violation_count]"
    puts "max capacitance violations [sta::max_capacitance_violation_count]"
    sta::redirect_file_end

    # Write the ten worst setup paths, one an endpoint, and the ten worst
    # between registers, for the RTL's owners
    set paths $build_dir/${stage}_paths.txt
    sta::redirect_file_begin $paths
    puts "Ten worst setup paths, $stage, corner SS, ideal clocks\n"
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
        -fields {slew cap fanout input_pins} -format full_clock_expanded -digits 1
    puts "\nTen worst setup paths between registers\n"
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
        -from [all_registers -clock_pins] -to [all_registers -data_pins] \
        -fields {slew cap fanout input_pins} -format full_clock_expanded -digits 1
    sta::redirect_file_end

    # Check the constraints
    set checks $build_dir/${stage}_checks.txt
    sta::redirect_file_begin $checks
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    sta::redirect_file_end

    # Measure utilization: standard cells, taps and macros over the core
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set cell_area 0.0
    set macro_area 0.0
    set cell_count 0
    set vt_counts {L 0 SL 0 R 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![$master isFiller] && ![string match DECAP* [$master getName]]} {
            set cell_area [expr {$cell_area + $area}]
            incr cell_count
            if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
                dict incr vt_counts $vt
            }
        }
    }
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

    set handle [open $summary a]
    puts $handle [format "standard cells %d, %.1f um2" $cell_count [expr {$cell_area / 1e6}]]
    puts $handle [format "macros %.1f um2" [expr {$macro_area / 1e6}]]
    puts $handle [format "core %.1f um2" [expr {$core_area / 1e6}]]
    puts $handle [format "utilization %.2f%%" $utilization]
    dict for {vt count} $vt_counts {
        puts $handle [format "%sVT cells %d (%.1f%%)" $vt $count [expr {100.0 * $count / $cell_count}]]
    }
    close $handle

    set handle [open $summary]
    foreach line [split [string trim [read $handle]] \n] {
        puts "flow: $line"
    }
    close $handle
}
