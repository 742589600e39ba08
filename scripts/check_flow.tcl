# Placed database check

set level $::env(CHECK_LEVEL)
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

foreach name {CHECK_DB CHECK_SDC} {
    if {![file exists $::env($name)]} {
        puts "FAIL: $::env($name) is missing"
        exit 1
    }
}
source flow/$level/setup.tcl
read_db $::env(CHECK_DB)
set_stage_rules
set block [ord::get_db_block]

# Read the SDC, counting every name that matches nothing. OpenSTA only warns
# on such a name, so each query is wrapped to count its empty patterns.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::check_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set options [lrange $args 0 end-1]
        foreach pattern [lindex $args end] {
            if {![llength [::check_QUERY {*}$options $pattern]]} {
                lappend ::unmatched "QUERY $pattern"
            }
        }
        return [::check_QUERY {*}$args]
    }]
}
read_sdc $::env(CHECK_SDC)
check {[llength $unmatched] == 0} "every SDC name matches something ([lrange $unmatched 0 5])"

# Check that every endpoint is constrained
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_report [string trim [sta::redirect_string_end]]
check {$setup_report eq ""} "check_setup is clean"
if {$setup_report ne ""} {
    puts [join [lrange [split $setup_report \n] 0 20] \n]
}

# Check macro legality: placed and fixed, inside the core, on the grid, no overlap
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
set illegal {}
set overlaps {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {![$inst isFixed] ||
        [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] ||
        [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        lappend illegal [$inst getName]
    }
    foreach other $boxes {
        lassign $other other_name x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            lappend overlaps "[$inst getName]/$other_name"
        }
    }
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
check {[llength $boxes] > 0} "macros found ([llength $boxes])"
check {[llength $illegal] == 0} "every macro is fixed, inside the core and on grid ([lrange $illegal 0 5])"
check {[llength $overlaps] == 0} "no two macros overlap ([lrange $overlaps 0 5])"

# Check standard-cell legality
sta::redirect_string_begin
set placement_error [catch {check_placement} message]
sta::redirect_string_end
check {!$placement_error} "check_placement is clean"

# Check that every supply pin is on a supply net of its kind
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
check {[llength $loose] == 0} "every supply pin is connected ([llength $loose], [lrange $loose 0 5])"

# Check the grid of each supply net
foreach net {VDD VSS} {
    set grid_error [catch {check_power_grid -net $net} message]
    check {!$grid_error} "check_power_grid $net"
}

if {$failures} {
    puts "check_flow: $failures failed"
    exit 1
}
puts "check_flow: all passed"
