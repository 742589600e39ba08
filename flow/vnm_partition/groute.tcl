# Partition global routing

source flow/vnm_partition/setup.tcl
source flow/common/corners.tcl
source flow/common/backend_report.tcl
load_corners
read_stage cts
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $func_sdc

# Keep part of each layer free for the detailed router, most on M2 and M3
# where the cell pins crowd the tracks
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$max_layer 0.2

# Route globally; the router stops with an error on any overflow
set congestion $build_dir/groute_congestion.rpt
global_route -congestion_iterations 100 -congestion_report_file $congestion -verbose
estimate_parasitics -global_routing
report_corners groute_first ""

# Repair on global-route parasitics with the scan enable and test mode free
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/groute_congestion_repair_design.rpt

# Repair hold to 13 ps at FF. At 10 ps one path missed by 1 ps after
# extraction, and at 20 ps the 2,967 extra buffers cost 17 ps of setup at SS.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 13 -max_buffer_percent 50
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/groute_congestion_repair_timing.rpt
check_placement -verbose
global_connect

# Report in the functional mode
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
report_backend groute
set port_inputs [get_ports -filter "direction == input" {tx_* rx_* rst_n scan_in*}]
set port_outputs [get_ports -filter "direction == output" {tx_* rx_* scan_out*}]
report_clock_tree groute $port_inputs $port_outputs
check_antennas -report_file $build_dir/groute_antennas.txt
write_stage groute
