# Top floorplan

source flow/bhangra_vnm/setup.tcl

# Read the netlist
read_views
read_verilog $build_dir/synth.v
link_design $design

# Size the strip: two 25 um bands around the partition row, and a 120 um
# column between partitions 3 and 4. The column holds most of the top's
# logic. Beside a 50 um column that logic spread into the bands, and global
# routing overflowed there, where every net to the west or east partitions
# must pass. The channels are 4.2 um and the core has
# two spare sites, so that the channels stay at 4 um or more and the last
# partition stays inside the core once place_macro has put each on track.
set partition [[ord::get_db] findMaster vnm_partition]
set partition_width [expr {[$partition getWidth] / 1000.0}]
set partition_height [expr {[$partition getHeight] / 1000.0}]
set channel 4.2
set column_width 120.0
set core_margin 1.08
set row_height 0.27
set site_width 0.054
set band_rows 93
set core_width [expr {8 * $partition_width + 6 * $channel + $column_width + 2 * $site_width}]
set core_height [expr {$partition_height + 2 * $band_rows * $row_height}]
set die_width [expr {ceil($core_width / $site_width) * $site_width + 2 * $core_margin}]
set die_height [expr {ceil($core_height / $row_height) * $row_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_stage_rules

# Place the partitions in one row: 0 to 3 west of the column, 4 to 7 east of it
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / 1000.0}]
set row_bottom [expr {[$core yMin] / 1000.0 + $band_rows * $row_height}]
for {set index 0} {$index < 8} {incr index} {
    set offset [expr {$index * ($partition_width + $channel)}]
    if {$index >= 4} {
        set offset [expr {$offset - $channel + $column_width}]
    }
    set x [expr {$core_left + floor($offset / $site_width) * $site_width}]
    place_macro -macro_name u_part$index -location [list $x $row_bottom] -orientation R0
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "flow: partition %-8s %9.3f %8.3f" [$inst getName] \
            [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
    }
}

# Remove the buffers that ABC put in the netlist. Its fanout buffering makes
# chains of small buffers, which span the strip once the logic is spread out,
# so repair_design buffers the placed nets afresh.
remove_buffers

# Swap flops to scan flops
source flow/common/scan.tcl

# Insert taps. Rows are cut 2 um back from each partition, so the 4 um
# channels between partitions hold no cells and carry wires only.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2.0 \
    -halo_width_y 0.54

write_stage floorplan
