# Partition placement

source flow/vnm_partition/setup.tcl
source flow/common/report.tcl
source flow/common/stitch.tcl
source flow/common/vt.tcl
read_stage pins
read_sdc $func_sdc

# Leave the scan enable and test mode free while placing and repairing. Under
# case analysis they read as constants, which repair_design never buffers.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Place globally, timing driven. The scan enable and the tie on the scan
# inputs reach every flop, so repair leaves them alone until the chains exist.
set_dont_touch [get_nets {scan_en scan_tie_low}]
global_placement -timing_driven -density 0.60
unset_dont_touch [get_nets {scan_en scan_tie_low}]

# Stitch two chains by placement: the north half of the flops (mostly TX) on
# chain 0 and the south half (mostly RX) on chain 1
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops [list [lindex [$inst getLocation] 1] $inst]
    }
}
set flops [lmap entry [lsort -integer -index 0 $flops] {lindex $entry 1}]
set half [expr {[llength $flops] / 2}]
set south [lrange $flops 0 [expr {$half - 1}]]
set north [lrange $flops $half end]
stitch_chain scan_chain0 [order_serpentine $north north] [[$block findBTerm {scan_in[0]}] getNet] {scan_out[0]}
stitch_chain scan_chain1 [order_serpentine $south south] [[$block findBTerm {scan_in[1]}] getNet] {scan_out[1]}
remove_scan_tie

# Give every tie its own cell beside its load
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports
repair_design

# Keep SLVT within its 32% share, with a margin
estimate_parasitics -placement
limit_slvt 0.30

# Legalize, and tie the new cells to the supplies
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report in the functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
report_stage place
write_stage place
