# Libraries, parasitics and stage files

set platform $::env(PLATFORM)
set lib_dir $platform/lib/NLDM
set_thread_count $::env(THREADS)

# Pick the corner (SS unless a view asks for another)
set corner SS
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}

# Quiet the kit's known Liberty warning
source $platform/liberty_suppressions.tcl

# Read Liberty: LVT and SLVT logic, RVT sequentials for the clock gate
foreach vt {LVT SLVT} {
    foreach family {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib]
    }
}
foreach vt {LVT SLVT RVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib

# Read the timing views of hardened blocks at this corner
if {[info exists block_libs]} {
    foreach view $block_libs {
        read_liberty ${view}_$corner.lib
    }
}

# Read the technology and cell views for a netlist
proc read_views {} {
    global platform block_lefs
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L SL R} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x64.lef
    if {[info exists block_lefs]} {
        foreach view $block_lefs {
            read_lef $view
        }
    }
}

# Set parasitics, layers and cell choices once a database is loaded
proc set_stage_rules {} {
    global platform min_layer max_layer
    source $platform/setRC.tcl
    set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

    # Bar small drives, flops without a scan twin, latches and RVT, which is read
    # only for the clock gate that the RTL names. The platform's own list also
    # bars scan flops and clock gates, which the design needs.
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* DH* DL* *_ASAP7_75t_R}
}

# Load the database of an earlier stage
proc read_stage {stage} {
    global build_dir
    puts "flow: reading $build_dir/$stage.odb"
    read_db $build_dir/$stage.odb
    set_stage_rules
}

# Save the database of this stage, which must still hold its power grid
proc write_stage {stage} {
    global build_dir
    set block [ord::get_db_block]
    set vdd [$block findNet VDD]
    if {$stage ni {floorplan} && ($vdd eq "NULL" || [llength [$vdd getSWires]] == 0)} {
        error "the power grid is missing before writing $stage"
    }
    write_db $build_dir/$stage.odb
    puts "flow: wrote $build_dir/$stage.odb"
}
