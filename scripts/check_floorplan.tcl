# Floorplan and scan check

set level $::env(CHECK_LEVEL)
set db_file $::env(CHECK_DB)
set failures 0

proc check {condition message} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "pass: $message"
    } else {
        puts "FAIL: $message"
        incr failures
    }
}

proc um {value} {
    return [expr {$value / 1000.0}]
}

if {![file exists $db_file]} {
    puts "FAIL: $db_file is missing"
    exit 1
}
read_db $db_file
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
puts "checking $level in $db_file ([format %.3f $die_width] x [format %.3f $die_height] um)"

# Sort the instances
set macros {}
set cells {}
set scan_flops 0
set plain_flops {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master isFiller] || [string match DECAP* $name]} {
        continue
    }
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
    if {[string match SDF* $name]} {
        incr scan_flops
    } elseif {[string match DFF* $name] || [string match ASYNC* $name]} {
        lappend plain_flops [$inst getName]
    }
}

# Check placement status
set unplaced 0
foreach inst [concat $macros $cells] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
check {$unplaced == 0} "every instance is placed ($unplaced unplaced)"

# Check scan: every flop is a scan flop with its enable on scan_en
check {$scan_flops > 0} "scan flops present ($scan_flops)"
check {[llength $plain_flops] == 0} "no flop without scan ([llength $plain_flops], [lrange $plain_flops 0 4])"
set enable_port [$block findBTerm scan_en]
check {$enable_port ne "NULL"} "scan_en port present"
set loose_enables 0
foreach inst $cells {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    foreach pin {SE SI} {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} {
            incr loose_enables
        }
    }
}
check {$loose_enables == 0} "every scan flop has SE and SI connected ($loose_enables open)"

# Check that the scan enable reaches the scan flops from the port, through buffers only
set seen [dict create]
set frontier [list [$enable_port getNet]]
set reached 0
while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SE"} {
            incr reached
        } elseif {[string match BUF* $master]} {
            lappend frontier [[$inst findITerm Y] getNet]
        }
    }
}
check {$reached == $scan_flops} "scan_en drives the SE pin of every scan flop ($reached of $scan_flops)"

# Find what a chain net feeds next: scan inputs of flops or partitions and scan
# output ports, through buffers and inverters that repair may have added
proc chain_successors {net} {
    set found {}
    set frontier [list $net]
    set seen {}
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        if {$net eq "NULL" || [lsearch -exact $seen [$net getName]] >= 0} {
            continue
        }
        lappend seen [$net getName]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                lappend found [list block $inst $pin]
            } elseif {[string match BUF* $master] || [string match INV* $master]} {
                lappend frontier [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

# Find the clock port behind a clock pin
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 30} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return none
        }
        set inst [$driver getInst]
        set next [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        if {$next eq "NULL"} {
            return none
        }
        set net [$next getNet]
    }
    return none
}

# Trace every chain from its scan input port
proc check_chains {expected} {
    global block scan_flops
    set chains 0
    set on_chain 0
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
            continue
        }
        set net [$bterm getNet]
        set flops {}
        set domains {}
        set end ""
        for {set step 0} {$step < 100000} {incr step} {
            set next [chain_successors $net]
            if {[llength $next] != 1} {
                set end "a fork or an open after [llength $flops] flops ([llength $next] successors)"
                break
            }
            lassign [lindex $next 0] kind object pin
            if {$kind eq "port"} {
                set end $object
                break
            } elseif {$kind eq "flop"} {
                lappend flops $object
                dict set domains [clock_source [$object findITerm CLK]] 1
                set net [[$object findITerm QN] getNet]
            } else {
                set out_pin [string map {scan_in scan_out} $pin]
                dict set domains "block" 1
                set net [[$object findITerm $out_pin] getNet]
            }
        }
        incr chains
        incr on_chain [llength $flops]
        check {$end eq "scan_out\[$index\]"} "chain $index ends at $end"
        set clock_ports [lsearch -all -inline -not [dict keys $domains] block]
        check {[llength $clock_ports] <= 1} "chain $index stays in one clock domain ($clock_ports)"
        if {[llength $flops]} {
            set last [[lindex $flops end] getName]
            check {![string match *sync.stage1* $last]} "chain $index does not end on a synchronizer's first stage ($last)"
        }
        puts "chain $index: [llength $flops] flops, clock [join $clock_ports]"
    }
    check {$chains == $expected} "$chains chains, $expected expected"
    check {$on_chain == $scan_flops} "every scan flop is on a chain ($on_chain of $scan_flops)"
}

# Check macro legality: inside the core, on the manufacturing grid, no overlap
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
set outside {}
set off_grid {}
set overlaps {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [$inst getName]
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        lappend off_grid [$inst getName]
    }
    foreach other $boxes {
        lassign $other other_name x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            lappend overlaps "[$inst getName]/$other_name"
        }
    }
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
check {[llength $outside] == 0} "every macro lies inside the core ($outside)"
check {[llength $off_grid] == 0} "every macro is on the manufacturing grid ($off_grid)"
check {[llength $overlaps] == 0} "no two macros overlap ($overlaps)"

# Report where each pin sits
proc pin_edge {bterm} {
    global die
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box yMax] == [$die yMax]} {
        return north
    } elseif {[$box yMin] == [$die yMin]} {
        return south
    } elseif {[$box xMin] == [$die xMin]} {
        return west
    } elseif {[$box xMax] == [$die xMax]} {
        return east
    }
    return inside
}

proc pin_layer {bterm} {
    set pin [lindex [$bterm getBPins] 0]
    return [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
}

proc pin_x {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2000.0}]
}

# Hold every signal pin to its side and layer
proc check_pins {rules top_layer} {
    global block
    set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
    set highest [lsearch $layers $top_layer]
    set misplaced {}
    set high {}
    set unplaced {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        if {![llength [$bterm getBPins]] || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
            lappend unplaced $name
            continue
        }
        set edge [pin_edge $bterm]
        foreach {pattern side} $rules {
            if {[string match $pattern $name]} {
                if {$edge ne $side} {
                    lappend misplaced "$name:$edge"
                }
                break
            }
        }
        if {[lsearch $layers [pin_layer $bterm]] > $highest} {
            lappend high $name
        }
    }
    check {[llength $unplaced] == 0} "every pin is placed ([llength $unplaced] not, [lrange $unplaced 0 4])"
    check {[llength $misplaced] == 0} "every pin is on its edge ([llength $misplaced] not, [lrange $misplaced 0 4])"
    check {[llength $high] == 0} "no pin above $top_layer ([lrange $high 0 4])"
}

# Hold the supply pins to their layer
proc check_supply_pins {layer} {
    global block
    foreach net {VDD VSS} {
        set bterm [$block findBTerm $net]
        set found [expr {$bterm ne "NULL" && [llength [$bterm getBPins]] > 0}]
        check $found "$net has block pins"
        if {$found} {
            check {[pin_layer $bterm] eq $layer} "$net block pins on $layer ([pin_layer $bterm])"
        }
    }
}

# Find the routing layer limit that the flow set
proc flow_max_layer {setup_file} {
    set handle [open $setup_file]
    set text [read $handle]
    close $handle
    if {[regexp {set max_layer (M[0-9])} $text -> layer]} {
        return $layer
    }
    return none
}

if {$level eq "vnm_partition"} {
    # Check utilization: standard cells, taps and macros over the core. The
    # 53% holds for the routed partition, and the clock tree and its hold
    # repair add 3.2 points after placement (run P8), so the placed partition
    # must come within 49.8 +/- 1.
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    check {abs($utilization - 49.8) <= 1.0} "placed utilization [format %.2f $utilization]% within 49.8 +/- 1"

    # Check macro count and orientation: TX row north of the midline, RX row south and mirrored,
    # the west macro of each pair facing east into its column
    check {[llength $macros] == 8} "eight macros ([llength $macros])"
    set midline [expr {([$core yMin] + [$core yMax]) / 2.0}]
    set by_row {tx {} rx {}}
    foreach inst $macros {
        set box [$inst getBBox]
        set row [expr {[$box yMin] >= $midline - 1000 ? "tx" : "rx"}]
        dict lappend by_row $row [list [$box xMin] $inst]
    }
    foreach {row expected} {tx {MY R0 MY R0} rx {R180 MX R180 MX}} {
        set placed [lsort -integer -index 0 [dict get $by_row $row]]
        set orients {}
        foreach entry $placed {
            lappend orients [[lindex $entry 1] getOrient]
        }
        check {$orients eq $expected} "$row row orientations west to east: $orients (expected $expected)"
        set names {}
        foreach entry $placed {
            lappend names [[lindex $entry 1] getName]
        }
        set in_row [expr {[llength [lsearch -all -regexp $names "(^|\[._\])$row"]] == [llength $names]}]
        check $in_row "$row row holds only $row macros"
    }

    # Check the logic columns: 20 um between the macros of each pair
    foreach row {tx rx} {
        set placed [lsort -integer -index 0 [dict get $by_row $row]]
        foreach {west east} $placed {
            set gap [um [expr {[[[lindex $east 1] getBBox] xMin] - [[[lindex $west 1] getBBox] xMax]}]]
            check {abs($gap - 20.0) <= 0.5} "$row column width [format %.2f $gap] um"
        }
    }

    # Check keep-outs: no standard cell within the halo, and a partial blockage beside every macro's pins
    set halo_x 1080
    set halo_y 540
    set intruders 0
    foreach inst $cells {
        set box [$inst getBBox]
        foreach macro $macros {
            set keep [$macro getBBox]
            if {[$box xMin] < [$keep xMax] + $halo_x && [$box xMax] > [$keep xMin] - $halo_x &&
                [$box yMin] < [$keep yMax] + $halo_y && [$box yMax] > [$keep yMin] - $halo_y} {
                incr intruders
            }
        }
    }
    check {$intruders == 0} "no standard cell inside a macro halo ($intruders)"
    foreach macro $macros {
        set keep [$macro getBBox]
        set pin_side_x [expr {[$macro getOrient] in {MY R180} ? [$keep xMax] + $halo_x : [$keep xMin] - $halo_x}]
        set found 0
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100 &&
                ([$box xMin] == $pin_side_x || [$box xMax] == $pin_side_x) &&
                [$box yMin] >= [$keep yMin] && [$box yMax] <= [$keep yMax]} {
                set found 1
            }
        }
        check $found "partial blockage beside the pins of [$macro getName]"
    }

    # Check the two chains
    check_chains 2

    # Check pin sides and layers
    set middle [expr {$die_width / 2.0}]
    check_pins {tx_* north rx_* south clk north} M6
    check {abs([pin_x [$block findBTerm clk]] - $middle) <= 1.0} "clk at the middle of the north edge"
    check_supply_pins M6
    check {[flow_max_layer flow/vnm_partition/setup.tcl] eq "M6"} "partition routing ends at M6 ([flow_max_layer flow/vnm_partition/setup.tcl])"
} else {
    # Check the partitions: eight, in one row, channels of 4 to 12 um
    set partitions {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "vnm_partition"} {
            lappend partitions [list [[$inst getBBox] xMin] $inst]
        }
    }
    check {[llength $partitions] == 8} "eight partitions ([llength $partitions])"
    set partitions [lsort -integer -index 0 $partitions]
    set order {}
    foreach entry $partitions {
        lappend order [[lindex $entry 1] getName]
    }
    check {$order eq {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}} "partitions in order west to east"
    foreach index {0 1 2 4 5 6} {
        set west [[lindex $partitions $index 1] getBBox]
        set east [[lindex $partitions [expr {$index + 1}] 1] getBBox]
        set channel [um [expr {[$east xMin] - [$west xMax]}]]
        check {$channel >= 4.0 && $channel <= 12.0} "channel east of u_part$index is [format %.2f $channel] um"
    }

    # Check the seventeen chains
    check_chains 17

    # Check pin sides and layers
    set middle [expr {$die_width / 2.0}]
    check_pins {tx* north rx* south apb_* west scan_* east test_mode east clk north rst_n north} M7
    foreach pin {clk rst_n} {
        check {abs([pin_x [$block findBTerm $pin]] - $middle) <= 5.0} "$pin at the middle of the north edge"
    }
    check_supply_pins M9
    check {[flow_max_layer flow/bhangra_vnm/setup.tcl] eq "M7"} "top routing ends at M7 ([flow_max_layer flow/bhangra_vnm/setup.tcl])"
}

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
