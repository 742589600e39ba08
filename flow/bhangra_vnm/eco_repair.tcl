# Top timing repair on the routed database

source flow/bhangra_vnm/setup.tcl
source flow/common/corners.tcl
source flow/common/backend_report.tcl
source flow/common/hold_buffers.tcl
source flow/bhangra_vnm/crossing.tcl
source flow/bhangra_vnm/density.tcl
load_corners

# Time the partitions at FF by their own fast view
read_liberty -corner fast ${block_libs}_FF.lib
set fast_libs [lmap library [get_libs {*_FF_* fakeram_256x64 vnm_partition_FF}] {get_name $library}]
define_scene fast -mode default -liberty $fast_libs

# Repair the detailed route
set repair_name eco
read_stage droute
set_cell_padding
set ::clock_tree_built 1
read_sdc $func_sdc

# Extract the routed wires and time every scene on them. Nets that the
# repair makes or changes are then timed by wire load models (EST-0027), so
# its figures are estimates. Estimating from placement ahead of the SPEF
# stops the repair with EST-0104.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/${repair_name}_routed.spef
foreach scene {slow fast} {
    read_spef -corner $scene $build_dir/${repair_name}_routed.spef
}
set summary [open $build_dir/${repair_name}_timing.txt w]
report_corners ${repair_name}_routed $summary

# Note each cell's master and place and each net's pins, to find the cells
# and nets that the repair touches
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
}
set pins_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

# Repair with the scan enable free, as in the earlier stages
remove_fillers
unset_case_analysis [get_ports scan_en]
global_route -start_incremental

# Take off the hold buffers that setup paths within 150 ps of failing carry
# and no hold path needs. T27's route missed by 210.4 ps through five such
# cells on the update responses into the engine's merge (way0_data[49]),
# whose worst hold path had 449.2 ps of slack at FF. HB cells are weak, so
# the routed wires behind them cost far more than their delay at placement.
# Within 50 ps, T28 kept four HB2xp67 on a path that ended at -428.2 ps
# after the whole top was routed again.
proc hold_cell_loads {block} {
    set loads {}
    foreach inst [$block getInsts] {
        if {[string match HB* [[$inst getMaster] getName]]} {
            dict set loads [$inst getName] [net_pins [[$inst findITerm Y] getNet]]
        }
    }
    return $loads
}
set hold_loads [hold_cell_loads $block]
lassign [remove_spare_hold_buffers 20.0 150.0] found removed
puts "flow: $removed of $found hold buffers on setup paths within 150 ps taken off"

# Give each hold cell that took over a removed buffer's loads a buffer's
# drive. On T25's route an HB2xp67 was left with 11 loads and 1.2 ns of
# slew, which the repair did not see, since the moved loads had no wire.
# Compare the loads themselves: on T33 an HB2xp67 whose one load, a hold
# buffer beside it, was taken off then drove the next gate 116 um away with
# 646 ps of slew, on the worst final path (-139.4 ps).
set swapped 0
dict for {name loads} [hold_cell_loads $block] {
    if {$loads ne [dict get $hold_loads $name]} {
        [$block findInst $name] swapMaster [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
        incr swapped
    }
}
puts "flow: $swapped hold cells with moved loads given a buffer's drive"

# Move the loads that a kept hold buffer delays for nothing to its input net.
# On T30's final database an HB2xp67 that one hold path needed drove eight
# loads with 647 ps of slew, on the worst path (-167.9 ps at SS).
lassign [move_spare_hold_loads 20.0 150.0] changed moved
puts "flow: $moved loads of $changed hold buffers moved ahead of them"

# Split each net of the scan enable's tree whose loads lie on both sides of
# the partition row outside the center column. Cut by location at placement,
# 19 of T29's 563 tree nets took loads of both bands beside the partitions,
# and their BUFx4 drove a wire across them with up to 860 ps of slew at SS
# (T28's sign-off read 1.28 ns at an SE pin). The loads across the row from
# the driver get a BUFx4 of their own beside them, from the driver's input
# net, lowest level first, so that a new buffer's input net is split in its
# turn. Placement now cuts the tree by band, so this finds nothing on a
# newly placed top.
set row_south 1e12
set row_north -1e12
set edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set row_south [expr {min($row_south, [$box yMin])}]
        set row_north [expr {max($row_north, [$box yMax])}]
        lappend edges [list [$box xMin] [$box xMax]]
    }
}
set row_middle [expr {($row_south + $row_north) / 2}]
set column {0 0}
set previous_right ""
foreach edge [lsort -integer -index 0 $edges] {
    lassign $edge left right
    if {$previous_right ne "" && $left - $previous_right > [lindex $column 1] - [lindex $column 0]} {
        set column [list $previous_right $left]
    }
    set previous_right $right
}
proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}
proc in_column {x} {
    global column
    expr {$x >= [lindex $column 0] && $x <= [lindex $column 1]}
}
set tree_nets {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^scan_en_tree(\d+)_} [[$driver getInst] getName] -> level]} {
        dict lappend tree_nets $level $net
    }
}
set split 0
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach level [lsort -integer [dict keys $tree_nets]] {
    foreach net [dict get $tree_nets $level] {
        set driver [$net getFirstOutput]
        lassign [pin_location $driver] driver_x driver_y
        set across {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lassign [pin_location $iterm] x y
            if {($y > $row_middle) != ($driver_y > $row_middle) && !([in_column $x] && [in_column $driver_x])} {
                lappend across [list $x $y $iterm]
            }
        }
        if {![llength $across]} {
            continue
        }
        set name scan_en_split_${repair_name}_$split
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set split_net [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm Y] connect $split_net
        set sum_x 0
        set sum_y 0
        foreach entry $across {
            lassign $entry x y iterm
            $iterm disconnect
            $iterm connect $split_net
            incr sum_x $x
            incr sum_y $y
        }
        $buffer setLocation [expr {$sum_x / [llength $across]}] [expr {$sum_y / [llength $across]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect [[[$driver getInst] findITerm A] getNet]
        incr split
    }
}
puts "flow: $split nets of the scan enable's tree split at the partition row"

# Repair slew with buffers, which the don't-use list keeps from the HB
# cells. On T25's route, with HB cells free, an HB1xp67 became a wire
# repeater and drove 85 fF with 1.6 ns of slew. The eco route that follows
# routes every net again, so the repair keeps a margin below the slew and
# capacitance limits: the second repair of T38 left 353 slew misses in its
# estimate and its route read 373, with one capacitance miss, the band
# register rx_upd_way_free_slot[1] driving 51.5 fF against 46.08 fF.
# Before it, serve the crossings of the partition row that the earlier
# repairs made (flow/bhangra_vnm/crossing.tcl), so that the repair sees
# the far band's loads behind their own buffer.
lassign [serve_crossings crossing_eco_] served from_column moved
puts "flow: $served nets cross the partition row, $from_column of them from the column; $moved loads moved"
repair_design -slew_margin 10 -cap_margin 20
puts "flow: design repaired [clock format [clock seconds] -format %T]"

# Give every new slew buffer a BUFx12f's drive. The repair sizes a new
# buffer for a net that has no wire yet, and on T28's final database a BUFx2
# that it put on a long wire drove 94.3 fF with 400 ps of slew (-428.2 ps).
set strengthened 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]
        && ![string match scan_en_split_* [$inst getName]]} {
        $inst swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
        incr strengthened
    }
}
puts "flow: $strengthened new slew buffers given a BUFx12f's drive"

# Repair setup by sizing, pin swaps and threshold swaps alone, so that every
# net keeps its extracted wire. New buffers and their nets would be timed
# without wire (EST-0027): on T25's route the repair's own hold buffers drove
# long wires that it never saw, and the final database read -830.2 ps.
repair_timing -setup -setup_margin 10 -skip_buffering -skip_gate_cloning -skip_buffer_removal
puts "flow: setup repaired [clock format [clock seconds] -format %T]"

# Pad each hold miss at its endpoint, one BUFx2 at a time beside the
# capturing pin, so the new nets are short and the routed wire ahead of them
# keeps its load. A BUFx2 adds about 20 ps at SS, and a pad goes in only
# while the endpoint keeps 40 ps of setup slack at SS. With HB4xp67
# cells (about 52 ps at SS) the 33 misses of T27's route all had too little
# setup slack, most of them partition outputs that miss by 9.1 ps at SS.
# A partition's input is padded to 10 ps, because flat timing of T28 read its
# registers 4.4 ps worse at FF than the view did. A register behind a
# partition output is padded to 30 ps: on T30, near_data[424] behind
# u_part7 read +5.1 ps here, -11.3 ps in sign-off after the eco route and
# -21.2 ps in flat timing, and those paths are wires with setup to spare.
# Take the endpoints before any pad, since each search can replace the paths
# found before it, and map each to the database by its timing pin. Looked up
# by name, no endpoint of T28 was found, and every miss was declined.
proc worst_slack_at {pin delay args} {
    set slack 1e9
    foreach path [find_timing_paths -path_delay $delay -to $pin {*}$args] {
        set slack [expr {min($slack, [get_property $path slack])}]
    }
    return $slack
}
set padded 0
set pads 0
set declined {}
set micron [$block getDbUnitsPerMicron]
set hold_misses [lmap path [find_timing_paths -path_delay min -slack_max 5.0 -group_path_count 2000 -endpoint_path_count 1] {
    get_property $path endpoint
}]
set partition_inputs [get_pins -of_objects [get_cells u_part*] -filter "direction == input"]
foreach path [find_timing_paths -path_delay min -to $partition_inputs -slack_max 10.0 -group_path_count 2000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {$pin ni $hold_misses} {
        lappend hold_misses $pin
    }
}
set output_targets {}
set partition_outputs [get_pins -of_objects [get_cells u_part*] -filter "direction == output"]
foreach path [find_timing_paths -path_delay min -through $partition_outputs -slack_max 30.0 -group_path_count 2000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    dict set output_targets [get_full_name $pin] 30.0
    if {$pin ni $hold_misses} {
        lappend hold_misses $pin
    }
}
foreach pin $hold_misses {
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    if {$iterm eq "NULL" || $iterm eq ""} {
        lappend declined [get_full_name $pin]
        continue
    }
    set box [$iterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
                      [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
    set target [expr {[[[$iterm getInst] getMaster] isBlock] ? 10.0 : 5.0}]
    if {[dict exists $output_targets [get_full_name $pin]]} {
        set target [dict get $output_targets [get_full_name $pin]]
    }
    set stage 0
    while {[worst_slack_at $pin min] < $target && $stage < 6} {
        set setup [worst_slack_at $pin max -scenes slow]
        if {$setup < 40.0} {
            lappend declined [format "%s (setup %.1f ps)" [get_full_name $pin] $setup]
            break
        }
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -location $location \
            -buffer_name hold_pad_${repair_name}_${padded}_$stage -net_name hold_pad_net_${repair_name}_${padded}_$stage
        incr stage
        incr pads
    }
    if {$stage > 0} {
        incr padded
    }
}
puts "flow: $pads pads at $padded hold endpoints, [llength $declined] declined for setup"
foreach name $declined {
    puts "flow: hold pad declined at $name"
}
report_corners ${repair_name}_repaired $summary
close $summary
sta::redirect_file_append_begin $build_dir/${repair_name}_timing.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -fields {capacitance slew fanout}
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -fields {capacitance slew fanout}
sta::redirect_file_end
puts "flow: max slew violations [sta::max_slew_violation_count]"

# Delay rst_n into the core reset synchronizer by three hold buffers. In
# shift mode the port's hold is timed against the first stage's late clock
# branch, and T16 missed it by 87.9 ps at SS and 50.7 ps at FF. The func
# mode bounds only the wire's maximum delay, so its hold repair never sees
# the path. Each HB4xp67 adds about 52 ps at SS and 29 ps at FF.
set reset_capture [get_pins u_core_reset_sync.stage1*/D]
set location [lmap coordinate [[$block findInst [get_name [get_cells -of_objects $reset_capture]]] getLocation] {
    expr {double($coordinate) / $micron}
}]
foreach stage {0 1 2} {
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins $reset_capture -location $location \
        -buffer_name reset_hold_$stage -net_name reset_hold_net_$stage
}
puts "flow: three hold buffers ahead of [get_full_name $reset_capture]"

# Lock the cells that the repair left alone, so that legalizing moves only
# new and resized cells
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement {50 20}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
report_density ${repair_name}_repair

# Take the wires off every net that has a new, resized or moved cell on it,
# or whose pins changed, as the input net of a removed hold buffer does
set changed_nets {}
set changed_cells 0
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
        dict set changed_nets $name $net
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed_nets [$net getName] $net
        }
    }
}
dict for {name net} $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "flow: $changed_cells cells changed, [dict size $changed_nets] nets to route again"

# Route those nets globally, and save the database for detailed routing in
# a session of its own: with the extracted parasitics still loaded, detailed
# routing grew past 27 GB
global_route -end_incremental -resistance_aware
write_stage ${repair_name}_repair
