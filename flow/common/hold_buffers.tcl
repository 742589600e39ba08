# Spare hold buffers

# Take off every hold buffer on a setup path with less slack than the limit
# (ps, failing paths by default) whose worst hold path has more slack than
# the buffer's own delay and the margin (ps), and return the counts found and
# taken off. Setup paths are found in the functional mode, hold paths with
# the scan enable free. The resizer's own buffer
# removal declines these cells (RSZ-0097), so the netlist is edited here: the
# buffer's loads move to its input net.
proc remove_spare_hold_buffers {margin {limit 0.0}} {
    set block [ord::get_db_block]

    # Collect the hold buffers on setup paths below the limit
    set_case_analysis 0 [get_ports scan_en]
    set candidates {}
    foreach path [find_timing_paths -path_delay max -slack_max $limit -group_path_count 5000 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set name [get_name [get_cells -of_objects $pin]]
            if {[string match hold* $name] && [get_property $pin direction] eq "output"} {
                dict set candidates $name 1
            }
        }
    }
    unset_case_analysis [get_ports scan_en]

    # Judge each against its worst hold path as the netlist stands
    set removed 0
    foreach name [dict keys $candidates] {
        set inst [$block findInst $name]
        set input [get_pins $name/A]
        set output [get_pins $name/Y]
        set delay 0.0
        foreach edge {rise fall} {
            set delay [expr {max($delay, [get_property $output arrival_max_$edge] - [get_property $input arrival_max_$edge])}]
        }
        set hold 1e9
        foreach path [find_timing_paths -path_delay min -through $output -group_path_count 1 -endpoint_path_count 1] {
            set hold [expr {min($hold, [get_property $path slack])}]
        }
        set input_net [[$inst findITerm A] getNet]
        set output_net [[$inst findITerm Y] getNet]
        if {$hold <= $delay + $margin || [llength [$output_net getBTerms]] > 0} {
            continue
        }

        # Move the loads to the input net
        set loads [lmap iterm [$output_net getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }]
        [$inst findITerm A] disconnect
        [$inst findITerm Y] disconnect
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $input_net
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
        incr removed
    }
    return [list [dict size $candidates] $removed]
}

# Move each load of a hold buffer on a setup path below the limit (ps) to the
# buffer's input net where the worst hold path through that load has more
# slack than the buffer's delay and the margin (ps), and return the counts of
# buffers changed and loads moved. A hold buffer that only some of its loads
# need stays, but drives only those.
proc move_spare_hold_loads {margin {limit 0.0}} {
    set block [ord::get_db_block]

    # Collect the hold buffers with more than one load on setup paths below
    # the limit
    set_case_analysis 0 [get_ports scan_en]
    set candidates {}
    foreach path [find_timing_paths -path_delay max -slack_max $limit -group_path_count 5000 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set name [get_name [get_cells -of_objects $pin]]
            if {[string match hold* $name] && [get_property $pin direction] eq "output"} {
                dict set candidates $name 1
            }
        }
    }
    unset_case_analysis [get_ports scan_en]

    # Judge each load against its worst hold path
    set changed 0
    set moved 0
    foreach name [dict keys $candidates] {
        set inst [$block findInst $name]
        set output_net [[$inst findITerm Y] getNet]
        set loads [lmap iterm [$output_net getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }]
        if {[llength $loads] < 2 || [llength [$output_net getBTerms]] > 0} {
            continue
        }
        set input [get_pins $name/A]
        set output [get_pins $name/Y]
        set delay 0.0
        foreach edge {rise fall} {
            set delay [expr {max($delay, [get_property $output arrival_max_$edge] - [get_property $input arrival_max_$edge])}]
        }
        set spare {}
        foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
            set iterm [lindex [sta::sta_to_db_pin $pin] 0]
            set hold 1e9
            foreach path [find_timing_paths -path_delay min -through $pin -group_path_count 1 -endpoint_path_count 1] {
                set hold [expr {min($hold, [get_property $path slack])}]
            }
            if {$hold > $delay + $margin} {
                lappend spare $iterm
            }
        }
        if {![llength $spare] || [llength $spare] == [llength $loads]} {
            continue
        }
        set input_net [[$inst findITerm A] getNet]
        foreach iterm $spare {
            $iterm disconnect
            $iterm connect $input_net
        }
        incr changed
        incr moved [llength $spare]
    }
    return [list $changed $moved]
}
