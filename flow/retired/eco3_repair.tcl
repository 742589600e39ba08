# Top ECO repair on the second eco route

source flow/bhangra_vnm/setup.tcl
source flow/common/corners.tcl
load_corners

# Time the partitions at FF by their own fast view
read_liberty -corner fast ${block_libs}_FF.lib
set fast_libs [lmap library [get_libs {*_FF_* fakeram_256x64 vnm_partition_FF}] {get_name $library}]
define_scene fast -mode default -liberty $fast_libs

# Time the route by its own extraction, read from the file, so that the
# saved database is the route as it was
read_stage eco2
set ::clock_tree_built 1
read_sdc $func_sdc
foreach scene {slow fast} {
    read_spef -corner $scene $build_dir/eco2.spef
}
set summary [open $build_dir/eco3_timing.txt w]
report_corners eco2_routed $summary

# Note each cell's master and place and each net's pins
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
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
remove_fillers
global_route -start_incremental

# Find the partition row and the center column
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
set column {0 0}
set previous_right ""
foreach edge [lsort -integer -index 0 $edges] {
    lassign $edge left right
    if {$previous_right ne "" && $left - $previous_right > [lindex $column 1] - [lindex $column 0]} {
        set column [list $previous_right $left]
    }
    set previous_right $right
}
set core [$block getCoreArea]
set band_middle [dict create north [expr {($row_north + [$core yMax]) / 2}] south [expr {([$core yMin] + $row_south) / 2}]]
proc in_column {x} {
    global column
    expr {$x >= [lindex $column 0] && $x <= [lindex $column 1]}
}
proc band_of {y} {
    global row_south row_north
    expr {$y > $row_north ? "north" : ($y < $row_south ? "south" : "row")}
}
proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}
puts [format "flow: center column %.1f to %.1f um, partition row %.1f to %.1f um" \
    [expr {[lindex $column 0] / double($micron)}] [expr {[lindex $column 1] / double($micron)}] \
    [expr {$row_south / double($micron)}] [expr {$row_north / double($micron)}]]

# Find the nets that a band drives across the partition row outside the
# column, with slew near the limit at a load in the far band. Over a
# partition no repeater can stand, and on T34's final database the update
# requests reached the RX repeaters from a BUFx24 in the north band with up
# to 754 ps of slew (308 pins over the limit at SS). Each such net is served
# from the column where its buffers lead back to a driver there, and
# otherwise from its own driver: that net will feed a buffer of its own in
# the far band.
set slew_bound 290.0
set crossings {}
set no_source {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
        continue
    }
    lassign [pin_location $driver] driver_x driver_y
    set near [band_of $driver_y]
    if {$near eq "row"} {
        continue
    }
    set far [expr {$near eq "north" ? "south" : "north"}]
    set loads {}
    set outside [expr {![in_column $driver_x]}]
    set blocked 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set blocked 1
            continue
        }
        lassign [pin_location $iterm] x y
        if {[band_of $y] eq $far} {
            lappend loads $iterm
            set outside [expr {$outside || ![in_column $x]}]
        }
    }
    if {$blocked || ![llength $loads] || !$outside} {
        continue
    }
    set slew 0.0
    foreach iterm $loads {
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {![llength $pin]} {
            error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    if {$slew < $slew_bound} {
        continue
    }
    set source $net
    set inst [$driver getInst]
    while {![in_column [lindex [$inst getLocation] 0]]} {
        if {![string match BUF* [[$inst getMaster] getName]]} {
            set source ""
            break
        }
        set source [[$inst findITerm A] getNet]
        set upstream [$source getFirstOutput]
        if {$upstream eq "NULL" || [[[$upstream getInst] getMaster] isBlock]} {
            set source ""
            break
        }
        set inst [$upstream getInst]
    }
    if {$source eq ""} {
        lappend no_source [$net getName]
        set source $net
    }
    lappend crossings [list $net $source $far $loads]
}
puts "flow: [llength $crossings] nets cross the partition row outside the column with more than $slew_bound ps of slew, [llength $no_source] of them fed at their driver"
set crossing_nets [lmap entry $crossings {[lindex $entry 0] getName}]

# Delay the clock of a register that misses setup, where the paths that it
# launches have the time to spare, one BUFx2 on its clock pin at a time
# while its data input keeps its hold at FF. The error logs and the engine's
# victim data launch nothing near its limit (169 ps and more of setup slack
# on T34). A scan input that then misses hold gets BUFx2 pads of its own,
# since its setup has the shift period to spare. Paths through a net served
# from the column below are left to that change.
set skew_target 15.0
set hold_target 10.0
set skewed {}
set skew_declined {}
set skew_seen {}
proc cell_pin {cell port} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq $port} {
            return $pin
        }
    }
    error "no pin $port on [get_full_name $cell]"
}
proc pin_slack {pin delay scene} {
    set slack 1e9
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -to $pin -group_path_count 1] {
        set slack [expr {min($slack, [get_property $path slack])}]
    }
    return $slack
}
# Take each miss's endpoint, slack and nets before any other search, since
# a new search or a change of case analysis frees the paths found before it
set_case_analysis 0 [get_ports scan_en]
set misses {}
foreach path [find_timing_paths -path_delay max -scenes slow -slack_max 0.0 -group_path_count 5000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {[get_property $end is_port]} {
        continue
    }
    set nets {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
            set db_pin [lindex [sta::sta_to_db_pin $pin] 0]
            if {$db_pin ne "" && $db_pin ne "NULL" && [$db_pin getNet] ne "NULL"} {
                lappend nets [[$db_pin getNet] getName]
            }
        }
    }
    lappend misses [list [get_full_name [get_cells -of_objects $end]] [get_property $path slack] $nets]
}
unset_case_analysis [get_ports scan_en]
foreach miss $misses {
    lassign $miss name slack nets
    set cell [get_cells $name]
    set inst [sta::sta_to_db_inst $cell]
    if {[dict exists $skewed $name] || [dict exists $skew_seen $name]} {
        continue
    }
    dict set skew_seen $name 1
    set through ""
    foreach net $nets {
        if {$net in $crossing_nets} {
            set through $net
        }
    }
    if {$through ne ""} {
        lappend skew_declined "$name (through $through)"
        continue
    }
    set clock_pins [get_pins -quiet $name/CLK]
    if {[[$inst getMaster] isBlock] || ![llength $clock_pins]} {
        lappend skew_declined "$name (no register clock pin)"
        continue
    }
    set launched 1e9
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "output"} {
            foreach launch [find_timing_paths -path_delay max -scenes slow -through $pin -group_path_count 1] {
                set launched [expr {min($launched, [get_property $launch slack])}]
            }
        }
    }
    set data_pin [cell_pin $cell D]
    set scan_pin [cell_pin $cell SI]
    if {$launched < $skew_target - $slack + 60.0 || [pin_slack $data_pin min fast] < $hold_target + 5.0} {
        lappend skew_declined [format "%s (launch slack %.1f ps, hold at D %.1f ps)" $name $launched [pin_slack $data_pin min fast]]
        continue
    }
    set location [lmap coordinate [$inst getLocation] {expr {double($coordinate) / $micron}}]
    set stages {}
    while {[pin_slack $data_pin max slow] < $skew_target && [llength $stages] < 10} {
        set buffer clock_skew_[llength [dict keys $skewed]]_[llength $stages]_
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [cell_pin $cell CLK] -location $location \
            -buffer_name $buffer -net_name ${buffer}net
        lappend stages $buffer
        if {[pin_slack $data_pin min fast] < $hold_target} {
            remove_buffers [get_cells [lindex $stages end]*]
            set stages [lrange $stages 0 end-1]
            break
        }
    }
    set pads 0
    while {[llength $stages] && [pin_slack $scan_pin min fast] < $hold_target && $pads < 6} {
        set buffer scan_hold_pad_[llength [dict keys $skewed]]_${pads}_
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $scan_pin -location $location \
            -buffer_name $buffer -net_name ${buffer}net
        incr pads
    }
    dict set skewed $name [list $cell [llength $stages] $pads]
}
set clock_buffers 0
set scan_pads 0
dict for {name entry} $skewed {
    lassign $entry cell stages pads
    incr clock_buffers $stages
    incr scan_pads $pads
    puts [format "flow: %s clock later by %d BUFx2, %d scan pads: setup %.1f ps, hold at D %.1f ps, at SI %.1f ps" \
        $name $stages $pads [pin_slack [cell_pin $cell D] max slow] [pin_slack [cell_pin $cell D] min fast] \
        [pin_slack [cell_pin $cell SI] min fast]]
}
puts "flow: [dict size $skewed] registers given a later clock by $clock_buffers buffers, $scan_pads scan input pads, [llength $skew_declined] declined"
foreach entry $skew_declined {
    puts "flow: later clock declined at $entry"
}

# Serve each crossing net's far loads from its source: a BUFx12f in the far
# band at the source driver's x, then a BUFx12f every 100 um along the band
# toward the loads, each load taken from the last buffer short of it
set spacing [expr {100 * $micron}]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set served 0
set band_buffers 0
foreach entry $crossings {
    lassign $entry net source far loads
    set source_x [lindex [pin_location [$source getFirstOutput]] 0]
    set y [dict get $band_middle $far]
    set name band_feed_$served
    set feed [odb::dbInst_create $block $buffer_master $name]
    [$feed findITerm A] connect $source
    $feed setLocation $source_x $y
    $feed setPlacementStatus PLACED
    incr band_buffers
    foreach side {-1 1} {
        set side_loads {}
        foreach iterm $loads {
            set offset [expr {([lindex [pin_location $iterm] 0] - $source_x) * $side}]
            if {$offset > 0 || ($side == 1 && $offset == 0)} {
                lappend side_loads [list $offset $iterm]
            }
        }
        if {![llength $side_loads]} {
            continue
        }
        set drivers [list $feed]
        set reach [lindex [lsort -integer -index 0 $side_loads] end 0]
        for {set step 1} {$step * $spacing < $reach} {incr step} {
            set repeater [odb::dbInst_create $block $buffer_master ${name}_${side}_$step]
            set link [odb::dbNet_create $block ${name}_${side}_${step}_net]
            set upstream [[[lindex $drivers end] findITerm Y] getNet]
            if {$upstream eq "NULL"} {
                set upstream [odb::dbNet_create $block ${name}_[expr {$side}]_[expr {$step - 1}]_out]
                [[lindex $drivers end] findITerm Y] connect $upstream
            }
            [$repeater findITerm A] connect $upstream
            $repeater setLocation [expr {$source_x + $side * $step * $spacing}] $y
            $repeater setPlacementStatus PLACED
            lappend drivers $repeater
            incr band_buffers
        }
        foreach load $side_loads {
            lassign $load offset iterm
            set driver [lindex $drivers [expr {min([llength $drivers] - 1, $offset / $spacing)}]]
            set output [[$driver findITerm Y] getNet]
            if {$output eq "NULL"} {
                set output [odb::dbNet_create $block [$driver getName]_out]
                [$driver findITerm Y] connect $output
            }
            $iterm disconnect
            $iterm connect $output
        }
    }
    incr served
}
puts "flow: $served crossing nets served in the far band by $band_buffers buffers"

# Time the edits. The new nets have no wire yet, so paths through them are
# estimates until the final stage's extraction.
report_corners eco3_edited $summary
close $summary
sta::redirect_file_append_begin $build_dir/eco3_timing.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end
sta::redirect_file_end

# Legalize the new cells with every other cell locked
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

# Take the wires off the nets whose pins changed or that touch a new cell,
# route them on incremental global routes, and save the database for the
# eco route. Routed in this session with every other wire kept, the router
# stopped at a scan enable pin 500 um from any change with DRT-1231 (no
# access point), with or without its own pin access step.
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
global_route -end_incremental -resistance_aware
write_stage eco3_repair
