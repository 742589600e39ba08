# Top placement

source flow/bhangra_vnm/setup.tcl
source flow/common/report.tcl
source flow/common/stitch.tcl
source flow/common/vt.tcl
read_stage pins
read_sdc $func_sdc

# Leave the scan enable and test mode free while placing and repairing. Under
# case analysis they read as constants, which repair_design never buffers.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Place globally. The top is placed for wire length: with -timing_driven the
# placer's own repair_design rounds took over 20 minutes at 55,000 cells.
# The scan enable and the tie on the scan inputs reach every flop, so repair
# leaves them alone until the chains exist.
set_dont_touch [get_nets {scan_en scan_tie_low}]
global_placement -density 0.60
puts "flow: placed globally [clock format [clock seconds] -format %T]"
unset_dont_touch [get_nets {scan_en scan_tie_low}]

# Sort the flops by clock domain
set block [ord::get_db_block]
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port_of [$inst findITerm CLK]]
    if {$clock eq "clk"} {
        lappend core_flops [list [lindex [$inst getLocation] 0] $inst]
    } elseif {$clock eq "apb_pclk"} {
        lappend apb_flops $inst
    } else {
        error "flop [$inst getName] has no clock port behind it"
    }
}

# End no chain on a synchronizer's first stage, which the crossing check refuses
proc end_off_synchronizer {flops} {
    set last [lindex $flops end]
    if {[llength $flops] > 1 && [string match *sync.stage1* [$last getName]]} {
        set flops [lreplace $flops end-1 end $last [lindex $flops end-1]]
    }
    return $flops
}

# Stitch chains 0 to 15: partition n's chains first, then a share of the
# core flops from west to east, so that chain 2n+c leaves partition n by its
# scan_out[c] and the top by scan_out[2n+c]
set core_flops [lmap entry [lsort -integer -index 0 $core_flops] {lindex $entry 1}]
set share [expr {double([llength $core_flops]) / 16}]
for {set chain 0} {$chain < 16} {incr chain} {
    set first [expr {round($chain * $share)}]
    set last [expr {round(($chain + 1) * $share) - 1}]
    set flops [end_off_synchronizer [order_serpentine [lrange $core_flops $first $last] north]]
    set partition [$block findInst u_part[expr {$chain / 2}]]
    set partition_out [$partition findITerm "scan_out\[[expr {$chain % 2}]\]"]
    set head [odb::dbNet_create $block scan_chain${chain}_head]
    $partition_out disconnect
    $partition_out connect $head
    stitch_chain scan_chain$chain $flops $head "scan_out\[$chain\]"
}

# Stitch chain 16 from the APB flops alone
set flops [end_off_synchronizer [order_serpentine $apb_flops north]]
stitch_chain scan_chain16 $flops [[$block findBTerm {scan_in[16]}] getNet] {scan_out[16]}
remove_scan_tie

# Give every tie its own cell beside its load
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

# Buffer the ports and repair slew, capacitance and fanout. The partition
# views carry no slew limit on their pins, so long nets into them are
# buffered by length.
estimate_parasitics -placement
buffer_ports
repair_design -max_wire_length 200

# Legalize the repaired netlist. Repair puts some buffers of the long nets
# over the partitions, up to 62 um from the nearest row, so the legalizer may
# move cells further than its default.
detailed_placement -max_displacement {200 70}
estimate_parasitics -placement
puts "flow: design repaired [clock format [clock seconds] -format %T]"

# Repair setup at SS on the legal placement. The clocks are still ideal, so
# the tree's skew and the partitions' insertion are left to the clock stage.
repair_timing -setup -setup_margin 0 -repair_tns 100
puts "flow: setup repaired [clock format [clock seconds] -format %T]"

# Keep SLVT within its 32% share, with a margin
estimate_parasitics -placement
limit_slvt 0.30

# Legalize again, and tie the new cells to the supplies
detailed_placement -max_displacement {200 70}
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report in the functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
report_stage place
write_stage place
