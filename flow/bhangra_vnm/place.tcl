# Top placement

source flow/bhangra_vnm/setup.tcl
source flow/common/report.tcl
source flow/common/stitch.tcl
source flow/common/vt.tcl
source flow/common/fanout.tcl
source flow/bhangra_vnm/crossing.tcl
source flow/bhangra_vnm/density.tcl
read_stage pins
read_sdc $func_sdc

# Leave the scan enable and test mode free while placing and repairing. Under
# case analysis they read as constants, which repair_design never buffers.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Place globally. The top is placed for wire length: with -timing_driven the
# placer's own repair_design rounds took over 20 minutes at 55,000 cells.
# The scan enable and the tie on the scan inputs reach every flop, so repair
# leaves them alone until the chains exist. Global placement is not padded,
# and every legalization from here on is (flow/bhangra_vnm/density.tcl).
set_dont_touch [get_nets {scan_en scan_tie_low}]
global_placement -density 0.60
puts "flow: placed globally [clock format [clock seconds] -format %T]"
report_density global
set_cell_padding
unset_dont_touch [get_nets {scan_en scan_tie_low}]

# Move the response crossbar's result registers into the center column, at
# its edge on their partition's side, in the band of their direction. Each
# one only repeats a partition's lookup response or credit, and every load
# is in the column, so the placer leaves it anywhere between the two. On
# T30's final database rx_result_valid[1] sat 350 um west of the column, on
# a band tap, and the reorder buffers' entry writes lost 165 ps to its wire
# and some 80 ps to a clock path that shared only the root with theirs
# (1,050 endpoints at -70 to -90 ps). In the column the register hangs on a
# column tap, behind the center buffer's delay that the entries share too.
set block [ord::get_db_block]
set core_area [$block getCoreArea]
set column_left [$core_area xMin]
set column_right [$core_area xMax]
set row_south 1e12
set row_north -1e12
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend partitions $inst
        set row_south [expr {min($row_south, [$box yMin])}]
        set row_north [expr {max($row_north, [$box yMax])}]
    }
}
set middle_x [expr {([$core_area xMin] + [$core_area xMax]) / 2}]
foreach inst $partitions {
    set box [$inst getBBox]
    if {[$box xMax] <= $middle_x} {
        set column_left [expr {max($column_left, [$box xMax])}]
    } else {
        set column_right [expr {min($column_right, [$box xMin])}]
    }
}
proc result_register {iterm} {
    expr {[[$iterm getMTerm] getName] eq "D" && [string match SDF* [[[$iterm getInst] getMaster] getName]]}
}
set result_groups {}
foreach inst $partitions {
    set side [expr {[[$inst getBBox] xMax] <= $middle_x ? "west" : "east"}]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isOutputSignal] || ![regexp {^(tx|rx)_(rsp_|lk[01]_credit)} $pin -> direction]} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            if {[result_register $load]} {
                dict lappend result_groups "$direction $side" [$load getInst]
                continue
            }

            # Take a reset gate ahead of a register along with it
            set gate [$load getInst]
            set output [$gate getFirstOutput]
            if {$output eq "NULL" || [string match SDF* [[$gate getMaster] getName]]} {
                continue
            }
            set inputs {}
            foreach pin [[$output getNet] getITerms] {
                if {[$pin isInputSignal]} {
                    lappend inputs $pin
                }
            }
            if {[llength $inputs] == 1 && [result_register [lindex $inputs 0]]} {
                dict lappend result_groups "$direction $side" [[lindex $inputs 0] getInst] $gate
            }
        }
    }
}

# Stack each group in columns of cells along its band's rows, from 2 um
# inside the column edge inward; legalization spreads them afterwards
set row_height 270
set band_rows [expr {($row_south - [$core_area yMin]) / $row_height - 4}]
set moved 0
dict for {key cells} $result_groups {
    lassign $key direction side
    set bottom [expr {$direction eq "tx" ? $row_north + 2 * $row_height : [$core_area yMin] + 2 * $row_height}]
    set index 0
    foreach cell $cells {
        set step [expr {($index / $band_rows) * 1500 + 2000}]
        set x [expr {$side eq "west" ? $column_left + $step : $column_right - $step - [[$cell getMaster] getWidth]}]
        set y [expr {$bottom + ($index % $band_rows) * $row_height}]
        $cell setLocation $x $y
        incr index
        incr moved
    }
}
puts [format "flow: %d result registers and gates moved into the column, %.1f to %.1f um" $moved \
    [expr {$column_left / 1000.0}] [expr {$column_right / 1000.0}]]

# Sort the flops by clock domain
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port_of [$inst findITerm CLK]]
    if {$clock eq "clk"} {
        lappend core_flops [concat [$inst getLocation] [list $inst]]
    } elseif {$clock eq "apb_pclk"} {
        lappend apb_flops $inst
    } else {
        error "flop [$inst getName] has no clock port behind it"
    }
}

# End no chain on a synchronizer's first stage, which the crossing check refuses
proc end_off_synchronizer {flops} {
    set last [lindex $flops end]
    if {[llength $flops] > 1 && [string match *sync.stage1* [$last getName]]} {
        set flops [lreplace $flops end-1 end $last [lindex $flops end-1]]
    }
    return $flops
}

# Chain flops from a start net, and return the net of the last scan output
proc link_flops {flops start_net} {
    set block [ord::get_db_block]
    set previous $start_net
    foreach flop $flops {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan"]
            [$flop findITerm QN] connect $previous
        }
    }
    return $previous
}

# Give each scan output a net of its own. Synthesis ties scan_out[16] low
# with the same cell as the header's constant bits, and the floorplan's
# buffer removal leaves all of those ports on one net, which the end of
# chain 16 would then drive.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[string match scan_out* [$bterm getName]] && [llength [$net getBTerms]] > 1} {
        $bterm disconnect
        $bterm connect [odb::dbNet_create $block "[string map {[ _ ] {}} [$bterm getName]]_port"]
        puts "flow: [$bterm getName] taken off net [$net getName], which keeps [llength [$net getBTerms]] ports"
    }
}

# Deal the core flops to chains 0 to 15. Chain 2n+c holds partition n's chain
# c, whose pins are on the partition's north edge for c = 0 and its south edge
# for c = 1, so it takes flops from that half of the strip. Each half is dealt
# by x to eight chains, so that every chain spans the strip. The scan ports are
# on the east edge, a millimetre from partition 0: each chain runs west from
# its input through every other flop, enters its partition on the way, and
# returns east through the rest, so that no hop spans the strip.
set middle [expr {([$core_area yMin] + [$core_area yMax]) / 2}]
set halves {0 {} 1 {}}
foreach entry $core_flops {
    lassign $entry x y inst
    dict lappend halves [expr {$y >= $middle ? 0 : 1}] [list $x $inst]
}
for {set chain 0} {$chain < 16} {incr chain} {
    set side [expr {$chain % 2}]
    set partition [$block findInst u_part[expr {$chain / 2}]]
    set partition_in [$partition findITerm "scan_in\[$side\]"]
    set partition_out [$partition findITerm "scan_out\[$side\]"]
    lassign [pin_center $partition_in] partition_x

    # Take every eighth flop of the half, and every other one of those for the way west
    set members {}
    set index 0
    foreach entry [lsort -integer -index 0 [dict get $halves $side]] {
        if {$index % 8 == $chain / 2} {
            lappend members $entry
        }
        incr index
    }
    set before {}
    set after {}
    set back {}
    set index 0
    foreach entry [lsort -integer -decreasing -index 0 $members] {
        lassign $entry x inst
        if {$index % 2} {
            set back [linsert $back 0 $inst]
        } elseif {$x >= $partition_x} {
            lappend before $inst
        } else {
            lappend after $inst
        }
        incr index
    }

    # Link the way west to the partition, then the rest to the output port
    set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    $partition_in disconnect
    $partition_in connect [link_flops $before $port_net]
    set head [odb::dbNet_create $block scan_chain${chain}_head]
    $partition_out disconnect
    $partition_out connect $head
    set rest [end_off_synchronizer [concat $after $back]]
    puts "flow: scan_chain$chain enters u_part[expr {$chain / 2}] after [llength $before] flops"
    stitch_chain scan_chain$chain $rest $head "scan_out\[$chain\]"
}

# Stitch chain 16 from the APB flops alone
set flops [end_off_synchronizer [order_serpentine $apb_flops north]]
stitch_chain scan_chain16 $flops [[$block findBTerm {scan_in[16]}] getNet] {scan_out[16]}
remove_scan_tie

# Give every tie its own cell beside its load
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

# Build the scan enable's tree by location before repair. It reaches every
# flop, clock gate and partition, and shifts at 100 MHz. Each band's loads
# are cut apart: cut by location alone, 23 of T29's 563 tree nets took
# loads of both bands, and their wires crossed the row with up to 860 ps of
# slew at SS.
set row_south 1e12
set row_north -1e12
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set row_south [expr {min($row_south, [[$inst getBBox] yMin])}]
        set row_north [expr {max($row_north, [[$inst getBBox] yMax])}]
    }
}
buffer_by_location scan_en BUFx4_ASAP7_75t_L 24 [expr {($row_south + $row_north) / 2}]

# Legalize, and serve each crossing of the partition row by a buffer in the
# far band (flow/bhangra_vnm/crossing.tcl). Global placement leaves some
# cells over the partitions, which only legalizing puts in a band.
detailed_placement -max_displacement {200 70}
lassign [serve_crossings crossing_place_] served from_column moved
puts "flow: $served nets cross the partition row, $from_column of them from the column; $moved loads behind a buffer in their band"

# Buffer the ports and repair slew, capacitance and fanout. The partition
# views carry no slew limit on their pins, so long nets into them are
# buffered by length.
estimate_parasitics -placement
buffer_ports
repair_design -max_wire_length 200

# Legalize the repaired netlist. Repair puts some buffers of the long nets
# over the partitions, up to 62 um from the nearest row, so the legalizer may
# move cells further than its default.
detailed_placement -max_displacement {200 70}

# Serve the crossings that the repair's legalized buffers made, and repair
# the nets behind the new buffers
lassign [serve_crossings crossing_repair_] served from_column moved
puts "flow: $served nets cross the partition row after repair, $from_column of them from the column; $moved loads moved"
if {$served} {
    estimate_parasitics -placement
    repair_design -max_wire_length 200
    detailed_placement -max_displacement {200 70}
}
estimate_parasitics -placement
puts "flow: design repaired [clock format [clock seconds] -format %T]"

# Repair setup at SS on the legal placement. The clocks are still ideal, so
# the tree's skew and the partitions' insertion are left to the clock stage.
repair_timing -setup -setup_margin 0 -repair_tns 100
puts "flow: setup repaired [clock format [clock seconds] -format %T]"

# Keep SLVT within its 32% share, with a margin
estimate_parasitics -placement
limit_slvt 0.30

# Legalize again, serve the crossings that setup repair made, and tie the
# new cells to the supplies
detailed_placement -max_displacement {200 70}
lassign [serve_crossings crossing_final_] served from_column moved
puts "flow: $served nets cross the partition row after setup repair; $moved loads moved"
if {$served} {
    detailed_placement -max_displacement {200 70}
}
puts "flow: [lindex [serve_crossings crossing_check_ 1] 0] nets left crossing the partition row"
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report in the functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
report_stage place
report_density place
write_stage place
