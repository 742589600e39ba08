# Layout check for sign-off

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

proc give_up {message} {
    puts "FAIL: $message"
    puts "check_layout: stopped, nothing more checked"
    exit 1
}

proc sample {items} {
    if {![llength $items]} {
        return none
    }
    set text "[llength $items]: [join [lrange $items 0 4] {, }]"
    return [expr {[llength $items] > 5 ? "$text, ..." : $text}]
}

proc um {value} {
    return [expr {$value / 1000.0}]
}

# Take the level and its files from the environment
foreach name {CHECK_LEVEL CHECK_DB CHECK_NETLIST CHECK_GDS} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        give_up "$name is not set"
    }
}
set level $::env(CHECK_LEVEL)
set db_file $::env(CHECK_DB)
if {$level ni {vnm_partition bhangra_vnm}} {
    give_up "unknown level $level"
}
if {[info exists ::env(CHECK_SDC)]} {
    set sdc_files $::env(CHECK_SDC)
} else {
    set sdc_files [lsort [glob -nocomplain constraints/$level.*.sdc]]
}

# Read the database
if {![file exists $db_file]} {
    give_up "$db_file is missing"
}
read_db $db_file
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
    give_up "$db_file does not hold $level"
}
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
puts [format "check_layout: %s in %s, die %.3f x %.3f um" $level $db_file $die_width $die_height]

# Sort the instances by master. Fill (CORE_SPACER), decap, antenna and end
# cells are physical only, and taps (CORE_WELLTAP) count toward utilization alone.
set macros {}
set standard 0
set slvt 0
set taps 0
set physical 0
set unknown {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {_ASAP7_75t_(L|SL|R)$} $name]} {
        lappend unknown $name
    } elseif {$type eq "CORE_SPACER" || [string match FILLER* $name] || [string match DECAP* $name]} {
        incr physical
    } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
        incr taps
        set cell_area [expr {$cell_area + $area}]
    } elseif {$type in {CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        incr physical
    } else {
        incr standard
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_ASAP7_75t_SL $name]} {
            incr slvt
        }
    }
}
puts "check_layout: $standard standard cells, $slvt SLVT, $taps taps, $physical fill, decap and other physical cells, [llength $macros] macros"
check {[llength $unknown] == 0} "every master is a block or an ASAP7 cell (others: [sample [lsort -unique $unknown]])"
check {$standard > 0} "standard cells present ($standard)"

# Check the SLVT share: SLVT standard cells over all standard cells, with
# physical-only cells, taps and macros left out of both counts
if {$standard > 0} {
    set allowed [expr {int(floor(0.32 * $standard))}]
    check {$slvt <= $allowed} [format "SLVT share %.2f%% (%d of %d cells), at most 32%% (%d cells)" \
        [expr {100.0 * $slvt / $standard}] $slvt $standard $allowed]
}

# Check utilization: standard cells, taps and macros over the core
if {$level eq "vnm_partition"} {
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    check {abs($utilization - 53.0) <= 1.0} [format "utilization %.2f%% within 53 +/- 1%% (%.1f um2 cells and taps, %.1f um2 macros, %.1f um2 core)" \
        $utilization [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}] [expr {$core_area / 1e6}]]
}

# Check the partition row of the top: channels within each half, and the aspect
if {$level eq "bhangra_vnm"} {
    set partitions {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "vnm_partition"} {
            lappend partitions [list [[$inst getBBox] xMin] $inst]
        }
    }
    set partitions [lsort -integer -index 0 $partitions]
    set order [lmap entry $partitions {[lindex $entry 1] getName}]
    check {$order eq {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}} "eight partitions west to east ($order)"
    set bottoms [lsort -unique [lmap entry $partitions {[[lindex $entry 1] getBBox] yMin}]]
    check {[llength $bottoms] == 1} "partitions in one row (lower edges [lmap y $bottoms {um $y}] um)"
    if {[llength $partitions] == 8} {
        foreach index {0 1 2 4 5 6} {
            set west [[lindex $partitions $index 1] getBBox]
            set east [[lindex $partitions [expr {$index + 1}] 1] getBBox]
            set channel [um [expr {[$east xMin] - [$west xMax]}]]
            check {$channel >= 0.0 && $channel <= 12.0} [format "channel between u_part%d and u_part%d %.2f um, at most 12" \
                $index [expr {$index + 1}] $channel]
        }
        set column [um [expr {[[[lindex $partitions 4 1] getBBox] xMin] - [[[lindex $partitions 3 1] getBBox] xMax]}]]
        puts [format "check_layout: center column %.2f um" $column]
    }

    set aspect [expr {$die_width / $die_height}]
    check {$aspect >= 5.0 && $aspect <= 7.0} [format "strip aspect %.2f : 1 (%.1f x %.1f um) within 5 to 7" $aspect $die_width $die_height]
}

# Find the edge that a pin lies on, from the boxes of all its shapes
proc pin_edge {bterm} {
    global die
    set edges {}
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        if {[$box yMax] == [$die yMax]} {
            lappend edges north
        } elseif {[$box yMin] == [$die yMin]} {
            lappend edges south
        } elseif {[$box xMin] == [$die xMin]} {
            lappend edges west
        } elseif {[$box xMax] == [$die xMax]} {
            lappend edges east
        } else {
            lappend edges inside
        }
    }
    set edges [lsort -unique $edges]
    return [expr {[llength $edges] == 1 ? $edges : "split"}]
}

# Check pin sides. Every signal pin must match one rule, and the first rule that matches applies.
if {$level eq "vnm_partition"} {
    set rules {
        tx_* north  rx_* south  clk north  rst_n north  scan_en north  test_mode north
        {scan_in\[0\]} north  {scan_out\[0\]} north  {scan_in\[1\]} south  {scan_out\[1\]} south
    }
} else {
    set rules {
        tx0_* north  tx1_* north  rx0_* south  rx1_* south  apb_* west
        clk north  rst_n north  scan_* east  test_mode east
    }
}
set signal_pins 0
set misplaced {}
set unplaced {}
set unmatched {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_pins
    set name [$bterm getName]
    set side ""
    foreach {pattern rule_side} $rules {
        if {[string match $pattern $name]} {
            set side $rule_side
            break
        }
    }
    if {$side eq ""} {
        lappend unmatched $name
        continue
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
        lappend unplaced $name
        continue
    }
    set edge [pin_edge $bterm]
    if {$edge ne $side} {
        lappend misplaced "$name on $edge, not $side"
    }
}
check {$signal_pins > 0} "signal pins present ($signal_pins)"
check {[llength $unmatched] == 0} "every signal pin has a side rule (pins without one: [sample $unmatched])"
check {[llength $unplaced] == 0} "every signal pin is placed (unplaced: [sample $unplaced])"
check {[llength $misplaced] == 0} "every signal pin is on its edge (off it: [sample $misplaced])"

# Search the netlist and GDS for the withdrawn macro
set search_files [concat $::env(CHECK_NETLIST) $::env(CHECK_GDS)]
set status [catch {exec sh scripts/check_no_256x128.sh {*}$search_files 2>@1} output]
regsub {\nchild process exited abnormally$} $output "" output
foreach line [split $output \n] {
    puts "check_no_256x128: $line"
}
check {$status == 0} "no fakeram_256x128 in [join $search_files {, }]"

# Check the clock-path slew limit. This check has no clock slew measurement,
# so a clock-path limit in the constraints must fail until one is added.
check {[llength $sdc_files] > 0} "constraints of $level found ([llength $sdc_files])"
foreach sdc $sdc_files {
    if {![file readable $sdc]} {
        check 0 "$sdc is readable"
        continue
    }
    set handle [open $sdc]
    set text [regsub -all {\\\n} [read $handle] " "]
    close $handle
    set limits {}
    foreach line [split $text \n] {
        if {[regexp {^\s*set_max_transition\M.*-clock_path} $line]} {
            lappend limits [string range [string trim $line] 0 79]
        }
    }
    if {[llength $limits]} {
        check 0 "$sdc sets a clock-path transition limit ([join $limits {; }]), and no clock slew is measured here"
    } else {
        puts "pass: $sdc sets no clock-path transition limit"
    }
}

if {$failures} {
    puts "check_layout: $level, $failures failed"
    exit 1
}
puts "check_layout: $level, all passed"
