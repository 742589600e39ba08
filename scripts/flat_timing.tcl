# Flat timing across the hierarchy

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
    puts "flat_timing: stopped before timing"
    exit 1
}

proc sample {items} {
    if {![llength $items]} {
        return none
    }
    set text "[llength $items]: [join [lrange $items 0 4] {, }]"
    return [expr {[llength $items] > 5 ? "$text, ..." : $text}]
}

# Take the mode, corner and files from the environment
foreach name {PLATFORM FLAT_MODE FLAT_CORNER FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PARTITION_NETLIST FLAT_PARTITION_SPEF FLAT_OUT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        give_up "$name is not set"
    }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
if {$mode ni {func shift}} {
    give_up "unknown mode $mode"
}

# Time setup at SS and hold at FF, one corner a session
switch -- $corner {
    SS {set check_kind setup; set side max}
    FF {set check_kind hold; set side min}
    default {give_up "unknown corner $corner"}
}

# Take the top's parasitics from placement only when FLAT_ESTIMATE is 1. Such a
# run keeps the clocks ideal, because the placed top has no clock tree, and it
# never passes.
set estimate [expr {[info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE) eq "1"}]
sta::set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
set label "$mode $corner"
puts "flat_timing: $label, [expr {$estimate ? {estimate with placement parasitics and ideal clocks} : {sign-off parasitics and propagated clocks}}]"

# Check the inputs. Netlists and Liberty must be there to go on. A missing
# SPEF is reported after the link check, which needs no parasitics.
set lib_dir $::env(PLATFORM)/lib/NLDM
set sdc constraints/bhangra_vnm.$mode.sdc
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set partition_netlist $::env(FLAT_PARTITION_NETLIST)
set partition_spef $::env(FLAT_PARTITION_SPEF)
foreach file [list $top_netlist $partition_netlist $sdc $lib_dir/fakeram_256x64.lib] {
    if {![file readable $file]} {
        give_up "$file is missing"
    }
}
set missing_spef {}
foreach file [list $top_spef $partition_spef] {
    if {![file readable $file]} {
        lappend missing_spef $file
    }
}
file mkdir $::env(FLAT_OUT)

# Read Liberty of one corner as the flow does: LVT and SLVT logic, the
# sequential cells of every flavour for the RVT clock gate, and the macro's
# single typical view
suppress_msg 1212 198
set libraries {}
foreach vt {LVT SLVT} {
    foreach family {AO INVBUF OA SIMPLE} {
        lappend libraries [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib]
    }
}
foreach vt {LVT SLVT RVT} {
    lappend libraries [glob -nocomplain $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}
foreach library $libraries {
    if {[llength $library] != 1} {
        give_up "expected one Liberty file, found [sample $library] in $lib_dir"
    }
    read_liberty $library
}
read_liberty $lib_dir/fakeram_256x64.lib
puts "flat_timing: read [expr {[llength $libraries] + 1}] Liberty files at $corner"

# Read and link both netlists
read_verilog $top_netlist
read_verilog $partition_netlist
link_design bhangra_vnm
puts "flat_timing: linked bhangra_vnm"

# Check the partition instances
set partitions {}
foreach index {0 1 2 3 4 5 6 7} {
    set cell [get_cells -quiet u_part$index]
    if {[llength $cell] == 1 && [get_property $cell ref_name] eq "vnm_partition" && [get_property $cell is_hierarchical]} {
        lappend partitions u_part$index
    }
}
check {[llength $partitions] == 8} "u_part0 to u_part7 are vnm_partition with its netlist ([llength $partitions] of 8)"

# Check links. Fill, decap and tap cells have no timing view and are left out by name.
set unlinked {}
set physical_only "ref_name !~ FILLER* && ref_name !~ DECAP* && ref_name !~ TAPCELL*"
foreach cell [get_cells -hierarchical -filter $physical_only *] {
    if {[get_property $cell liberty_cell] eq "NULL" && ![get_property $cell is_hierarchical]} {
        lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
    }
}
check {[llength $unlinked] == 0} "every leaf instance but fill, decap and taps is linked to Liberty (unlinked [sample $unlinked])"
check {[llength $missing_spef] == 0} "parasitics present (missing [sample $missing_spef])"
if {$failures} {
    puts "flat_timing: $label, $failures failed, stopped before timing"
    exit 1
}

# Read the top's parasitics, then the partition's for each instance
read_spef $top_spef
foreach instance $partitions {
    read_spef -path $instance $partition_spef
}
puts "flat_timing: read parasitics of the top and of [llength $partitions] partitions"

# Count the unannotated drivers of nets that have loads. Drivers of dangling
# nets (the tree's dummy loads, spare ties) have nothing to annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set listing ""
set unannotated {}
set parsed 0
foreach line [split $annotation \n] {
    if {[regexp {^Found ([0-9]+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
        set listing $kind
        incr parsed
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && $listing ne ""} {
        set pin [get_pins -quiet $name]
        if {[llength $pin]} {
            set net [get_nets -quiet -of_objects $pin]
        } elseif {[llength [get_ports -quiet $name]]} {
            set net [get_nets -quiet $name]
        } else {
            lappend unannotated "$name (not found)"
            continue
        }
        set others {}
        if {[llength $net] && $net ne "NULL"} {
            set others [lsearch -all -inline -not -exact [lmap other [get_pins -quiet -of_objects $net] {get_full_name $other}] $name]
        }
        if {[llength $others] || $listing eq "partially unannotated"} {
            lappend unannotated "$name ($listing)"
        }
    } elseif {[string trim $line] ne ""} {
        check 0 "parasitic annotation report line understood ($line)"
    }
}
check {$parsed == 2} "parasitic annotation report read"
set unannotated_limit 10
check {[llength $unannotated] <= $unannotated_limit} "at most $unannotated_limit nets with loads lack parasitics (found [sample $unannotated])"

# Read the constraints. On propagated clocks the port budgets count from the
# mean clock arrival of the registers, so the parasitics come first.
if {!$estimate} {
    set ::clock_tree_built 1
}
read_sdc $sdc
puts "flat_timing: read $sdc"

# Report the worst slack and the worst paths
set report $::env(FLAT_OUT)/flat_${mode}_${corner}.txt
# Convert the worst slack from seconds, in which OpenSTA returns it, to ps
set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
sta::redirect_file_begin $report
puts "flat timing, mode $mode, corner $corner, $check_kind"
puts [expr {$estimate ? "estimate: top parasitics from placement, ideal clocks" : "extracted parasitics, propagated clocks"}]
report_worst_slack -$side -digits 1
report_tns -$side -digits 1
report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap input_pins} -format full_clock_expanded -digits 1
puts "\nWorst paths through a partition pin\n"
set boundary [get_pins -quiet [lmap instance $partitions {string cat $instance /*}]]
report_checks -path_delay $side -through $boundary -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap input_pins} -format full_clock_expanded -digits 1
sta::redirect_file_end
puts "flat_timing: paths in $report"

set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
check {[llength $ends] > 0 && abs($worst) < 1e6} "$check_kind paths found"
if {[llength $ends]} {
    set end [lindex $ends 0]
    puts [format "flat_timing: worst %s path, %.1f ps, from %s to %s" $check_kind [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
set crossing [find_timing_paths -path_delay $side -through $boundary -group_path_count 1 -sort_by_slack]
check {[llength $crossing] > 0} "$check_kind paths through the [llength $boundary] partition pins found"
if {[llength $crossing]} {
    set end [lindex $crossing 0]
    puts [format "flat_timing: worst %s path through a partition pin, %.1f ps, from %s to %s" $check_kind \
        [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
check {$worst >= 0.0} [format "worst %s slack %.1f ps, %s %s, not negative" $check_kind $worst $mode $corner]

if {$estimate} {
    puts [format "flat_timing: %s estimate, %d failed, worst %s slack %.1f ps, not a sign-off result" \
        $label $failures $check_kind $worst]
    exit 1
}
if {$failures} {
    puts "flat_timing: $label, $failures failed"
    exit 1
}
puts [format "flat_timing: %s passed, worst %s slack %.1f ps" $label $check_kind $worst]
