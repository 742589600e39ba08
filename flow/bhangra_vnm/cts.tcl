# Top clock tree

source flow/bhangra_vnm/setup.tcl
source flow/common/corners.tcl
source flow/common/backend_report.tcl
source flow/bhangra_vnm/restitch.tcl
source flow/common/hold_buffers.tcl
source flow/bhangra_vnm/density.tcl
load_corners

# Time the partitions at FF by their own fast view. load_corners leaves the
# slow view in the fast scene, whose clock-to-output would hide hold misses.
read_liberty -corner fast ${block_libs}_FF.lib
define_scene fast -mode default -liberty [lmap library [get_libs {*_FF_* fakeram_256x64 vnm_partition_FF}] {get_name $library}]

read_stage place
set_cell_padding
read_sdc $func_sdc

# Price clock wires as M5, the layer the trunks are routed on
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set buffer_cell BUFx12_ASAP7_75t_L
set delay_cell BUFx2_ASAP7_75t_L

# Place a clock buffer at a location in um, fed from a net, and return it
proc clock_buffer {name input_net x y} {
    global block buffer_cell
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] clkbuf_$name]
    set output [odb::dbNet_create $block clknet_$name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Give the center of a pin in um
proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Find the registers at the lookup ports from the timing paths through them
proc port_registers {} {
    set inputs [get_ports -filter "direction == input" {tx* rx*}]
    set outputs [get_ports -filter "direction == output" {tx* rx*}]
    set cells {}
    foreach {side ports} [list endpoint [list -from $inputs] startpoint [list -to $outputs]] {
        foreach path [find_timing_paths {*}$ports -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
            set pin [get_property $path $side]
            if {![get_property $pin is_port]} {
                dict set cells [get_full_name [get_cells -of_objects $pin]] 1
            }
        }
    }
    return $cells
}

# Sort the clock pins: the partitions, the port registers (or the clock gates
# in front of them) and every other sink
set partition_pins {}
set partition_rows {}
set partition_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend partition_pins [$inst findITerm clk]
        set box [$inst getBBox]
        set partition_rows [list [expr {[$box yMin] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
        lappend partition_edges [expr {[$box xMin] / 1000.0}] [expr {[$box xMax] / 1000.0}]
    }
}
set port_cells [port_registers]
set port_pins {}
foreach name [dict keys $port_cells] {
    set iterm [[sta::sta_to_db_inst [get_cells $name]] findITerm CLK]
    set net [$iterm getNet]
    if {$net eq $clock_net} {
        dict set port_pins $iterm 1
        continue
    }
    foreach gate [$net getITerms] {
        if {[$gate isOutputSignal] && [string match ICG* [[[$gate getInst] getMaster] getName]]} {
            set gate_clock [[$gate getInst] findITerm CLK]
            if {[$gate_clock getNet] eq $clock_net} {
                dict set port_pins $gate_clock 1
            }
        }
    }
}
set other_pins {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && $iterm ni $partition_pins && ![dict exists $port_pins $iterm]} {
        lappend other_pins $iterm
    }
}
foreach iterm [$clock_net getITerms] {
    $iterm disconnect
}
puts "flow: clock sinks: [llength $partition_pins] partitions, [dict size $port_pins] pins of\
    [dict size $port_cells] port registers, [llength $other_pins] others"

# Put the root buffer at the top of the center column, in the north band
# where clk enters, and run trunks from it: east and west along the north
# band, down the column, and east and west along the south band. A repeater
# every 88 um is a tap for the sinks around it.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / 1000.0}]
set core_right [expr {[$core xMax] / 1000.0}]
set middle_x [expr {($core_left + $core_right) / 2.0}]
set north_y [expr {([lindex $partition_rows 1] + [$core yMax] / 1000.0) / 2.0}]
set south_y [expr {([$core yMin] / 1000.0 + [lindex $partition_rows 0]) / 2.0}]
set pitch 88.0
set root [clock_buffer root $clock_net $middle_x $north_y]
set root_net [[$root findITerm Y] getNet]
set trunk_nets [dict create north_0 $root_net]
set taps [dict create north_0 [list $middle_x $north_y $root_net]]

# Add a trunk repeater that is also a tap
proc trunk_stage {name input_net x y} {
    global trunk_nets taps
    set net [[[clock_buffer trunk_$name $input_net $x $y] findITerm Y] getNet]
    dict set trunk_nets $name $net
    dict set taps $name [list $x $y $net]
    return $net
}
set net $root_net
set steps [expr {int(ceil(($north_y - $south_y) / $pitch))}]
for {set step 1} {$step <= $steps} {incr step} {
    set y [expr {$north_y - ($north_y - $south_y) * $step / $steps}]
    set net [trunk_stage [expr {$step == $steps ? "south_0" : "column_$step"}] $net $middle_x $y]
}
foreach {band y} [list north $north_y south $south_y] {
    foreach {side sign} {west -1 east 1} {
        set net [dict get $trunk_nets ${band}_0]
        for {set index 1} {abs($index * $pitch) < $middle_x - $core_left - 10.0} {incr index} {
            set net [trunk_stage ${band}_${side}_$index $net [expr {$middle_x + $sign * $index * $pitch}] $y]
        }
    }
}

# Feed the center column's taps from one buffer in the column, so that the
# delay which brings them level with the partitions is put ahead of it once
# and shared. Each tap with a delay chain of its own left some 470 ps of
# unshared clock path on both ends of every path between two taps, and the
# 5% derate on it made most of the 10,581 hold buffers of T13.
set center_buffer [clock_buffer center $root_net $middle_x [expr {($north_y + $south_y) / 2.0}]]
set center_net [[$center_buffer findITerm Y] getNet]
proc center_tap {name} {
    return [expr {$name in {north_0 south_0} || [string match column_* $name]}]
}

# Hang every other sink on its nearest tap, through a buffer of the tap's
# own, so that the tap's delay can be set apart from the trunk's. The clock
# gates get a second buffer, because the tree builder does not balance a
# gate's branch against the flops beside it on a listed net, and the gated
# flops came 100 ps after the others at FF.
# Hang every sink inside the center column on a column tap, so that the
# column's registers share the center buffer's delay. On the trunk's taps
# at 88 um, the update engine's registers at the column's edges hung on
# north_west_1 with 27 delay stages of their own, and a path between the
# two taps missed by 97.4 ps after global routing (run T23).
set column_left $core_left
set column_right $core_right
foreach edge $partition_edges {
    if {$edge <= $middle_x} {
        set column_left [expr {max($column_left, $edge)}]
    } else {
        set column_right [expr {min($column_right, $edge)}]
    }
}
set sink_buffers {}
foreach iterm $other_pins {
    lassign [pin_center $iterm] x y
    set in_column [expr {$x > $column_left && $x < $column_right}]
    set best ""
    set best_distance 1e9
    dict for {name entry} $taps {
        if {$in_column && ![center_tap $name]} {
            continue
        }
        set distance [expr {abs($x - [lindex $entry 0]) + abs($y - [lindex $entry 1])}]
        if {$distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gates" : "tap"}]
    if {![dict exists $sink_buffers clkbuf_${kind}_$best]} {
        lassign [dict get $taps $best] tap_x tap_y tap_net
        if {[center_tap $best]} {
            set tap_net $center_net
        }
        dict set sink_buffers clkbuf_${kind}_$best \
            [clock_buffer ${kind}_$best $tap_net $tap_x [expr {$tap_y + ($kind eq "tap" ? -1.0 : 1.0)}]]
    }
    $iterm connect [[[dict get $sink_buffers clkbuf_${kind}_$best] findITerm Y] getNet]
}

# Hang the port registers and their clock gates on a subtree of their own
# from the center buffer
set x_sum 0.0
foreach iterm [dict keys $port_pins] {
    set x_sum [expr {$x_sum + [lindex [pin_center $iterm] 0]}]
}
set port_x [expr {$x_sum / [dict size $port_pins]}]
foreach kind {ports port_gates} {
    dict set sink_buffers clkbuf_$kind [clock_buffer $kind $center_net $port_x [expr {$north_y - 2.0}]]
}
foreach iterm [dict keys $port_pins] {
    set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "port_gates" : "ports"}]
    $iterm connect [[[dict get $sink_buffers clkbuf_$kind] findITerm Y] getNet]
}

# Drive each partition's clk pin by a buffer of its own from the north trunk
# net nearest it, ahead of the taps' buffers, since its own tree adds the
# view's latency
set partition_buffers {}
foreach iterm $partition_pins {
    lassign [pin_center $iterm] x y
    set best ""
    set best_distance 1e9
    dict for {name net} $trunk_nets {
        if {[string match north_* $name]} {
            set distance [expr {abs($x - [lindex [dict get $taps $name] 0])}]
            if {$distance < $best_distance} {
                set best $name
                set best_distance $distance
            }
        }
    }
    set name [[$iterm getInst] getName]
    set buffer [clock_buffer $name [dict get $trunk_nets $best] $x [expr {$y + 2.0}]]
    $iterm connect [[$buffer findITerm Y] getNet]
    dict set partition_buffers $name $buffer
    puts [format "flow: %s/clk from trunk net %s, %.1f um along the band" $name \
        [[dict get $trunk_nets $best] getName] $best_distance]
}
puts "flow: [dict size $taps] taps, [dict size $trunk_nets] trunk nets"

# Build the local trees below the taps, the port subtree and the clock
# gates, and the APB clock's tree. Listed nets keep the trunks as they are.
set tree_nets [concat [lmap buffer [dict values $sink_buffers] {[[$buffer findITerm Y] getNet] getName}] \
    [[[$block findBTerm apb_pclk] getNet] getName]]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
# The local trees take no wider wiring. With the tree builder's rule on its
# 1,032 nets, global routing spent its overflow rounds taking the rule off
# again, a few nets at a time, in the crowded center column.
clock_tree_synthesis \
    -clk_nets [join $tree_nets " "] \
    -apply_ndr none \
    -buf_list $buffer_cell \
    -root_buf $buffer_cell \
    -sink_clustering_enable

# Buffer the long clock wires that the listed nets leave, the APB clock's
# from its pin on the west edge among them
repair_clock_nets

# Give APB clock sinks far from their leaf buffer a buffer beside them. The
# tree builder hung both flops of the APB reset synchronizer on a leaf buffer
# 100 um away, and their clock slew read 76 ps at TT against 60 (run T19).
# The APB clock has no partner to balance against, so the extra stage costs
# nothing.
set apb_nets [list [[$block findBTerm apb_pclk] getNet]]
set apb_leaf_index 0
while {[llength $apb_nets]} {
    set net [lindex $apb_nets 0]
    set apb_nets [lrange $apb_nets 1 end]
    set driver [$net getFirstOutput]
    set far {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend apb_nets [[$inst findITerm Y] getNet]
        } elseif {$driver ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
            lassign [pin_center $iterm] x y
            lassign [pin_center $driver] driver_x driver_y
            if {abs($x - $driver_x) + abs($y - $driver_y) > 40.0} {
                lappend far $iterm
            }
        }
    }
    if {[llength $far]} {
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $far {
            lassign [pin_center $iterm] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L \
            -load_pins [lmap iterm $far {get_pins [[$iterm getInst] getName]/CLK}] \
            -location [list [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]] \
            -buffer_name clkbuf_apb_leaf_$apb_leaf_index -net_name clknet_apb_leaf_$apb_leaf_index
        [[lindex $far 0] getNet] setSigType CLOCK
        puts [format "flow: clkbuf_apb_leaf_%d drives %d APB clock sinks that were over 40 um from %s" \
            $apb_leaf_index [llength $far] [[$driver getInst] getName]]
        incr apb_leaf_index
    }
}

# Legalize the tree buffers
detailed_placement -max_displacement {200 70}
estimate_parasitics -placement

# Read the constraints again on the built tree, so that the port budgets count
# from the registers' mean clock arrival. The first port delays have no
# reference pin and are removed first, because a second read adds to them.
set ::clock_tree_built 1
foreach clock {clk apb_pclk} {
    unset_input_delay -clock $clock [all_inputs]
    unset_output_delay -clock $clock [all_outputs]
}
read_sdc $func_sdc
estimate_parasitics -placement

# Read a partition view's clock latency: midway between its early and late
# clock tree paths, which is within 2 ps of the partition's mean register
# arrival at SS
proc view_latency {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach side {min max} {
        if {![regexp "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\"" \
                $text -> value($side)]} {
            error "$file has no $side clock tree path"
        }
    }
    if {$value(min) <= 0.0} {
        error "$file has no clock tree in its latency: write the views from the routed partition"
    }
    return [expr {($value(min) + $value(max)) / 2.0}]
}
set view_latencies [dict create slow [view_latency ${block_libs}_SS.lib] fast [view_latency ${block_libs}_FF.lib]]
puts [format "flow: partition view latency %.1f ps at SS, %.1f ps at FF" \
    [dict get $view_latencies slow] [dict get $view_latencies fast]]

# Name the group above each clk register: the nearest of the given buffers
# or clock gates on its clock path
proc map_groups {stops} {
    global groups
    set groups {}
    dict for {pin scenes} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        set net [[[sta::sta_to_db_inst [$pin instance]] findITerm CLK] getNet]
        set group ""
        for {set depth 0} {$group eq ""} {incr depth} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || $depth > 40} {
                error "no tap above [get_full_name $pin]"
            }
            set inst [$driver getInst]
            if {[dict exists $stops [$inst getName]]} {
                set group [$inst getName]
            } else {
                set net [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet]
            }
        }
        dict set groups $pin $group
    }
}
map_groups $sink_buffers

# Mean clock arrival of each group of registers and of each partition's
# registers (its clk pin and the view's latency), and of all registers
# together, in ps a scene
proc group_arrivals {} {
    global groups partition_pins view_latencies
    set times {}
    dict for {pin scenes} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        dict for {scene time} $scenes {
            dict lappend times [dict get $groups $pin] $scene [expr {1e12 * $time}]
            dict lappend times registers $scene [expr {1e12 * $time}]
        }
    }
    set means {}
    dict for {group values} $times {
        foreach scene {slow fast} {
            set list [lmap {key value} $values {if {$key ne $scene} continue; set value}]
            dict set means $group $scene [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
        }
    }
    foreach iterm $partition_pins {
        set name [[$iterm getInst] getName]
        set arrival [::clock_arrival::at_vertex [lindex [[get_pins $name/clk] vertices] 0] rise]
        foreach scene {slow fast} {
            dict set means $name $scene [expr {1e12 * [dict get $arrival clk $scene] + [dict get $view_latencies $scene]}]
        }
    }
    return $means
}

# Put delay stages between each given buffer and its loads, a count each
set delay_index 0
proc insert_delays {counts} {
    global delay_cell delay_index
    dict for {buffer count} $counts {
        set output [$buffer getFirstOutput]
        lassign [pin_center $output] x y
        for {set index 0} {$index < $count} {incr index} {
            set net [$output getNet]
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                }
            }
            insert_buffer -buffer_cell $delay_cell -load_pins $loads -location [list $x $y] \
                -buffer_name clkdelay_$delay_index -net_name clknet_delay_$delay_index
            incr delay_index
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    [[[$iterm getInst] findITerm Y] getNet] setSigType CLOCK
                }
            }
        }
    }
    estimate_parasitics -placement
}

# Delay each early group by whole stages so that it comes nearest its
# targets, a group with a target at FF as well for the least squared error
# of both scenes. The step is measured on the second stage, because the
# first one also takes the wire off its driver and adds less: taken from the
# first, the step came out a third of the true one, and the groups overshot
# by hundreds of ps.
proc balance_groups {buffers targets} {
    set counts {}
    set total 0
    set arrivals [group_arrivals]
    for {set stage 0} {$stage < 2} {incr stage} {
        set more {}
        dict for {name buffer} $buffers {
            if {$stage > 0 && ![dict exists $counts $buffer]} {
                continue
            }
            if {[dict get $targets $name slow] - [dict get $arrivals $name slow] >= 10.0} {
                dict set more $buffer 1
                dict incr counts $buffer
                incr total
            }
        }
        insert_delays $more
        set arrivals [group_arrivals]
        if {$stage == 0} {
            set first $arrivals
        }
    }
    for {set round 0} {$round < 2} {incr round} {
        set now [group_arrivals]
        set more {}
        dict for {name buffer} $buffers {
            if {![dict exists $counts $buffer] || [dict get $counts $buffer] < 2} {
                continue
            }
            set stages [expr {[dict get $counts $buffer] - 1}]
            set numerator 0.0
            set denominator 0.0
            dict for {scene target} [dict get $targets $name] {
                set step [expr {max(3.0, ([dict get $now $name $scene] - [dict get $first $name $scene]) / $stages)}]
                set numerator [expr {$numerator + $step * ($target - [dict get $now $name $scene])}]
                set denominator [expr {$denominator + $step * $step}]
            }
            set count [expr {int(round($numerator / $denominator))}]
            if {$count > 0} {
                dict set more $buffer $count
                dict incr counts $buffer $count
                incr total $count
            }
        }
        if {[dict size $more] == 0} {
            break
        }
        insert_delays $more
    }
    return $total
}

# Put delay stages between a buffer's input and its driver, beside the buffer
proc delay_input {buffer count} {
    global delay_cell delay_index
    set input [$buffer findITerm A]
    lassign [pin_center $input] x y
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [$buffer getName]/A] -location [list $x $y] \
            -buffer_name clkdelay_center_$delay_index -net_name clknet_delay_center_$delay_index
        incr delay_index
        [$input getNet] setSigType CLOCK
    }
    estimate_parasitics -placement
}

# Target the taps and the port subtree at SS to the latest of them, allowing
# the latest partition to sit 15 ps ahead there
set before [group_arrivals]
set target 0.0
set register_buffers {}
dict for {name buffer} $sink_buffers {
    if {[dict exists $before $name]} {
        set target [expr {max($target, [dict get $before $name slow])}]
        dict set register_buffers $name $buffer
    }
}
foreach iterm $partition_pins {
    set target [expr {max($target, [dict get $before [[$iterm getInst] getName] slow] + 15.0)}]
}

# Delay the center buffer by whole stages until its earliest group is within
# 20 ps of the target. The step is measured on the third and fourth stages,
# since the first takes the root's long wire off the buffer and adds less.
set center_groups [dict filter $register_buffers script {name buffer} {
    expr {[[[$buffer findITerm A] getNet] getName] eq [$center_net getName]}
}]
proc center_gap {arrivals} {
    global center_groups target
    set gap 1e9
    foreach name [dict keys $center_groups] {
        set gap [expr {min($gap, $target - [dict get $arrivals $name slow])}]
    }
    return $gap
}
set center_stages 0
set gap [center_gap $before]
if {$gap > 100.0} {
    delay_input $center_buffer 2
    set second [center_gap [group_arrivals]]
    delay_input $center_buffer 2
    set center_stages 4
    set fourth [center_gap [group_arrivals]]
    set step [expr {max(5.0, ($second - $fourth) / 2.0)}]
    set more [expr {int(floor(($fourth - 20.0) / $step))}]
    if {$more > 0} {
        delay_input $center_buffer $more
        incr center_stages $more
    }
}
puts [format "flow: %d delay stages ahead of the center buffer for %d groups, %.1f ps short of %.1f before, %.1f after" \
    $center_stages [dict size $center_groups] $gap $target [center_gap [group_arrivals]]]

# Balance the taps and the port subtree to the target
set register_targets {}
dict for {name buffer} $register_buffers {
    dict set register_targets $name [dict create slow $target]
}
set register_stages [balance_groups $register_buffers $register_targets]

# Balance each clock gate's registers, and the free registers of each tap,
# to the latest of them. The tree builder gives a gate's branch one to three
# buffer levels by its load, so gated registers under one tap came up to
# 100 ps apart at FF, and scan hops between them missed hold by up to 86 ps
# at SS.
set gate_cells {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        dict set gate_cells [$inst getName] $inst
    }
}
map_groups [dict merge $sink_buffers $gate_cells]
set before [group_arrivals]
set gate_target $target
set gate_buffers {}
dict for {name buffer} [dict merge $sink_buffers $gate_cells] {
    if {[dict exists $before $name]} {
        set gate_target [expr {max($gate_target, [dict get $before $name slow])}]
        dict set gate_buffers $name $buffer
    }
}
set gate_targets {}
dict for {name buffer} $gate_buffers {
    dict set gate_targets $name [dict create slow $gate_target]
}
set gate_stages [balance_groups $gate_buffers $gate_targets]
puts [format "flow: %d delay stages balance %d gate and tap groups to %.1f ps at SS" \
    $gate_stages [dict size $gate_buffers] $gate_target]

# Set each partition against the mean of all registers at both corners,
# because the views' latency shrinks less than the top's tree from SS to FF
set registers [dict get [group_arrivals] registers]
set partition_targets {}
dict for {name buffer} $partition_buffers {
    dict set partition_targets $name $registers
}
set partition_stages [balance_groups $partition_buffers $partition_targets]
puts [format "flow: %d delay stages balance the register groups to %.1f ps at SS, %d the partitions" \
    $register_stages $target $partition_stages]
detailed_placement -max_displacement {200 70}
estimate_parasitics -placement
report_corners cts_built ""

# Stitch each chain again, its partition first and its top flops in
# clock-group order, so that a scan hop rarely leaves its tap. Stitched by
# location, a chain changed tap about 240 times, and with the 5% derate on
# some 700 ps of clock tree below the root, 1,961 of the 2,491 hold misses at
# FF were scan inputs (745 and 220 after this on the tree of T9).
restitch_chains
detailed_placement -max_displacement {200 70}
estimate_parasitics -placement

# Repair with the scan enable free, so that shift paths get hold repair too.
# The test mode stays at 0: with it free, the reset bypass times rst_n and
# apb_presetn from the bare clock edge, some 600 ps ahead of the built tree,
# and hold repair would pad every reset path. The shift constraints time
# those ports from the mean clock arrival instead.
unset_case_analysis [get_ports scan_en]

# Repair setup at SS, then hold at FF with a margin for routing. A trial on
# a placement that misses its clock can bound setup repair by the share of
# failing endpoints (SETUP_REPAIR_TNS, percent) and the passes on each.
set setup_bound [list -repair_tns [expr {[info exists ::env(SETUP_REPAIR_TNS)] ? $::env(SETUP_REPAIR_TNS) : 100}]]
if {[info exists ::env(SETUP_REPAIR_PASSES)]} {
    lappend setup_bound -max_passes $::env(SETUP_REPAIR_PASSES)
}
repair_timing -setup -setup_margin 10 {*}$setup_bound

# Repair hold without slowing setup paths. Allowed to slow them, hold
# repair put 9,878 buffers on the tree of T11 and left setup at -520 ps; held
# back, it put 9,895 and left -117 ps on the update responses and -12 ps of
# hold (T12). Free the kit's hold buffers (HB) for it, which the don't-use
# list bars with the other small cells.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 50

# Repair slew and setup again, then hold once more. Hold repair puts its
# buffer beside the driver, so an HB cell can drive the whole of a long net:
# in T13 an HB2xp67 drove 25.4 fF with a 476 ps slew on the worst path, and
# 170 slew misses were left after the stage.
detailed_placement -max_displacement {200 70}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10 {*}$setup_bound
repair_timing -hold -hold_margin 10 -max_buffer_percent 50

# Take off the hold buffers that setup paths carry and no hold path needs
# any more, then repair setup and hold once more
lassign [remove_spare_hold_buffers 20.0] found removed
puts "flow: $removed of $found hold buffers on failing setup paths taken off"
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 {*}$setup_bound
repair_timing -hold -hold_margin 10 -max_buffer_percent 50

# Legalize, and tie the new cells to the supplies
detailed_placement -max_displacement {200 70}
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report in the functional mode
set_case_analysis 0 [get_ports scan_en]
report_backend cts
report_density cts
report_clock_tree cts [get_ports -filter "direction == input" {tx* rx*}] [get_ports -filter "direction == output" {tx* rx*}]

# Give each group's mean clock arrival beside that of all registers: the
# taps, the port subtree and each partition's registers
set handle [open $build_dir/cts_clock.txt a]
puts $handle [format "\n== Mean clock arrival by group, ps (partition view latency %.1f at SS, %.1f at FF)" \
    [dict get $view_latencies slow] [dict get $view_latencies fast]]
set final [group_arrivals]
dict for {name scenes} $final {
    set line [format "%s: SS %.1f, %+.1f off all registers; FF %.1f, %+.1f" $name \
        [dict get $scenes slow] [expr {[dict get $scenes slow] - [dict get $final registers slow]}] \
        [dict get $scenes fast] [expr {[dict get $scenes fast] - [dict get $final registers fast]}]]
    puts $handle $line
    if {![dict exists $gate_cells $name]} {
        puts "flow: clock $line"
    }
}
close $handle

write_stage cts
