# Back-end stage reports

# Write slack of both scenes, electrical violations, the worst paths and
# utilization of a stage, and echo the summary to the log
proc report_backend {stage} {
    global build_dir
    set block [ord::get_db_block]

    # Summarize slack and limits
    set summary $build_dir/${stage}_timing.txt
    set handle [open $summary w]
    puts $handle "stage $stage, scenes slow (SS) and fast (FF), propagated clocks"
    foreach scene {slow fast} {
        set object [sta::find_scene $scene]
        set setup [expr {[sta::worst_slack_scene $object max] * 1e12}]
        set hold [expr {[sta::worst_slack_scene $object min] * 1e12}]
        set setup_tns [expr {[sta::total_negative_slack_scene_cmd $object max] * 1e12}]
        set hold_tns [expr {[sta::total_negative_slack_scene_cmd $object min] * 1e12}]
        puts $handle [format "%s: worst setup %.1f ps, setup TNS %.1f ps, worst hold %.1f ps, hold TNS %.1f ps" \
            $scene $setup $setup_tns $hold $hold_tns]
    }
    puts $handle "max slew violations [sta::max_slew_violation_count]"
    puts $handle "max capacitance violations [sta::max_capacitance_violation_count]"
    puts $handle "max fanout violations [sta::max_fanout_violation_count]"

    # Measure utilization: standard cells, taps and macros over the core
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set cell_area 0.0
    set macro_area 0.0
    set cell_count 0
    set fill_count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master isFiller] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
            incr fill_count
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cell_count
        }
    }
    puts $handle [format "standard cells %d, %.1f um2" $cell_count [expr {$cell_area / 1e6}]]
    puts $handle [format "fill cells %d" $fill_count]
    puts $handle [format "utilization %.2f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    close $handle

    # Write the worst setup paths at SS and hold paths at FF
    set paths $build_dir/${stage}_paths.txt
    sta::redirect_file_begin $paths
    puts "Ten worst setup paths, $stage, slow scene\n"
    report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap fanout input_pins} -format full_clock_expanded -digits 1
    puts "\nTen worst hold paths, $stage, fast scene\n"
    report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap fanout input_pins} -format full_clock_expanded -digits 1
    sta::redirect_file_end

    set handle [open $summary]
    foreach line [split [string trim [read $handle]] \n] {
        puts "flow: $line"
    }
    close $handle
}

# Write insertion delay and skew of the tree, overall and at the port registers
proc report_clock_tree {stage inputs outputs} {
    global build_dir
    set file $build_dir/${stage}_clock.txt
    sta::redirect_file_begin $file
    foreach scene {slow fast} {
        puts "\n== $scene scene"
        report_clock_skew -setup -scenes $scene -digits 1
        report_clock_skew -hold -scenes $scene -digits 1
        report_clock_latency -scenes $scene -digits 1
    }
    sta::redirect_file_end

    # Collect the registers at the ports from the timing paths through them
    set port_names {}
    foreach {side ports} [list endpoint [list -from $inputs] startpoint [list -to $outputs]] {
        foreach path [find_timing_paths {*}$ports -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
            set pin [get_property $path $side]
            if {[get_property $pin is_port]} {
                continue
            }
            dict set port_names [get_full_name [get_cells -of_objects $pin]] 1
        }
    }

    # Compare their clock arrival with the mean over all registers
    set handle [open $file a]
    set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
    set all_times {}
    set port_times {}
    dict for {pin corners} $latencies {
        set cell [get_full_name [$pin instance]]
        dict for {corner time} $corners {
            dict lappend all_times $corner $time
            if {[dict exists $port_names $cell]} {
                dict lappend port_times $corner $time
            }
        }
    }
    puts $handle "\n== Clock arrival at the registers, ps"
    dict for {corner times} $all_times {
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set ports [dict get $port_times $corner]
        set line [format "%s: %d registers, mean %.1f, min %.1f, max %.1f; %d port registers, min %.1f, max %.1f, worst off the mean %.1f" \
            $corner [llength $times] [expr {$mean * 1e12}] \
            [expr {[tcl::mathfunc::min {*}$times] * 1e12}] [expr {[tcl::mathfunc::max {*}$times] * 1e12}] \
            [llength $ports] [expr {[tcl::mathfunc::min {*}$ports] * 1e12}] [expr {[tcl::mathfunc::max {*}$ports] * 1e12}] \
            [expr {max(abs([tcl::mathfunc::min {*}$ports] - $mean), abs([tcl::mathfunc::max {*}$ports] - $mean)) * 1e12}]]
        puts $handle $line
        puts "flow: clock $line"
    }

    # Give the macros' own clock arrival
    foreach inst [get_cells -hierarchical *u_macro] {
        set pin [get_pins -of_objects $inst -filter "name == clk"]
        foreach corner {slow fast} {
            set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
            if {[dict exists $arrival clk $corner]} {
                puts $handle [format "macro %s %s: %.1f" [get_full_name $inst] $corner [expr {[dict get $arrival clk $corner] * 1e12}]]
            }
        }
    }
    close $handle
    puts "flow: wrote $file"
}
