# Scan chain stitching by placement

# Find the clock port that reaches a pin through buffers, inverters and clock gates
proc clock_port_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 20} {incr depth} {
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
            return ""
        }
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set next [$inst findITerm $input]
        if {$next eq "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

# Order flops in bands of rows, down the west half and back up the east half,
# starting from the given edge
proc order_serpentine {flops from_edge} {
    set band 5400
    set xs {}
    foreach flop $flops {
        lappend xs [lindex [$flop getLocation] 0]
    }
    set xs [lsort -integer $xs]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set halves {west {} east {}}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set row [expr {$y / $band}]
        if {$from_edge eq "north"} {
            set row [expr {-$row}]
        }
        dict lappend halves [expr {$x < $middle ? "west" : "east"}] [list $row $x $flop]
    }
    set ordered {}
    foreach {half direction} {west 1 east -1} {
        set entries [dict get $halves $half]
        set rows [lsort -integer -unique [lmap entry $entries {lindex $entry 0}]]
        if {$direction < 0} {
            set rows [lreverse $rows]
        }
        set westward [expr {$half eq "west"}]
        foreach row $rows {
            set in_row [lsearch -all -inline -index 0 -integer $entries $row]
            set in_row [lsort -integer -index 1 $in_row]
            if {$westward} {
                set in_row [lreverse $in_row]
            }
            foreach entry $in_row {
                lappend ordered [lindex $entry 2]
            }
            set westward [expr {!$westward}]
        }
    }
    return $ordered
}

# Free an output port's net from its driver and return the net
proc free_output {port_name} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port_name] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    return $net
}

# Chain flops from a start net to an output port, through a buffer at the end
proc stitch_chain {name flops start_net out_port} {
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
    set out_net [free_output $out_port]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] ${name}_out]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    if {[llength $flops]} {
        $buffer setLocation {*}[[lindex $flops end] getLocation]
        $buffer setPlacementStatus PLACED
    }
    puts "flow: $name holds [llength $flops] flops"
}

# Drop the tie that held the scan inputs before stitching
proc remove_scan_tie {} {
    set block [ord::get_db_block]
    set net [$block findNet scan_tie_low]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            error "scan input [[$iterm getInst] getName]/[[$iterm getMTerm] getName] was left on the tie"
        }
    }
    odb::dbInst_destroy [$block findInst scan_tie_low]
    odb::dbNet_destroy $net
}
