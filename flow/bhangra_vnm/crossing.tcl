# Buffers that serve the crossings of the partition row
#
# Over a partition only M7 is free, and no cell can stand there, so a net
# that a band or a partition edge drives into the other band outside the
# center column crosses the row in one unbuffered wire. The placer puts
# gates straight across the row from their driver, since it does not see
# that the wire cannot be buffered, and the repairs grow long nets along
# trees over the partitions, whose buffers legalizing drops in either band.
# On T34 and T38 the update request bits left one register in the column
# for the repeaters of both crossbars and reached the RX repeaters in the
# south band from a buffer in the north band, with up to 754 and 805 ps of
# slew at SS (308 and 373 pins over the limit), and on T38's placement 143
# nets still had pins in both bands outside the column, among them the
# band registers rx_upd_way_* driving gates in the other band.
#
# serve_crossings gives the loads that lie in a band across the row from
# their driver a buffer of their own in that band, straight across the row
# from the driver, so that the crossing is one short wire to one input and
# the far band's loads are reached along that band. A driver in the column
# between the bands gives each band its buffer in the column, so that it
# reaches both bands down the column. A load in the column stays on its
# driver's net when the driver is in the column too. Clock nets are left to
# the clock tree, and the scan enable's tree, which is cut by band, is left
# alone. The caller legalizes the new buffers. It needs every cell in a row,
# so it runs on a legal placement.

# Return the partition row's south and north edges and the center column's
# west and east edges, in DBU
proc partition_row_bounds {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
    set row_south 1e12
    set row_north -1e12
    set column_left [$core xMin]
    set column_right [$core xMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set row_south [expr {min($row_south, [$box yMin])}]
            set row_north [expr {max($row_north, [$box yMax])}]
            if {[$box xMax] <= $middle_x} {
                set column_left [expr {max($column_left, [$box xMax])}]
            } else {
                set column_right [expr {min($column_right, [$box xMin])}]
            }
        }
    }
    return [list [expr {int($row_south)}] [expr {int($row_north)}] $column_left $column_right]
}

# The centre of a pin, or of its instance where the pin has no shape
proc crossing_pin_center {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

# Give each net's loads across the row a buffer in their band. Returns the
# number of nets served, the number of those driven from the column and
# the number of loads moved, and leaves the new buffers PLACED for the
# caller to legalize. A load that is already such a buffer (named
# crossing_*) alone in its band needs none. With count_only set, it counts
# the nets that it would serve and changes nothing.
proc serve_crossings {prefix {count_only 0} {master_name BUFx4_ASAP7_75t_L}} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    lassign [partition_row_bounds] row_south row_north column_left column_right
    set master [[ord::get_db] findMaster $master_name]
    set band_y [dict create \
        north [expr {($row_north + [$core yMax]) / 2}] \
        south [expr {([$core yMin] + $row_south) / 2}]]
    set nets 0
    set from_column 0
    set moved 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [string match scan_en* [$net getName]]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            lassign [crossing_pin_center $driver] driver_x driver_y
        } elseif {[llength [$net getBTerms]] == 1 && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
            lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found driver_x driver_y
        } else {
            continue
        }
        set driver_side [expr {$driver_y >= $row_north - 1000 ? "north" : ($driver_y <= $row_south + 1000 ? "south" : "row")}]
        set driver_in_column [expr {$driver_x >= $column_left && $driver_x <= $column_right}]
        if {$driver_side eq "row" && !$driver_in_column} {
            continue
        }
        set far [dict create north {} south {}]
        set clocked 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                set clocked 1
                break
            }
            lassign [crossing_pin_center $iterm] x y
            set side [expr {$y >= $row_north - 1000 ? "north" : ($y <= $row_south + 1000 ? "south" : "row")}]
            set in_column [expr {$x >= $column_left && $x <= $column_right}]
            if {$side eq "row" || $side eq $driver_side || ($in_column && $driver_in_column)} {
                continue
            }
            dict lappend far $side $iterm
        }
        if {$clocked} {
            continue
        }
        dict for {side loads} $far {
            if {[llength $loads] == 1 && [string match crossing_* [[[lindex $loads 0] getInst] getName]]} {
                dict set far $side {}
            }
        }
        if {![llength [dict get $far north]] && ![llength [dict get $far south]]} {
            continue
        }
        if {$count_only} {
            incr nets
            continue
        }
        set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $driver_x))}]
        dict for {side loads} $far {
            if {![llength $loads]} {
                continue
            }
            set name ${prefix}${nets}_$side
            set buffer [odb::dbInst_create $block $master $name]
            set far_net [odb::dbNet_create $block ${name}_net]
            [$buffer findITerm Y] connect $far_net
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $far_net
            }
            [$buffer findITerm A] connect $net
            $buffer setLocation $x [dict get $band_y $side]
            $buffer setPlacementStatus PLACED
            incr moved [llength $loads]
        }
        incr nets
        if {$driver_in_column} {
            incr from_column
        }
    }
    return [list $nets $from_column $moved]
}
