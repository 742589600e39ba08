# Slow and fast corners in one session

# Read the FF views beside the SS views of setup.tcl and time both as scenes.
# OpenSTA refuses define_corners once a library is read, so the scenes are
# defined over the libraries already loaded. The macro has one typical view,
# which both scenes share. Call it before read_stage, so that the stage's
# parasitics cover both scenes.
proc load_corners {} {
    global lib_dir
    set slow_libs [lmap library [get_libs *] {get_name $library}]
    foreach vt {LVT SLVT} {
        foreach family {AO INVBUF OA SIMPLE} {
            read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_FF_nldm_*.lib]
        }
    }
    foreach vt {LVT SLVT RVT} {
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
    }
    set fast_libs fakeram_256x64
    foreach library [get_libs *] {
        if {[get_name $library] ni $slow_libs} {
            lappend fast_libs [get_name $library]
        }
    }
    define_scene slow -mode default -liberty $slow_libs
    define_scene fast -mode default -liberty $fast_libs
    puts "flow: timing scenes slow ([llength $slow_libs] libraries) and fast ([llength $fast_libs])"
}

# Print worst setup and hold slack of each scene, in ps
proc report_corners {stage handle} {
    foreach scene {slow fast} {
        set setup [sta::worst_slack_scene [sta::find_scene $scene] max]
        set hold [sta::worst_slack_scene [sta::find_scene $scene] min]
        set line [format "%s %s: worst setup %.1f ps, worst hold %.1f ps" $stage $scene \
            [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
        puts "flow: $line"
        if {$handle ne ""} {
            puts $handle $line
        }
    }
}
