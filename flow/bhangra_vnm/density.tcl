# Local cell density of the top

# Keep free sites beside every standard cell in every legalization of the
# place, clock, global-route and routed repair stages: one on each side of
# every cell, and two beside the kit's hold buffers (HB*), the most numerous
# of the cells that the later stages add, so that no added cell takes the
# last free sites between two others at the two ends of the center column,
# where the eco route of runs T29 and T39 could not clear its violations
# (T39: 360 HB2xp67 among 69% of cell area in the 30 um square at the south
# end). A 10 um bin can still fill to about 83% of cell area: T41's clock
# stage filled one there to 83.8%. Global placement itself is not padded: padded by one or
# two sites, it moved the TX reorder buffer's entry writes into the column's
# north-west corner beside the stacked result registers, and global routing
# overflowed there (run T40). The setting is not stored in the database, and
# check_placement checks it: each stage that legalizes calls this after
# reading its database, ahead of its first legalization.
proc set_cell_padding {} {
    set_placement_padding -global -left 1 -right 1
    set hold_cells {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[string match HB* [$master getName]]} {
                lappend hold_cells [$master getName]
            }
        }
    }
    if {![llength $hold_cells]} {
        error "set_cell_padding: no hold buffer in the libraries"
    }
    set_placement_padding -masters $hold_cells -left 2 -right 2
}

# Report the cell area of each 10 um bin over the row area in it, with the
# densest bins, and write every bin to <stage>_density.txt. Fill and decap
# cells are left out; taps count. A bin with under 20 um2 of rows is left out,
# since a sliver of row beside a partition reads any cell as dense.
proc report_density {stage} {
    global build_dir
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set bin [expr {10 * $micron}]
    set core [$block getCoreArea]
    set x0 [$core xMin]
    set y0 [$core yMin]

    # Row area in each bin
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        for {set bx [expr {([$box xMin] - $x0) / $bin}]} {$bx * $bin + $x0 < [$box xMax]} {incr bx} {
            set left [expr {max([$box xMin], $bx * $bin + $x0)}]
            set right [expr {min([$box xMax], ($bx + 1) * $bin + $x0)}]
            for {set by [expr {([$box yMin] - $y0) / $bin}]} {$by * $bin + $y0 < [$box yMax]} {incr by} {
                set bottom [expr {max([$box yMin], $by * $bin + $y0)}]
                set top [expr {min([$box yMax], ($by + 1) * $bin + $y0)}]
                if {$right > $left && $top > $bottom} {
                    dict incr rows "$bx $by" [expr {wide($right - $left) * ($top - $bottom)}]
                }
            }
        }
    }
    if {![dict size $rows]} {
        error "report_density: the block has no rows"
    }

    # Cell area in each bin, by the cell's center
    set cells {}
    set counted 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [string match FILLER* [$master getName]]
            || [string match DECAP* [$master getName]]} {
            continue
        }
        set box [$inst getBBox]
        set bx [expr {(([$box xMin] + [$box xMax]) / 2 - $x0) / $bin}]
        set by [expr {(([$box yMin] + [$box yMax]) / 2 - $y0) / $bin}]
        dict incr cells "$bx $by" [expr {wide([$master getWidth]) * [$master getHeight]}]
        incr counted
    }
    if {!$counted} {
        error "report_density: the block has no standard cells"
    }

    # Density of each bin with 20 um2 of rows or more
    set entries {}
    dict for {key area} $rows {
        if {$area < 20 * $micron * $micron} {
            continue
        }
        set used [expr {[dict exists $cells $key] ? [dict get $cells $key] : 0}]
        lassign $key bx by
        lappend entries [list [expr {100.0 * $used / $area}] [expr {($bx * $bin + $x0) / double($micron)}] \
            [expr {($by * $bin + $y0) / double($micron)}]]
    }
    set entries [lsort -real -decreasing -index 0 $entries]
    set over {60 0 70 0 80 0}
    foreach entry $entries {
        foreach limit {60 70 80} {
            if {[lindex $entry 0] > $limit} {
                dict incr over $limit
            }
        }
    }

    set handle [open $build_dir/${stage}_density.txt w]
    puts $handle "stage $stage: cell area over row area in 10 um bins (x, y of the lower left corner in um), densest first"
    foreach entry $entries {
        puts $handle [format "%6.1f%% %8.1f %7.1f" {*}$entry]
    }
    close $handle
    puts [format "flow: %d bins of 10 um over 60%% cell area, %d over 70%%, %d over 80%%" \
        [dict get $over 60] [dict get $over 70] [dict get $over 80]]
    foreach entry [lrange $entries 0 4] {
        puts [format "flow: dense bin %.1f%% at %.1f, %.1f um" {*}$entry]
    }
}
