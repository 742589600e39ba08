# High-fanout buffer trees

# Return the centre of an instance pin in DBU
proc pin_center {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

# Cut a list of {x y iterm} entries across its longer side until each group
# holds at most the given count. Each cut leaves whole groups on both sides:
# cut at the median, 6,200 loads would fall into 512 groups of about 12.
proc cut_by_location {entries limit} {
    if {[llength $entries] <= $limit} {
        return [list $entries]
    }
    set xs [lmap entry $entries {lindex $entry 0}]
    set ys [lmap entry $entries {lindex $entry 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $entries]
    set count [llength $sorted]
    set groups [expr {($count + $limit - 1) / $limit}]
    set half [expr {int(round(double($count) * ($groups / 2) / $groups))}]
    return [concat [cut_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                [cut_by_location [lrange $sorted $half end] $limit]]
}

# Drive the loads of a net through a tree of buffers, each placed at the
# centre of the loads that it drives. The placer's repair grows such a net
# one long wire at a time, which takes over half an hour at ten thousand loads.
# With a split line (y in DBU), no buffer below the net itself drives loads
# on both sides of it.
proc buffer_by_location {net_name master_name limit {split_y ""}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set net [$block findNet $net_name]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [concat [pin_center $iterm] [list $iterm]]
        }
    }
    set level 0
    set buffers 0
    while {[llength $loads] > $limit} {
        set next {}
        set index 0
        if {$split_y eq ""} {
            set groups [cut_by_location $loads $limit]
        } else {
            set sides [dict create north {} south {}]
            foreach entry $loads {
                dict lappend sides [expr {[lindex $entry 1] > $split_y ? "north" : "south"}] $entry
            }
            set groups {}
            dict for {side entries} $sides {
                if {[llength $entries]} {
                    lappend groups {*}[cut_by_location $entries $limit]
                }
            }
        }
        foreach group $groups {
            set name ${net_name}_tree${level}_$index
            set buffer [odb::dbInst_create $block $master $name]
            set group_net [odb::dbNet_create $block ${name}_net]
            [$buffer findITerm Y] connect $group_net
            set sum_x 0
            set sum_y 0
            foreach entry $group {
                lassign $entry x y iterm
                $iterm disconnect
                $iterm connect $group_net
                incr sum_x $x
                incr sum_y $y
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set input [$buffer findITerm A]
            $input connect $net
            lappend next [list $x $y $input]
            incr index
            incr buffers
        }
        set loads $next
        incr level
    }
    puts "flow: $net_name drives $buffers buffers of $master_name in $level levels"
}
