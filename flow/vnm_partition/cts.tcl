# Partition clock tree

source flow/vnm_partition/setup.tcl
source flow/common/corners.tcl
source flow/common/backend_report.tcl
load_corners
read_stage place
read_sdc $func_sdc

# Price clock wires as M5, the layer the tree is routed on
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Take the macros off the clock net, so that the tree builder puts them on
# the register tree later rather than on a macro tree of their own
set block [ord::get_db_block]
set macro_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm clk]
        lappend macro_pins $iterm
        $iterm disconnect
    }
}
puts "flow: took [llength $macro_pins] macro clock pins off the clock net"

# Build the tree from the clk pin
clock_tree_synthesis \
    -buf_list BUFx12_ASAP7_75t_L \
    -root_buf BUFx12_ASAP7_75t_L \
    -sink_clustering_enable \
    -repair_clock_nets

# Tell whether a net reaches the clk pin through buffers alone, not through a clock gate
proc on_free_tree {net} {
    for {set depth 0} {$depth < 30} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# Find the leaf nets of the free register tree: tree buffer outputs that reach flops
set leaf_drivers {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ![on_free_tree $net]} {
        continue
    }
    foreach sink [$net getITerms] {
        if {[string match SDF* [[[$sink getInst] getMaster] getName]]} {
            lappend leaf_drivers [list $inst $net]
            break
        }
    }
}
puts "flow: [llength $leaf_drivers] leaf buffers in the free register tree"

# Give each macro a buffer of its own beside the leaf buffer nearest its clock
# pin, fed from the same net. Each macro pin weighs about 25 fF, and on a
# shared leaf net it would slow the flops there and come last in the tree.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
foreach iterm $macro_pins {
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best {}
    set best_distance 1e18
    foreach entry $leaf_drivers {
        lassign [[lindex $entry 0] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [lindex $entry 0]
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation {*}[$best getLocation]
    $buffer setPlacementStatus PLACED
    puts [format "flow: %s/clk on %s beside %s, %.1f um away" [[$iterm getInst] getName] \
        [$buffer getName] [$best getName] [expr {$best_distance / 1000.0}]]
    incr index
}

# Legalize the tree buffers
detailed_placement
estimate_parasitics -placement

# Read the constraints again on the built tree, so that the port budgets count
# from the registers' mean clock arrival. The first port delays have no
# reference pin and are removed first, because a second read adds to them.
set ::clock_tree_built 1
set port_inputs [get_ports -filter "direction == input" {tx_* rx_* rst_n scan_in*}]
set port_outputs [get_ports -filter "direction == output" {tx_* rx_* scan_out*}]
unset_input_delay -clock clk $port_inputs
unset_output_delay -clock clk $port_outputs
read_sdc $func_sdc
estimate_parasitics -placement
report_corners cts_built ""

# Repair with the scan enable and test mode free, so that shift paths get hold repair too
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Repair setup at SS, then hold at FF with a margin for routing and for the
# top's flat timing. The macro inputs need about 50 ps of hold at every corner.
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 50

# Legalize, and tie the new cells to the supplies
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report in the functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
report_backend cts
report_clock_tree cts $port_inputs $port_outputs
write_stage cts
