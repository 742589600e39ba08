# SLVT budget

# Swap the SLVT cells with the most setup slack to LVT until SLVT is at most
# the given share of the standard cells. Both flavours share one footprint,
# so the swap needs no new placement.
proc limit_slvt {share} {
    set cells [get_cells *]
    set standard 0
    set slvt {}
    foreach cell $cells {
        set name [get_property $cell ref_name]
        if {![string match *_ASAP7_75t_* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
            continue
        }
        incr standard
        if {[string match *_ASAP7_75t_SL $name]} {
            set slack 1e9
            foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
                set pin_slack [get_property $pin slack_max]
                if {$pin_slack ne "INF" && $pin_slack < $slack} {
                    set slack $pin_slack
                }
            }
            lappend slvt [list $slack $cell]
        }
    }
    set excess [expr {[llength $slvt] - int(floor($share * $standard))}]
    puts [format "flow: SLVT %d of %d cells (%.1f%%), %d to swap" [llength $slvt] $standard \
        [expr {100.0 * [llength $slvt] / $standard}] [expr {max(0, $excess)}]]
    if {$excess <= 0} {
        return
    }
    foreach entry [lrange [lsort -real -decreasing -index 0 $slvt] 0 [expr {$excess - 1}]] {
        set cell [lindex $entry 1]
        replace_cell $cell [string map {_ASAP7_75t_SL _ASAP7_75t_L} [get_property $cell ref_name]]
    }
}
