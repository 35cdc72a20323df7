set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macros {fakeram_256x128 fakeram_256x64 fakeram7_64x28 fakeregfile_64x64}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

proc read_corner_libraries {corner args} {
    global lib_dir macros
    set process [dict get {slow SS typical TT fast FF} $corner]
    foreach vt {RVT LVT SLVT} {
        read_liberty {*}$args $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        read_liberty {*}$args $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
        read_liberty {*}$args $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
        read_liberty {*}$args $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
        read_liberty {*}$args $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    # the memories have one view, used at every corner
    foreach macro $macros {
        read_liberty {*}$args $lib_dir/$macro.lib
    }
}

# one corner a session, the slow one unless CORNER names another; CORNERS loads several for repair
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
    define_corners {*}$corners
    foreach corner $corners {
        read_corner_libraries $corner -corner $corner
    }
    set corner [lindex $corners 0]
} else {
    set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
    read_corner_libraries $corner
}

# steps that need the router's own commands stand in the hooks folder, and a run without it skips them
proc run_hook {name} {
    if {![info exists ::env(FLOW_HOOKS)]} {
        puts "hook: $name skipped, no hooks folder"
        return
    }
    set file [file join $::env(FLOW_HOOKS) $name.tcl]
    if {![file exists $file]} {
        puts "hook: $name skipped, no $file"
        return
    }
    uplevel #0 [list source $file]
}
