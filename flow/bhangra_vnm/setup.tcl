# Top setup

set design bhangra_vnm
set flow_build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set build_dir $flow_build/$design
set func_sdc constraints/$design.func.sdc

# Use the routed partition's abstract and timing views
set block_lefs $flow_build/vnm_partition/views/vnm_partition.lef
set block_libs $flow_build/vnm_partition/views/vnm_partition

# Route on M2 to M7, clocks from M4. M8 and M9 carry power only.
set min_layer M2
set max_layer M7

source flow/common/setup.tcl

# Price signal wires as M4 before global routing. The top's long nets run
# along the bands on M4 and M6, since M7 is the only layer over a partition,
# and the platform's average wire is 1.6 times as resistive as M4.
rename set_stage_rules set_common_stage_rules
proc set_stage_rules {} {
    set_common_stage_rules
    set_wire_rc -signal -layer M4
}
