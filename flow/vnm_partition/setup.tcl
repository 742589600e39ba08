# Partition setup

set design vnm_partition
set flow_build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set build_dir $flow_build/$design
set func_sdc constraints/$design.func.sdc

# Route on M2 to M6, clocks from M4
set min_layer M2
set max_layer M6

source flow/common/setup.tcl
