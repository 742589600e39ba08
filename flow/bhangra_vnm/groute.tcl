# Top global routing

source flow/bhangra_vnm/setup.tcl
source flow/common/corners.tcl
source flow/common/backend_report.tcl
source flow/bhangra_vnm/density.tcl
load_corners

# Time the partitions at FF by their own fast view
read_liberty -corner fast ${block_libs}_FF.lib
define_scene fast -mode default -liberty [lmap library [get_libs {*_FF_* fakeram_256x64 vnm_partition_FF}] {get_name $library}]

read_stage cts
set_cell_padding
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $func_sdc

# Keep part of each layer free for the detailed router, most on M2 and M3
# where the cell pins crowd the tracks
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$max_layer 0.2

# Route globally; the router stops with an error on any overflow. Layers are
# assigned by resistance, so that long nets climb to M6 and M7: with the
# stock assignment, T13's clock stage read -406.9 ps on its global routes,
# and -158.1 ps with this one (run T17).
global_route -congestion_iterations 100 -congestion_report_file $build_dir/groute_congestion.rpt -verbose \
    -resistance_aware
estimate_parasitics -global_routing
report_corners groute_first ""

# Repair with the scan enable free, and the test mode at 0 for the reason
# given in the clock tree stage. Long nets into the partitions are buffered
# by length, as at placement. The repairs run on placement parasitics inside
# the incremental route: on global-route parasitics the router rebuilt its
# whole grid for every new buffer, and repair_design had not finished in 45
# minutes (T11, T13). The report below reads the global routes again.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
global_route -start_incremental
repair_design -max_wire_length 200
detailed_placement -max_displacement {200 70}
estimate_parasitics -placement
puts "flow: design repaired [clock format [clock seconds] -format %T]"

# Repair setup, then hold to 13 ps at FF, the partition's margin at this
# stage. A trial on a placement that misses its clock can bound setup repair
# there too.
set setup_bound [list -repair_tns [expr {[info exists ::env(SETUP_REPAIR_TNS)] ? $::env(SETUP_REPAIR_TNS) : 100}]]
if {[info exists ::env(SETUP_REPAIR_PASSES)]} {
    lappend setup_bound -max_passes $::env(SETUP_REPAIR_PASSES)
}
repair_timing -setup -setup_margin 5 {*}$setup_bound

# Free the kit's hold buffers (HB) for hold repair, which the don't-use list
# bars with the other small cells. Each gives about twice a BUFx2's delay, so
# the thousands of short paths between tap groups, which the 5% derate on
# some 700 ps of clock tree makes miss by up to 60 ps, take half the cells.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 13 -max_buffer_percent 50
detailed_placement -max_displacement {200 70}
global_route -end_incremental -congestion_report_file $build_dir/groute_congestion_repair.rpt -resistance_aware
puts "flow: timing repaired [clock format [clock seconds] -format %T]"
check_placement -verbose
global_connect

# Report in the functional mode
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
report_backend groute
report_density groute
report_clock_tree groute [get_ports -filter "direction == input" {tx* rx*}] [get_ports -filter "direction == output" {tx* rx*}]

# Check antennas. The ASAP7 technology LEF has no antenna rules and the kit
# no diode cell, so there is nothing to repair unless the kit changes.
check_antennas -report_file $build_dir/groute_antennas.txt
write_stage groute
