# Partition floorplan

source flow/vnm_partition/setup.tcl

# Read the netlist
read_views
read_verilog $build_dir/synth.v
link_design $design

# Size the outline for 53% utilization of the routed partition. Placement
# leaves it near 49%, and the clock tree and hold buffers add about three points.
set die_width 132.3
set die_height 129.6
set core_margin 1.08
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_stage_rules

# Find the macros of each table
set block [ord::get_db_block]
set tx_macros {}
set rx_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
        continue
    }
    set name [$inst getName]
    if {[regexp -nocase {(^|[._])tx} $name]} {
        lappend tx_macros $name
    } elseif {[regexp -nocase {(^|[._])rx} $name]} {
        lappend rx_macros $name
    }
}
set tx_macros [lsort -dictionary $tx_macros]
set rx_macros [lsort -dictionary $rx_macros]
if {[llength $tx_macros] != 4 || [llength $rx_macros] != 4} {
    error "expected four TX and four RX macros, found [llength $tx_macros] and [llength $rx_macros]"
}

# Place the macro rows on both sides of the midline.
# Each row holds two facing pairs around a logic column, and the outer macros
# stand flush with the core so that no short row is left at the edge.
set macro [[ord::get_db] findMaster fakeram_256x64]
set macro_width [expr {[$macro getWidth] / 1000.0}]
set macro_height [expr {[$macro getHeight] / 1000.0}]
set column_width 20.0
set row_height 0.27
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / 1000.0}]
set core_right [expr {[$core xMax] / 1000.0}]
set midline [expr {$core_margin + round(($die_height / 2.0 - $core_margin) / $row_height) * $row_height}]
set site_width 0.054
set pair_a_west $core_left
set pair_a_east [expr {$core_left + ceil(($macro_width + $column_width) / $site_width) * $site_width}]
set pair_b_east [expr {$core_left + floor(($core_right - $macro_width - $core_left) / $site_width) * $site_width}]
set pair_b_west [expr {$core_left + floor(($pair_b_east - $column_width - $macro_width - $core_left) / $site_width) * $site_width}]
set macro_x [list $pair_a_west $pair_a_east $pair_b_west $pair_b_east]

# Face the pins into the columns, with the RX row mirrored about the midline.
# A row apart at the midline leaves room for place_macro to put each row's pins on track.
set tx_bottom [expr {$midline + $row_height}]
set rx_bottom [expr {$midline - $row_height - $macro_height}]
set tx_orient {MY R0 MY R0}
set rx_orient {R180 MX R180 MX}
foreach name $tx_macros x $macro_x orient $tx_orient {
    place_macro -macro_name $name -location [list $x $tx_bottom] -orientation $orient
}
foreach name $rx_macros x $macro_x orient $rx_orient {
    place_macro -macro_name $name -location [list $x $rx_bottom] -orientation $orient
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "flow: macro %-40s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
            [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
    }
}

# Swap flops to scan flops
source flow/common/scan.tcl

# Insert taps, with rows cut back around the macros
set halo_x 1.08
set halo_y 0.54
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo_x \
    -halo_width_y $halo_y

# Reserve room for hold buffers beside the macro inputs.
# Every fakeram input needs about 50 ps of hold at every corner, which takes
# about five buffers an input, so global placement fills a strip along the
# input pins to half at most. The strips are soft because the detailed placer
# takes any other blockage as hard, taps and later buffers included.
set strip_width 4.32
set input_span_low 19.0
set input_span_high $macro_height
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
        continue
    }
    set box [$inst getBBox]
    set left [expr {[$box xMin] / 1000.0}]
    set right [expr {[$box xMax] / 1000.0}]
    set bottom [expr {[$box yMin] / 1000.0}]
    set orient [$inst getOrient]
    if {$orient in {MY R180}} {
        set strip_left [expr {$right + $halo_x}]
    } else {
        set strip_left [expr {$left - $halo_x - $strip_width}]
    }
    if {$orient in {R0 MY}} {
        set strip_bottom [expr {$bottom + $input_span_low}]
        set strip_top [expr {$bottom + $input_span_high}]
    } else {
        set strip_bottom $bottom
        set strip_top [expr {$bottom + $macro_height - $input_span_low}]
    }
    set strip [odb::dbBlockage_create $block [expr {round($strip_left * 1000)}] [expr {round($strip_bottom * 1000)}] \
        [expr {round(($strip_left + $strip_width) * 1000)}] [expr {round($strip_top * 1000)}]]
    $strip setMaxDensity 50
    $strip setSoft
}

write_stage floorplan
