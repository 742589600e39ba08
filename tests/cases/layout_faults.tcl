# Faulty layouts for the layout check

set fault $::env(FAULT)
set source_db $::env(FAULT_IN)
set target_db $::env(FAULT_OUT)

read_db $source_db
set block [ord::get_db_block]
set die [$block getDieArea]
puts "fault: $fault in a copy of $source_db"

switch -- $fault {
    slvt {
        # Swap LVT logic cells to their SLVT twins until the share is one cell over 32%
        set standard 0
        set slvt 0
        set swappable {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            set name [$master getName]
            if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
                continue
            }
            incr standard
            if {[string match *_ASAP7_75t_SL $name]} {
                incr slvt
            } elseif {[string match *_ASAP7_75t_L $name]} {
                lappend swappable $inst
            }
        }
        set wanted [expr {int(floor(0.32 * $standard)) + 1}]
        set swapped 0
        foreach inst $swappable {
            if {$slvt >= $wanted} {
                break
            }
            set twin [[ord::get_db] findMaster [string map {_ASAP7_75t_L _ASAP7_75t_SL} [[$inst getMaster] getName]]]
            if {$twin ne "NULL" && [$inst swapMaster $twin]} {
                incr slvt
                incr swapped
            }
        }
        puts "fault: swapped $swapped cells, SLVT $slvt of $standard"
    }
    pin {
        # Mirror one pin onto the opposite edge
        set bterm [$block findBTerm $::env(FAULT_PIN)]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                set x0 [$box xMin]
                set y0 [$box yMin]
                set x1 [$box xMax]
                set y1 [$box yMax]
                if {$y1 == [$die yMax] || $y0 == [$die yMin]} {
                    set moved [list $x0 [expr {[$die yMax] - $y1}] $x1 [expr {[$die yMax] - $y0}]]
                } else {
                    set moved [list [expr {[$die xMax] - $x1}] $y0 [expr {[$die xMax] - $x0}] $y1]
                }
                odb::dbBox_destroy $box
                odb::dbBox_create $bpin $layer {*}$moved
            }
        }
        puts "fault: moved [$bterm getName] to the opposite edge"
    }
    utilization {
        # Add logic cells for two more points of utilization
        set core [$block getCoreArea]
        set extra [expr {0.02 * [$core dx] * [$core dy]}]
        set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        set added 0
        while {$added * $area < $extra} {
            odb::dbInst_create $block $master fault_buffer_$added
            incr added
        }
        puts "fault: added $added buffers"
    }
    channel {
        # Move u_part3 east so that its channel to u_part2 is 12.5 um
        set west [[$block findInst u_part2] getBBox]
        set inst [$block findInst u_part3]
        lassign [$inst getLocation] x y
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {[$west xMax] + 12500}] $y
        $inst setPlacementStatus $status
        puts "fault: u_part3 moved by [expr {([$west xMax] + 12500 - $x) / 1000.0}] um"
    }
    aspect {
        # Raise the die so that the strip is 4.9 times as long as it is tall
        set height [expr {int([$die dx] / 4.9)}]
        set area [odb::Rect]
        $area init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $height}]
        $block setDieArea $area
        puts "fault: die height [expr {$height / 1000.0}] um"
    }
    netlist {
        # Write the netlist alone, for the flat timing cases
        write_verilog $target_db
        puts "fault: wrote $target_db"
        exit 0
    }
    default {
        error "unknown fault $fault"
    }
}

write_db $target_db
puts "fault: wrote $target_db"
